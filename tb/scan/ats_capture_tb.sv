// Scan capture testbench

`timescale 1ns / 1ps

module ats_capture_tb;

    localparam int CHAINS = 4;
    localparam real PERIOD_NS = 50.0;
    localparam real SAMPLE_NS = 2.0;
    localparam int MAX_MESSAGES = 10;

    logic clk_core = 1'b0;
    logic scan_en = 1'b1;
    logic [15:0] fill_data = '0;
    logic [33:0] inputs = '0;
    wire pat_clk;
    wire pat_valid;
    wire [15:0] pat_data;
    wire fill_req;
    wire hnd_done;
    wire [3:0] hnd_pass;
    wire spi_miso;

    // Shift mode, with scan_en low for the capture cycle
    ats_chip dut (
        .clk_core(clk_core),
        .clk_link(1'b0),
        .spi_sclk(1'b0),
        .rst_core_n(1'b1),
        .rst_link_n(1'b1),
        .rst_spi_n(1'b1),
        .test_mode(1'b1),
        .scan_en(scan_en),
        .bist_mode(1'b0),
        .fill_valid(inputs[33]),
        .fill_data(fill_data),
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

    always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

    int chain_length[CHAINS];
    int chain_base[CHAINS];
    int longest = 0;
    int flops = 0;
    string directory = ".";

    // Per pattern: scan-in bits of each chain, capture inputs, and loaded state, expected value and kind of every flop
    string load[$];
    logic [33:0] capture_inputs[$];
    string state[$];
    string expected[$];
    string kinds[$];

    // Per flop: name and the parity of its path to the scan out
    string flop_name[$];
    bit out_parity[$];

    int compared = 0;
    int masked = 0;
    int changed = 0;
    int errors = 0;

    // Read the flop list and the pattern files
    task automatic read_files();
        int handle;
        string line;
        int chain;
        int position;
        int parity;
        string name;

        handle = $fopen({directory, "/capture_flops.txt"}, "r");
        if (handle == 0) begin
            $display("capture: cannot open %s/capture_flops.txt", directory);
            $display("SCAN CAPTURE FAIL");
            $fatal(1);
        end
        while ($fscanf(handle, "%d %d %d %s\n", chain, position, parity, name) == 4) begin
            if (position == 0) begin
                chain_base[chain] = flops;
            end
            chain_length[chain] = position + 1;
            flop_name.push_back(name);
            out_parity.push_back(parity[0]);
            flops++;
        end
        $fclose(handle);

        handle = $fopen({directory, "/capture_load.txt"}, "r");
        while ($fgets(line, handle) > 0) begin
            load.push_back(line);
        end
        $fclose(handle);

        handle = $fopen({directory, "/capture_state.txt"}, "r");
        while ($fgets(line, handle) > 0) begin
            state.push_back(line);
        end
        $fclose(handle);

        handle = $fopen({directory, "/capture_inputs.txt"}, "r");
        while ($fgets(line, handle) > 0) begin
            logic [33:0] value;
            void'($sscanf(line, "%b", value));
            capture_inputs.push_back(value);
        end
        $fclose(handle);

        handle = $fopen({directory, "/capture_expect.txt"}, "r");
        while ($fgets(line, handle) > 0) begin
            string kind_line;
            void'($fgets(kind_line, handle));
            expected.push_back(line);
            kinds.push_back(kind_line);
        end
        $fclose(handle);
    endtask

    // Compare one unloaded bit with the prediction for its flop
    task automatic check_bit(input int pattern, input int chain, input int cycle, input logic seen);
        int index;
        string values;
        string kind_line;
        string loaded;
        logic predicted;
        index = chain_base[chain] + chain_length[chain] - 1 - cycle;
        values = expected[pattern];
        kind_line = kinds[pattern];
        loaded = state[pattern];
        if (values[index] == "x") begin
            masked++;
            return;
        end
        compared++;
        predicted = (values[index] == "1") ^ out_parity[index];
        if (kind_line[index] == "c" && values[index] != loaded[index]) begin
            changed++;
        end
        if (seen !== predicted) begin
            errors++;
            if (errors <= MAX_MESSAGES) begin
                $display("capture: pattern %0d chain %0d flop %0d (%s): pat_data[%0d] is %b, expected %b", pattern,
                         chain, chain_length[chain] - 1 - cycle, flop_name[index], chain, seen, predicted);
            end
        end
    endtask

    initial begin
        int patterns;

        void'($value$plusargs("dir=%s", directory));
        read_files();
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = chain_length[chain] > longest ? chain_length[chain] : longest;
        end
        patterns = state.size();
        if (patterns == 0 || load.size() != CHAINS * patterns || expected.size() != patterns
            || capture_inputs.size() != patterns || expected[0].len() < flops) begin
            $display("capture: %0d patterns loaded, %0d predicted and %0d input sets for %0d flops", patterns,
                     expected.size(), capture_inputs.size(), flops);
            $display("SCAN CAPTURE FAIL");
            $fatal(1);
        end
        $display("capture: chains of %0d %0d %0d %0d flops, %0d patterns, shift clock %0.1f ns", chain_length[0],
                 chain_length[1], chain_length[2], chain_length[3], patterns, PERIOD_NS);

        // Load each pattern while the last one unloads, then capture it. Each
        // scan-in bit is driven at a falling edge and each scan-out bit
        // sampled just ahead of the next rising edge.
        @(negedge clk_core);
        for (int pattern = 0; pattern <= patterns; pattern++) begin
            for (int cycle = 0; cycle < longest; cycle++) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    string bits;
                    bits = "";
                    if (pattern < patterns) begin
                        bits = load[pattern * CHAINS + chain];
                    end
                    fill_data[chain] = pattern < patterns && bits[cycle] == "1";
                end
                #(PERIOD_NS / 2.0 - SAMPLE_NS);
                if (pattern > 0) begin
                    for (int chain = 0; chain < CHAINS; chain++) begin
                        if (cycle < chain_length[chain]) begin
                            check_bit(pattern - 1, chain, cycle, pat_data[chain]);
                        end
                    end
                end
                @(negedge clk_core);
            end
            if (pattern > 0) begin
                $display("capture: pattern %0d unloaded at %0.0f ns, %0d bits compared, %0d masked, %0d mismatches so far",
                         pattern - 1, $realtime, compared, masked, errors);
            end
            if (pattern == patterns) begin
                break;
            end

            // Capture with scan_en low for one clock
            scan_en = 1'b0;
            inputs = capture_inputs[pattern];
            fill_data = inputs[32:17];
            @(negedge clk_core);
            scan_en = 1'b1;
            inputs = '0;
            fill_data = '0;
            $display("capture: pattern %0d loaded and captured at %0.0f ns", pattern, $realtime);
        end

        $display("capture: %0d bits compared, %0d masked as unknown, %0d captured a new value", compared, masked,
                 changed);
        if (errors == 0 && compared > 0 && changed > 0) begin
            $display("SCAN CAPTURE PASS");
            $finish;
        end else begin
            $display("capture: %0d mismatches", errors);
            $display("SCAN CAPTURE FAIL");
            $fatal(1);
        end
    end

endmodule
