// Memory BIST testbench for netlists

`timescale 1ns / 1ps

module ats_bist_tb;

    import ats_tb_pkg::*;

    localparam real CORE_PERIOD_NS = 8.474;
    localparam real BIST_TIMEOUT_NS = 1.0e6;

    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_link_n = 1'b1;
    logic rst_spi_n = 1'b1;
    wire spi_sclk;
    wire spi_cs_n;
    wire spi_mosi;
    wire spi_miso;
    wire pat_clk;
    wire pat_valid;
    wire [15:0] pat_data;
    wire fill_req;
    wire hnd_done;
    wire [3:0] hnd_pass;

    ats_chip dut (
        .clk_core(clk_core),
        .clk_link(clk_link),
        .spi_sclk(spi_sclk),
        .rst_core_n(rst_core_n),
        .rst_link_n(rst_link_n),
        .rst_spi_n(rst_spi_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .bist_mode(1'b1),
        .fail_valid(1'b0),
        .fail_site(4'h0),
        .meas_valid(1'b0),
        .meas_first(1'b0),
        .meas_data(8'h00),
        .fill_valid(1'b0),
        .fill_data(16'h0000),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .hnd_start(1'b0),
        .pat_clk(pat_clk),
        .pat_valid(pat_valid),
        .pat_data(pat_data),
        .fill_req(fill_req),
        .hnd_done(hnd_done),
        .hnd_pass(hnd_pass),
        .spi_miso(spi_miso)
    );

    pullup (spi_miso);

    ats_spi_host u_spi (
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso)
    );

    // Run the two clocks with an offset, since they are asynchronous
    always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

    initial begin
        #3.1;
        forever begin
            #(LINK_PERIOD_NS / 2.0);
            clk_link = ~clk_link;
        end
    end

    string corrupt_name = "";
    string expect_result = "pass";
    int corrupt_address = 77;
    int corrupt_bit = 37;
    int errors = 0;

    function automatic void error(input string text);
        errors++;
        $display("ERROR %0.1f ns: %s", $realtime, text);
    endfunction

    // The SRAM models' paths in this netlist
    `include "sram_paths.svh"

    // Flip one bit of a word once the BIST has written it twice. In March C-
    // every later access to that word starts with a read, so the next
    // element's read must see the fault.
    `define CORRUPT_AFTER_SECOND_WRITE(sram) \
        begin \
            int writes = 0; \
            while (writes < 2) begin \
                @(posedge sram.CLK_MUX); \
                if (sram.A_BIST_EN === 1'b1 && sram.MEN_MUX === 1'b1 && sram.WEN_MUX === 1'b1 \
                    && int'(sram.ADDR_MUX) == corrupt_address) begin \
                    writes++; \
                end \
            end \
            @(negedge sram.CLK_MUX); \
            sram.memory[corrupt_address][corrupt_bit] = ~sram.memory[corrupt_address][corrupt_bit]; \
            $display("bist: bit %0d of word %0d of %s flipped at %0.1f ns, after its second BIST write", \
                     corrupt_bit, corrupt_address, corrupt_name, $realtime); \
        end

    task automatic corrupt_word();
        case (corrupt_name)
            "u_cache_bank0": `CORRUPT_AFTER_SECOND_WRITE(`SRAM_u_cache_bank0)
            "u_cache_bank1": `CORRUPT_AFTER_SECOND_WRITE(`SRAM_u_cache_bank1)
            "u_cache_bank2": `CORRUPT_AFTER_SECOND_WRITE(`SRAM_u_cache_bank2)
            "u_cache_bank3": `CORRUPT_AFTER_SECOND_WRITE(`SRAM_u_cache_bank3)
            "u_desc_ram": `CORRUPT_AFTER_SECOND_WRITE(`SRAM_u_desc_ram)
            "u_hist_ram": `CORRUPT_AFTER_SECOND_WRITE(`SRAM_u_hist_ram)
            "u_param_lo_ram": `CORRUPT_AFTER_SECOND_WRITE(`SRAM_u_param_lo_ram)
            "u_param_hi_ram": `CORRUPT_AFTER_SECOND_WRITE(`SRAM_u_param_hi_ram)
            default: error($sformatf("no SRAM named %s", corrupt_name));
        endcase
    endtask

    initial begin
        logic [63:0] status;
        logic [3:0] pass_at_done;
        realtime released;
        bit expect_pass;
        bit cache_fault;

        void'($value$plusargs("corrupt=%s", corrupt_name));
        void'($value$plusargs("expect=%s", expect_result));
        void'($value$plusargs("address=%d", corrupt_address));
        void'($value$plusargs("bit=%d", corrupt_bit));
        expect_pass = expect_result == "pass";
        cache_fault = corrupt_name.substr(0, 6) == "u_cache";
        $display("bist: bist_mode, corrupting %s, expecting the BIST to %s",
                 corrupt_name == "" ? "nothing" : corrupt_name, expect_pass ? "pass" : "fail");
        if (expect_result != "pass" && expect_result != "fail") begin
            error($sformatf("+expect=%s, where pass or fail is wanted", expect_result));
        end

        // Assert every reset after time 0 and release each after its minimum length
        #1.0;
        rst_core_n = 1'b0;
        rst_link_n = 1'b0;
        rst_spi_n = 1'b0;
        fork
            #(CORE_RESET_MIN_NS) rst_core_n = 1'b1;
            #(LINK_RESET_MIN_NS) rst_link_n = 1'b1;
            #(SPI_RESET_MIN_NS) rst_spi_n = 1'b1;
        join
        released = $realtime;
        $display("bist: resets released at %0.1f ns", released);

        // Corrupt a word while the BIST runs, and wait for done
        if (corrupt_name != "") begin
            fork
                corrupt_word();
            join_none
        end
        fork
            wait (hnd_done === 1'b1);
            #(BIST_TIMEOUT_NS);
        join_any
        if (hnd_done !== 1'b1) begin
            error($sformatf("hnd_done did not rise within %0.0f us", BIST_TIMEOUT_NS / 1000.0));
        end else begin
            repeat (2) @(posedge clk_link);
            pass_at_done = hnd_pass;
            $display("bist: hnd_done rose %0.1f us after the reset, hnd_pass %b", ($realtime - released) / 1000.0,
                     pass_at_done);
            if (pass_at_done[0] !== expect_pass) begin
                error($sformatf("hnd_pass[0] is %b at hnd_done", pass_at_done[0]));
            end
        end

        // Read the result back over SPI
        u_spi.read(REG_STATUS, status);
        $display("bist: STATUS %h (bist_done %b, bist_pass %b, bist_fail_group %b)", status, status[ST_BIST_DONE],
                 status[ST_BIST_PASS], status[11:10]);
        if (status[ST_BIST_DONE] !== 1'b1) begin
            error("STATUS.bist_done is not set");
        end
        if (status[ST_BIST_PASS] !== expect_pass) begin
            error($sformatf("STATUS.bist_pass is %b", status[ST_BIST_PASS]));
        end
        if (expect_pass && status[11:10] !== 2'b00) begin
            error($sformatf("STATUS.bist_fail_group is %b on a passing BIST", status[11:10]));
        end
        if (!expect_pass && corrupt_name != "" && status[11:10] !== (cache_fault ? 2'b01 : 2'b10)) begin
            error($sformatf("STATUS.bist_fail_group is %b, where %s is in group %0d", status[11:10], corrupt_name,
                            cache_fault ? 0 : 1));
        end

        if (errors == 0) begin
            $display("BIST NETLIST PASS");
            $finish;
        end else begin
            $display("bist: %0d errors", errors);
            $display("BIST NETLIST FAIL");
            $fatal(1);
        end
    end

endmodule
