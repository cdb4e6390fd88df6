// Scan shift testbench

`timescale 1ns / 1ps

module ats_scan_tb;

    localparam int CHAINS = 4;
    localparam real PERIOD_NS = 50.0;
    localparam real SAMPLE_NS = 2.0;
    localparam int MAX_MESSAGES = 8;

    logic clk_core = 1'b0;
    logic [15:0] fill_data = '0;
    wire pat_clk;
    wire pat_valid;
    wire [15:0] pat_data;
    wire fill_req;
    wire hnd_done;
    wire [3:0] hnd_pass;
    wire spi_miso;

    // Shift mode: resets come straight from their pins, so they stay high
    ats_chip dut (
        .clk_core(clk_core),
        .clk_link(1'b0),
        .spi_sclk(1'b0),
        .rst_core_n(1'b1),
        .rst_link_n(1'b1),
        .rst_spi_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .bist_mode(1'b0),
        .fail_valid(1'b0),
        .fail_site(4'h0),
        .meas_valid(1'b0),
        .meas_first(1'b0),
        .meas_data(8'h00),
        .fill_valid(1'b0),
        .fill_data(fill_data),
        .spi_cs_n(1'b1),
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

    always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

    int chain_length[CHAINS];
    bit chain_invert[CHAINS];
    int longest = 0;
    int random_cycles;
    int flat_cycles;
    int total_cycles;
    int seed = 1;
    int errors = 0;

    // Bits driven into each chain, and bits seen at its scan out, one a cycle
    bit sent[CHAINS][$];
    logic seen[CHAINS][$];

    // Read the traced chains
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            int invert = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain])) begin
                $display("scan: no +length%0d given", chain);
                $display("SCAN SHIFT FAIL");
                $fatal(1);
            end
            void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert));
            chain_invert[chain] = invert[0];
            if (chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
        end
        void'($value$plusargs("seed=%d", seed));
        random_cycles = longest + 200;
        flat_cycles = longest + 20;
        total_cycles = random_cycles + 2 * flat_cycles;
    end

    // Pick the bit for one chain in one cycle: random, then zeros, then ones
    function automatic bit stimulus(input int cycle);
        if (cycle < random_cycles) begin
            return bit'($urandom);
        end
        return cycle >= random_cycles + flat_cycles;
    endfunction

    // Count the cycles in [first, last) where the scan out differs from the bit sent length cycles before
    function automatic int mismatches(input int chain, input int first, input int last);
        int count = 0;
        for (int cycle = first; cycle < last; cycle++) begin
            logic expected;
            expected = sent[chain][cycle - chain_length[chain]] ^ chain_invert[chain];
            if (seen[chain][cycle] !== expected) begin
                count++;
                if (count <= MAX_MESSAGES) begin
                    $display("scan: chain %0d cycle %0d: pat_data[%0d] is %b, expected %b", chain, cycle, chain,
                             seen[chain][cycle], expected);
                end
            end
        end
        return count;
    endfunction

    // Find the delay at which the random pass does come out, for the report
    function automatic int delay_seen(input int chain);
        for (int delay = 1; delay < random_cycles - 100; delay++) begin
            bit match = 1;
            for (int cycle = delay; cycle < random_cycles; cycle++) begin
                if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ chain_invert[chain])) begin
                    match = 0;
                    break;
                end
            end
            if (match) begin
                return delay;
            end
        end
        return -1;
    endfunction

    initial begin
        #1.0;
        $display("scan: lengths %0d %0d %0d %0d, %0d random cycles, then %0d zeros and %0d ones, shift clock %0.1f ns",
                 chain_length[0], chain_length[1], chain_length[2], chain_length[3], random_cycles, flat_cycles,
                 flat_cycles, PERIOD_NS);
        void'($urandom(seed));

        // Drive each bit at the falling edge and sample the scan outs just ahead of the rising edge
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            @(negedge clk_core);
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain].push_back(stimulus(cycle));
                fill_data[chain] = sent[chain][cycle];
            end
            #(PERIOD_NS / 2.0 - SAMPLE_NS);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain].push_back(pat_data[chain]);
            end
            if (cycle == random_cycles - 1 || cycle == total_cycles - 1 || cycle % 2000 == 1999) begin
                $display("scan: %0d of %0d cycles shifted at %0.0f ns", cycle + 1, total_cycles, $realtime);
            end
        end

        // Check each chain's random pass and its zeros-then-ones pass
        for (int chain = 0; chain < CHAINS; chain++) begin
            int random_errors;
            int flat_errors;
            random_errors = mismatches(chain, chain_length[chain], random_cycles + chain_length[chain]);
            flat_errors = mismatches(chain, random_cycles + chain_length[chain], total_cycles);
            if (random_errors == 0 && flat_errors == 0) begin
                $display("scan: chain %0d returns both passes after exactly %0d cycles", chain,
                         chain_length[chain]);
            end else begin
                int delay;
                delay = delay_seen(chain);
                $display("scan: chain %0d, %0d random and %0d zero/one mismatches; the random pass %s", chain,
                         random_errors, flat_errors,
                         delay < 0 ? "comes out at no delay" : $sformatf("comes out after %0d cycles", delay));
                errors += random_errors + flat_errors;
            end
        end

        if (errors == 0) begin
            $display("SCAN SHIFT PASS");
            $finish;
        end else begin
            $display("scan: %0d mismatches", errors);
            $display("SCAN SHIFT FAIL");
            $fatal(1);
        end
    end

endmodule
