// Scan capture prediction

`timescale 1ns / 1ps

// The captured state is predicted from a second simulation of the netlist,
// in Icarus with the kit's own cell models, which the Verilator capture run
// does not use. Every chained flop's Q net is forced to its loaded value with
// clk_core low, and each flop's D, SCD, SCE, RESET_B and CLK pins are read
// once the logic settles. clk_core then rises with the Q nets still forced,
// so a flop captures only if its own CLK pin rose. SRAM outputs and flops on
// no chain stay unknown, and every flop that they reach is masked.
module ats_capture_model_tb;

    logic clk_core = 1'b0;
    logic [33:0] inputs = '0;
    wire pat_clk;
    wire pat_valid;
    wire [15:0] pat_data;
    wire fill_req;
    wire hnd_done;
    wire [3:0] hnd_pass;
    wire spi_miso;

    // Capture cycle of shift mode: scan_en low, test_mode high, resets high
    ats_chip dut (
        .clk_core(clk_core),
        .clk_link(1'b0),
        .spi_sclk(1'b0),
        .rst_core_n(1'b1),
        .rst_link_n(1'b1),
        .rst_spi_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b0),
        .bist_mode(1'b0),
        .fill_valid(inputs[33]),
        .fill_data(inputs[32:17]),
        .fail_valid(inputs[16]),
        .fail_site(inputs[15:12]),
        .meas_valid(inputs[11]),
        .meas_first(inputs[10]),
        .meas_data(inputs[9:2]),
        .spi_mosi(inputs[1]),
        .hnd_start(inputs[0]),
        .spi_cs_n(1'b1),
        .pat_clk(pat_clk),
        .pat_valid(pat_valid),
        .pat_data(pat_data),
        .fill_req(fill_req),
        .hnd_done(hnd_done),
        .hnd_pass(hnd_pass),
        .spi_miso(spi_miso)
    );

    `include "capture_size.svh"

    // Loaded state of every chained flop, forced onto its Q net
    logic [FLOPS-1:0] loaded;

    // Pins of every chained flop before and after the edge
    logic d[FLOPS];
    logic scd[FLOPS];
    logic sce[FLOPS];
    logic reset[FLOPS];
    logic clock[FLOPS];
    logic clock_after[FLOPS];

    `include "capture_model.svh"

    string directory = ".";
    int patterns = 0;
    int state_file;
    int input_file;
    int expect_file;
    string line;
    int total_clocked = 0;
    int total_held = 0;
    int total_unknown = 0;

    initial begin
        void'($value$plusargs("dir=%s", directory));
        state_file = $fopen({directory, "/capture_state.txt"}, "r");
        input_file = $fopen({directory, "/capture_inputs.txt"}, "r");
        expect_file = $fopen({directory, "/capture_expect.txt"}, "w");
        if (state_file == 0 || input_file == 0 || expect_file == 0) begin
            $display("capture model: cannot open the pattern files in %s", directory);
            $display("CAPTURE MODEL FAIL");
            $fatal(1);
        end
        $display("capture model: %0d chained flops, %0d flops on no chain, %0d SRAM outputs unknown",
                 FLOPS, UNCHAINED, MEMORIES);
        force_memory_outputs();

        while ($fgets(line, state_file) > 0) begin
            string values;
            string kinds;
            int clocked;
            int held;
            int unknown;
            int falling;
            clocked = 0;
            held = 0;
            unknown = 0;
            falling = 0;

            // Force the loaded state and this pattern's inputs, with clk_core low
            for (int index = 0; index < FLOPS; index++) begin
                loaded[index] = line[index] == "1";
            end
            void'($fgets(line, input_file));
            void'($sscanf(line, "%b", inputs));

            // Force again for every pattern, because Icarus evaluates a forced expression only once
            force_state();
            #10.0;
            sample_before();

            // Raise clk_core and see which clock pins rose
            clk_core = 1'b1;
            #10.0;
            sample_after();
            clk_core = 1'b0;
            #10.0;

            // Predict each flop: D when its clock rose, its own state when it stayed low
            values = "";
            kinds = "";
            for (int index = 0; index < FLOPS; index++) begin
                logic next;
                string kind;
                if (reset[index] === 1'b0) begin
                    next = 1'b0;
                    kind = "r";
                end else if (reset[index] !== 1'b1) begin
                    next = 1'bx;
                    kind = "x";
                end else if (clock[index] === 1'b0 && clock_after[index] === 1'b1) begin
                    next = sce[index] === 1'b0 ? d[index] : sce[index] === 1'b1 ? scd[index] : 1'bx;
                    kind = next === 1'bx ? "x" : "c";
                end else if (clock[index] === 1'b0 && clock_after[index] === 1'b0) begin
                    next = loaded[index];
                    kind = "g";
                end else begin
                    next = 1'bx;
                    kind = "x";
                    if (clock[index] === 1'b1) begin
                        falling++;
                    end
                end
                values = {values, next === 1'bx ? "x" : next ? "1" : "0"};
                kinds = {kinds, kind};
                if (kind == "c" || kind == "r") begin
                    clocked++;
                end else if (kind == "g") begin
                    held++;
                end else begin
                    unknown++;
                end
            end
            $fdisplay(expect_file, "%s", values);
            $fdisplay(expect_file, "%s", kinds);
            $display("capture model: pattern %0d, %0d flops capture, %0d clock-gated, %0d unknown, %0d with a clock high before the edge",
                     patterns, clocked, held, unknown, falling);
            total_clocked += clocked;
            total_held += held;
            total_unknown += unknown;
            patterns++;
        end
        $fclose(expect_file);
        if (patterns == 0) begin
            $display("capture model: no pattern in %s/capture_state.txt", directory);
            $display("CAPTURE MODEL FAIL");
            $fatal(1);
        end
        $display("capture model: %0d patterns, %0d captures, %0d held, %0d unknown", patterns, total_clocked,
                 total_held, total_unknown);
        $display("CAPTURE MODEL DONE");
        $finish;
    end

endmodule
