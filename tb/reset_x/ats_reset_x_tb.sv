// Four-state reset testbench

`timescale 1ns / 1ps

module ats_reset_x_tb;

    import ats_tb_pkg::*;

    localparam real CORE_PERIOD_NS = 8.474;
    localparam real STEP_NS = 1.0;
    localparam int MAX_MESSAGES = 10;

    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_link_n = 1'b1;
    logic rst_spi_n = 1'b1;
    logic spi_cs_n = 1'b1;
    wire pat_clk;
    wire pat_valid;
    wire [15:0] pat_data;
    wire fill_req;
    wire hnd_done;
    wire [3:0] hnd_pass;
    wire spi_miso;

    ats_chip dut (
        .clk_core(clk_core),
        .clk_link(clk_link),
        .spi_sclk(1'b0),
        .rst_core_n(rst_core_n),
        .rst_link_n(rst_link_n),
        .rst_spi_n(rst_spi_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .bist_mode(1'b0),
        .fail_valid(1'b0),
        .fail_site(4'h0),
        .meas_valid(1'b0),
        .meas_first(1'b0),
        .meas_data(8'h00),
        .fill_valid(1'b0),
        .fill_data(16'h0000),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(1'b0),
        .hnd_start(1'b0),
        .pat_clk(pat_clk),
        .pat_valid(pat_valid),
        .pat_data(pat_data),
        .fill_req(fill_req),
        .hnd_done(hnd_done),
        .hnd_pass(hnd_pass),
        .spi_miso(spi_miso)
    );

    always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

    initial begin
        #3.1;
        forever #(LINK_PERIOD_NS / 2.0) clk_link = ~clk_link;
    end

    int errors = 0;
    int samples = 0;
    bit checking = 0;
    string phase = "";
    realtime select_changed = -1.0e6;
    real settle_ns;

    // Sample the control outputs every nanosecond. The constraints give the
    // spi_cs_n to spi_miso enable path two SPI periods, so spi_miso is not
    // judged in that time after spi_cs_n changes.
    always #(STEP_NS) begin
        if (checking) begin
            samples++;

            // Reduce with XOR rather than $isunknown, which Icarus gets wrong on a concatenation of nets
            if ((^{fill_req, hnd_done, hnd_pass, pat_valid, pat_clk}) === 1'bx) begin
                errors++;
                if (errors <= MAX_MESSAGES) begin
                    $display("ERROR %0.1f ns, %s: fill_req %b hnd_done %b hnd_pass %b pat_valid %b pat_clk %b",
                             $realtime, phase, fill_req, hnd_done, hnd_pass, pat_valid, pat_clk);
                end
            end
            if ($realtime - select_changed >= 2.0 * SPI_PERIOD_NS
                && (spi_cs_n ? spi_miso !== 1'b0 : spi_miso !== 1'b0 && spi_miso !== 1'b1)) begin
                errors++;
                if (errors <= MAX_MESSAGES) begin
                    $display("ERROR %0.1f ns, %s: spi_miso %b with spi_cs_n %b", $realtime, phase, spi_miso,
                             spi_cs_n);
                end
            end
        end
    end

    task automatic hold(input real length_ns, input string name);
        phase = name;
        #(length_ns);
        $display("reset x: %s checked to %0.1f ns, %0d errors so far", name, $realtime, errors);
    endtask

    task automatic select(input logic level);
        spi_cs_n = level;
        select_changed = $realtime;
    endtask

    initial begin
        $display("reset x: every node starts unknown, and the resets last %0.0f, %0.0f and %0.0f ns with the clocks running",
                 CORE_RESET_MIN_NS, LINK_RESET_MIN_NS, SPI_RESET_MIN_NS);

        // Assert the resets after time 0, so their asynchronous clears see an
        // edge, and judge the outputs once the clear has reached the pads:
        // half a nanosecond later at zero delay, and later with the layout's
        // delays (+settle_ns), where a pad alone takes up to 6 ns
        if (!$value$plusargs("settle_ns=%f", settle_ns)) begin
            settle_ns = 0.5;
        end
        #1.0;
        rst_core_n = 1'b0;
        rst_link_n = 1'b0;
        rst_spi_n = 1'b0;
        #(settle_ns);
        checking = 1;
        hold(SPI_RESET_MIN_NS - settle_ns, "every reset asserted");
        rst_spi_n = 1'b1;
        phase = "core and link resets asserted";
        fork
            #(CORE_RESET_MIN_NS - SPI_RESET_MIN_NS) rst_core_n = 1'b1;
            #(LINK_RESET_MIN_NS - SPI_RESET_MIN_NS) rst_link_n = 1'b1;
        join
        $display("reset x: core and link resets released at %0.1f ns, %0d errors so far", $realtime, errors);

        // Run on with spi_cs_n high, then low, then high again
        hold(20.0 * LINK_PERIOD_NS, "spi_cs_n high");
        select(1'b0);
        hold(20.0 * LINK_PERIOD_NS, "spi_cs_n low");
        select(1'b1);
        hold(20.0 * LINK_PERIOD_NS, "spi_cs_n high again");
        checking = 0;

        if (errors == 0) begin
            $display("reset x: %0d samples, no control output unknown", samples);
            $display("RESET X PASS");
            $finish;
        end else begin
            $display("reset x: %0d unknown samples", errors);
            $display("RESET X FAIL");
            $fatal(1);
        end
    end

endmodule
