// Foothill-ATS top-level testbench

module ats_tb;

    import ats_tb_pkg::*;

    logic clk_core;
    logic rst_core_n;
    logic rst_link_n;
    logic rst_spi_n;
    logic test_mode;
    logic scan_en;
    logic bist_mode;
    logic hnd_start;
    wire clk_link;
    wire spi_sclk;
    wire spi_cs_n;
    wire spi_mosi;
    wire spi_miso;
    wire fail_valid;
    wire [3:0] fail_site;
    wire meas_valid;
    wire meas_first;
    wire [7:0] meas_data;
    wire fill_valid;
    wire [15:0] fill_data;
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
        .test_mode(test_mode),
        .scan_en(scan_en),
        .bist_mode(bist_mode),
        .fail_valid(fail_valid),
        .fail_site(fail_site),
        .meas_valid(meas_valid),
        .meas_first(meas_first),
        .meas_data(meas_data),
        .fill_valid(fill_valid),
        .fill_data(fill_data),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .hnd_start(hnd_start),
        .pat_clk(pat_clk),
        .pat_valid(pat_valid),
        .pat_data(pat_data),
        .fill_req(fill_req),
        .hnd_done(hnd_done),
        .hnd_pass(hnd_pass),
        .spi_miso(spi_miso)
    );

    ats_tester u_tester (
        .clk_link(clk_link),
        .rst_core_n(rst_core_n),
        .rst_link_n(rst_link_n),
        .fail_valid(fail_valid),
        .fail_site(fail_site),
        .meas_valid(meas_valid),
        .meas_first(meas_first),
        .meas_data(meas_data),
        .fill_valid(fill_valid),
        .fill_data(fill_data),
        .pat_clk(pat_clk),
        .pat_valid(pat_valid),
        .pat_data(pat_data),
        .fill_req(fill_req),
        .hnd_done(hnd_done),
        .hnd_pass(hnd_pass)
    );

    // Pull spi_miso up, so a pad left undriven between frames shows
    pullup (spi_miso);

    ats_spi_host u_spi (
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso)
    );

    localparam int MAX_MESSAGES = 40;

    real core_period_ns = 8.474;
    real watchdog_ns = 2.0e6;
    int errors = 0;
    string test_name = "workload";
    string case_name = "";
    logic [63:0] ctrl_shadow = '0;

    // Case file contents
    logic [79:0] setup_words[4096];
    logic [35:0] fail_words[65536];
    logic [55:0] meas_words[65536];
    logic [31:0] stream_words[131072];
    logic [79:0] reg_words[4096];
    logic [31:0] info_words[16];
    int case_vectors = 0;

    function automatic void error(input string text);
        errors++;
        if (errors <= MAX_MESSAGES) begin
            $display("ERROR %0.1f ns: %s", $realtime, text);
        end
    endfunction

    function automatic void note(input string text);
        $display("[%0.1f ns] %s", $realtime, text);
    endfunction

    task automatic finish_run();
        int total;
        if (u_spi.miso_errors > 0) begin
            error($sformatf("spi_miso was not low while spi_cs_n was high, after %0d of %0d frames", u_spi.miso_errors,
                            u_spi.frames));
        end
        note($sformatf("tester sent %0d fail results, %0d measurements and %0d fill returns; host sent %0d SPI frames",
                       u_tester.results_sent, u_tester.meas_sent, u_tester.returns_sent, u_spi.frames));
        if (u_tester.fill_gap_max > 1) begin
            note($sformatf("%0d of %0d fill returns followed 2 to %0d idle link cycles", u_tester.fill_gaps_long,
                           u_tester.returns_sent, u_tester.fill_gap_max));
            if (u_tester.fill_gaps_long == 0) begin
                error($sformatf("no fill return followed more than one idle cycle, although fill_gap_max is %0d",
                                u_tester.fill_gap_max));
            end
        end
        total = errors + u_tester.errors;
        if (total == 0) begin
            note($sformatf("%s: all checks passed", test_name));
            $display("BENCH PASS");
        end else begin
            note($sformatf("%s: %0d errors", test_name, total));
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Core clock at the period the runner gives
    initial begin
        clk_core = 1'b0;
        if ($value$plusargs("period_ns=%f", core_period_ns)) begin
            u_tester.core_period_ns = core_period_ns;
        end
        forever begin
            #(core_period_ns / 2.0);
            clk_core = ~clk_core;
        end
    end

    // Time the last clk_core rise, for the shift-mode output check
    realtime core_rise_ns = 0.0;

    always @(posedge clk_core) begin
        core_rise_ns = $realtime;
    end

    // Stop a run that hangs
    initial begin
        forever begin
            #1000.0;
            if ($realtime > watchdog_ns) begin
                error($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    task automatic link_cycles(input int count);
        repeat (count) @(posedge clk_link);
    endtask

    // Resets and pins

    int uncached_at_clear = 0;

    // Assert the three resets together and release each after its own length
    task automatic reset_all(input real core_ns, input real link_ns, input real spi_ns);
        rst_core_n = 1'b0;
        rst_link_n = 1'b0;
        rst_spi_n = 1'b0;
        fork
            begin
                #(core_ns);
                rst_core_n = 1'b1;
            end
            begin
                #(link_ns);
                rst_link_n = 1'b1;
            end
            begin
                #(spi_ns);
                rst_spi_n = 1'b1;
            end
        join
        u_tester.flush_fill();
        ctrl_shadow = '0;
        uncached_at_clear = u_tester.picks_uncached;
        link_cycles(4);
    endtask

    task automatic pulse_core_reset(input real length_ns);
        rst_core_n = 1'b0;
        #(length_ns);
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_link_reset(input real length_ns);
        rst_link_n = 1'b0;
        #(length_ns);
        rst_link_n = 1'b1;
    endtask

    task automatic pulse_spi_reset(input real length_ns);
        rst_spi_n = 1'b0;
        #(length_ns);
        rst_spi_n = 1'b1;
    endtask

    real hnd_start_time = 0.0;

    task automatic pulse_hnd_start();
        #7.3;
        hnd_start = 1'b1;
        hnd_start_time = $realtime;
        #60.0;
        hnd_start = 1'b0;
    endtask

    // Register access

    task automatic reg_write(input logic [15:0] address, input logic [63:0] data);
        if (address == REG_CTRL) begin
            ctrl_shadow = data & ~(CTRL_START | CTRL_CLEAR | CTRL_BIST | CTRL_ABORT);
        end
        if (address[15:8] == REG_DESC[15:8]) begin
            u_tester.desc[address[7:0]] = data;
        end
        u_spi.write(address, data);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [63:0] data);
        u_spi.read(address, data);
    endtask

    task automatic expect_reg(input logic [15:0] address, input logic [63:0] expected, input logic [63:0] mask,
                              input string what);
        logic [63:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected,
                            mask));
        end
    endtask

    task automatic read_status(output logic [63:0] status);
        reg_read(REG_STATUS, status);
    endtask

    task automatic expect_status_bit(input int bit_index, input bit value, input string what);
        logic [63:0] mask;
        mask = 64'h1 << bit_index;
        expect_reg(REG_STATUS, value ? mask : 64'h0, mask, what);
    endtask

    task automatic program_desc(input int burst, input logic [63:0] word);
        reg_write(REG_DESC + 16'(burst), word);
    endtask

    task automatic program_slot(input int index, input logic [95:0] slot);
        reg_write(REG_SLOT_LO, slot[63:0]);
        reg_write(REG_SLOT_HI, {32'h0, slot[95:64]});
        reg_write(REG_SLOT_COMMIT, 64'(index));
    endtask

    task automatic wait_status_clear(input int bit_index, input real timeout_ns, input string what);
        logic [63:0] status;
        real deadline;
        deadline = $realtime + timeout_ns;
        read_status(status);
        while (status[bit_index] && $realtime < deadline) begin
            read_status(status);
        end
        if (status[bit_index]) begin
            error($sformatf("%s: STATUS bit %0d still set after %0.0f ns", what, bit_index, timeout_ns));
        end
    endtask

    // Expected stream from the tester's descriptors

    // Walk one burst, every repeat and loop pass, and return its vectors (capped)
    function automatic int walk_burst(input int burst, input int cap, input bit push);
        return walk_word(burst, u_tester.desc[burst], cap, push);
    endfunction

    // Walk one burst as a given descriptor word would play it
    function automatic int walk_word(input int burst, input logic [63:0] word, input int cap, input bit push);
        int last_line;
        int plays_left;
        int inner_start;
        int inner_end;
        int inner_count;
        int inner_left;
        int outer_start;
        int outer_end;
        int outer_count;
        int outer_left;
        int line;
        int count;
        last_line = int'(word[10:0]);
        plays_left = int'(word[26:19]);
        inner_start = 16 * int'(word[35:29]);
        inner_end = 16 * int'(word[42:36]) + 15;
        inner_count = int'(word[45:43]);
        outer_start = 16 * int'(word[52:46]);
        outer_end = 16 * int'(word[59:53]) + 15;
        outer_count = int'(word[62:60]);
        inner_left = inner_count;
        outer_left = outer_count;
        line = 0;
        count = 0;
        while (count < cap) begin
            if (push) begin
                u_tester.expect_vectors.push_back(pattern_vector(burst, line, 0));
                u_tester.expect_vectors.push_back(pattern_vector(burst, line, 1));
            end
            count += 2;
            if (line == inner_end && inner_left > 0) begin
                inner_left--;
                line = inner_start;
            end else if (line == outer_end && outer_left > 0) begin
                outer_left--;
                line = outer_start;
                inner_left = inner_count;
            end else if (line == last_line && plays_left > 0) begin
                plays_left--;
                line = 0;
                inner_left = inner_count;
                outer_left = outer_count;
            end else if (line == last_line) begin
                break;
            end else begin
                line++;
            end
        end
        return count;
    endfunction

    // Add a burst to the expected stream, marking its last vector when a pick follows it
    int expect_total = 0;

    function automatic void expect_burst(input int burst);
        int count;
        count = walk_burst(burst, 1 << 26, 1);
        expect_total += count;
        if (desc_wait(u_tester.desc[burst]) && !desc_end(u_tester.desc[burst])) begin
            u_tester.pick_point[expect_total - 1] = 1;
        end
    endfunction

    function automatic void clear_expectations();
        u_tester.expect_vectors.delete();
        u_tester.pick_point.delete();
        u_tester.fail_entries.delete();
        u_tester.meas_entries.delete();
        u_tester.checking = 0;
        expect_total = 0;
    endfunction

    // Mark pick points in a case's stream by walking it burst by burst
    function automatic void mark_case_picks(input int count);
        int index;
        int burst;
        int length;
        int picks;
        index = 0;
        picks = 0;
        while (index < count) begin
            burst = vector_burst(stream_words[index]);
            length = walk_burst(burst, count - index, 0);
            if (vector_burst(stream_words[index + length - 1]) != burst) begin
                note($sformatf("case stream leaves burst %0d early at vector %0d, so later picks are not timed", burst,
                               index));
                break;
            end
            index += length;
            if (index < count && desc_wait(u_tester.desc[burst]) && !desc_end(u_tester.desc[burst])) begin
                u_tester.pick_point[index - 1] = 1;
                picks++;
            end
        end
        note($sformatf("case stream: %0d picks to time at the ports", picks));
    endfunction

    // Device tests

    int rises_at_start = 0;

    task automatic start_test(input int start_burst, input bit by_handler);
        rises_at_start = u_tester.done_rises;
        u_tester.begin_test();
        u_tester.checking = 1;
        if (by_handler) begin
            pulse_hnd_start();
        end else begin
            ctrl_shadow[15:8] = 8'(start_burst);
            reg_write(REG_CTRL, ctrl_shadow | CTRL_FILL_ARM | CTRL_START);
        end
    endtask

    // Wait for the end of the running test, then for its trailing results
    task automatic wait_test_end(input int rises_before, input real timeout_ns, input string what, output bit ended);
        real deadline;
        deadline = $realtime + timeout_ns;
        while (u_tester.done_rises == rises_before && $realtime < deadline) begin
            @(posedge clk_link);
        end
        ended = u_tester.done_rises > rises_before;
        if (!ended) begin
            error($sformatf("%s: hnd_done did not rise within %0.0f ns (%0d vectors seen)", what, timeout_ns,
                            u_tester.vector_count));
        end
        link_cycles(12);
    endtask

    task automatic run_device_test(input int start_burst, input bit by_handler, input logic [3:0] pass_expected,
                                   input real timeout_ns, input string what);
        bit ended;
        note($sformatf("%s: device test from burst %0d, %0d vectors expected", what, start_burst,
                       u_tester.expect_vectors.size()));
        start_test(start_burst, by_handler);
        wait_test_end(rises_at_start, timeout_ns, what, ended);
        if (ended && u_tester.pass_at_done !== pass_expected) begin
            error($sformatf("%s: hnd_pass %b at hnd_done, expected %b", what, u_tester.pass_at_done, pass_expected));
        end
        check_stream_complete(what);
    endtask

    task automatic check_stream_complete(input string what);
        if (u_tester.expect_vectors.size() != 0) begin
            error($sformatf("%s: %0d expected vectors never left the pattern port (%0d did)", what,
                            u_tester.expect_vectors.size(), u_tester.vector_count));
        end else begin
            note($sformatf("%s: %0d vectors, expected stream complete", what, u_tester.vector_count));
        end
        clear_expectations();
    endtask

    // Wait until the pattern port has been idle for a while
    task automatic wait_stream_quiet(input int idle_cycles);
        int last_count;
        int idle;
        idle = 0;
        last_count = u_tester.vector_count;
        while (idle < idle_cycles) begin
            @(posedge clk_link);
            if (u_tester.vector_count == last_count) begin
                idle++;
            end else begin
                idle = 0;
                last_count = u_tester.vector_count;
            end
        end
    endtask

    task automatic wait_vectors(input int count, input real timeout_ns, input string what);
        real deadline;
        deadline = $realtime + timeout_ns;
        while (u_tester.vector_count < count && $realtime < deadline) begin
            @(posedge clk_link);
        end
        if (u_tester.vector_count < count) begin
            error($sformatf("%s: only %0d of %0d vectors within %0.0f ns", what, u_tester.vector_count, count,
                            timeout_ns));
        end
    endtask

    // Case files

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 0;
        end
        $fclose(handle);
        return 1;
    endfunction

    task automatic load_case(input string name, output bit loaded);
        string folder;
        string files[6];
        folder = {"tests/cases/", name, "/"};
        files = '{"setup.hex", "fails.hex", "meas.hex", "expect_stream.hex", "expect_regs.hex", "info.hex"};
        loaded = 1;
        foreach (files[index]) begin
            if (!file_exists({folder, files[index]})) begin
                error($sformatf("case %s: %s%s is missing, so the case cannot run", name, folder, files[index]));
                loaded = 0;
            end
        end
        if (!loaded) begin
            return;
        end
        for (int index = 0; index < 4096; index++) begin
            setup_words[index] = '1;
            reg_words[index] = '1;
        end
        for (int index = 0; index < 65536; index++) begin
            fail_words[index] = '1;
            meas_words[index] = '1;
        end
        for (int index = 0; index < 16; index++) begin
            info_words[index] = '0;
        end
        $readmemh({folder, "setup.hex"}, setup_words);
        $readmemh({folder, "fails.hex"}, fail_words);
        $readmemh({folder, "meas.hex"}, meas_words);
        $readmemh({folder, "expect_regs.hex"}, reg_words);
        $readmemh({folder, "info.hex"}, info_words);
        case_vectors = int'(info_words[0]);
        if (case_vectors > 131072) begin
            error($sformatf("case %s: %0d vectors exceed the bench's stream memory", name, case_vectors));
            loaded = 0;
            return;
        end
        $readmemh({folder, "expect_stream.hex"}, stream_words, 0, case_vectors > 0 ? case_vectors - 1 : 0);
        note($sformatf("case %s: %0d vectors, hnd_pass %b, result latency %0d", name, case_vectors,
                       info_words[1][3:0], info_words[2]));
    endtask

    // Apply setup writes, run the device test and compare stream, handler and registers
    task automatic run_case(input string name, input int phase_steps, output bit ran);
        bit loaded;
        int index;
        int rises;
        bit ended;
        int checked;
        logic [63:0] data;
        ran = 0;
        load_case(name, loaded);
        if (!loaded) begin
            return;
        end
        reset_all(200.0, 200.0, 60.0);
        clear_expectations();

        // Apply the setup writes
        index = 0;
        while (index < 4096 && setup_words[index][79:64] != SETUP_END) begin
            reg_write(setup_words[index][79:64], setup_words[index][63:0]);
            index++;
        end
        note($sformatf("case %s: %0d setup writes applied", name, index));

        // Load the tester
        for (index = 0; index < 65536 && fail_words[index][35:4] != 32'hFFFF_FFFF; index++) begin
            u_tester.fail_entries.push_back(fail_words[index]);
        end
        for (index = 0; index < 65536 && meas_words[index][55:24] != 32'hFFFF_FFFF; index++) begin
            u_tester.meas_entries.push_back(meas_words[index]);
        end
        for (index = 0; index < case_vectors; index++) begin
            u_tester.expect_vectors.push_back(stream_words[index]);
        end
        u_tester.result_latency = info_words[2] == 0 ? 6 : int'(info_words[2]);
        u_tester.phase_steps = phase_steps;
        u_tester.phase_index = 0;
        mark_case_picks(case_vectors);

        // Start with CTRL.start
        rises = u_tester.done_rises;
        note($sformatf("case %s: starting the device test", name));
        u_tester.begin_test();
        u_tester.checking = 1;
        reg_write(REG_CTRL, ctrl_shadow | CTRL_START);
        wait_test_end(rises, 200000.0 + 200.0 * case_vectors, {"case ", name}, ended);
        if (ended && u_tester.pass_at_done !== info_words[1][3:0]) begin
            error($sformatf("case %s: hnd_pass %b, expected %b", name, u_tester.pass_at_done, info_words[1][3:0]));
        end
        if (u_tester.vector_count != case_vectors) begin
            error($sformatf("case %s: %0d vectors on the pattern port, expected %0d", name, u_tester.vector_count,
                            case_vectors));
        end
        if (u_tester.meas_entries.size() != 0) begin
            error($sformatf("case %s: %0d measurements were not sent", name, u_tester.meas_entries.size()));
        end
        check_stream_complete({"case ", name});

        // Compare registers and memory words
        checked = 0;
        for (index = 0; index < 4096 && reg_words[index][79:64] != SETUP_END; index++) begin
            reg_read(reg_words[index][79:64], data);
            checked++;
            if (data !== reg_words[index][63:0]) begin
                error($sformatf("case %s: register %h reads %h, expected %h", name, reg_words[index][79:64], data,
                                reg_words[index][63:0]));
            end
        end
        note($sformatf("case %s: %0d registers compared", name, checked));
        u_tester.phase_steps = 0;
        ran = 1;
    endtask

    // Figures

    // Report the re-targeting count that the chip keeps, from cycle 1 of its path
    task automatic report_retarget(input bit required);
        logic [63:0] data;
        reg_read(REG_RETARGET, data);
        note($sformatf("RETARGET: last %0d, max %0d core cycles", data[7:0], data[15:8]));
        if (data[15:8] == 0) begin
            if (required) begin
                error("RETARGET.max is 0 after picks, so retarget_cycles was not measured");
            end
            return;
        end
        if (data[7:0] > data[15:8]) begin
            error("RETARGET.last exceeds RETARGET.max");
        end

        // Leave out a maximum that a pick to an uncached burst has set, since the bound excludes it
        if (u_tester.picks_uncached != uncached_at_clear) begin
            note("RETARGET.max includes a pick to a burst that was not cached, so it is not a retarget_cycles figure");
            if (required) begin
                error("no retarget_cycles figure over cached picks alone");
            end
            return;
        end
        $display("FIGURE retarget_cycles %0d", data[15:8]);
    endtask

    task automatic clear_retarget();
        reg_write(REG_RETARGET, 64'h0);
        uncached_at_clear = u_tester.picks_uncached;
    endtask

    // Bench-built sequences

    // Loop A (wait), skip to C and back to A, stepping the clk_link phase at every pick, until CTRL.abort
    task automatic retarget_loop(input int picks, input int steps);
        localparam int BURST_A = 8'h21;
        localparam int BURST_B = 8'h22;
        localparam int BURST_C = 8'h23;
        logic [63:0] status;
        real deadline;
        int first_timed;
        note($sformatf("retarget/phase_sweep and retarget/skip_cached: %0d skips to a cached burst, clk_link phase in %0d steps of a core period",
                       picks, steps));
        program_desc(BURST_A, make_desc(0, BURST_B, 0, 1, 0));
        program_desc(BURST_B, make_desc(0, BURST_C, 0, 0, 0));
        program_desc(BURST_C, make_desc(0, BURST_A, 0, 0, 0));
        program_slot(0, make_slot(BURST_A, ACTION_SKIP, BURST_C));
        clear_expectations();
        for (int round = 0; round < picks + 80; round++) begin
            expect_burst(BURST_A);
            expect_burst(BURST_C);
        end
        u_tester.phase_steps = steps;
        u_tester.phase_index = 0;
        u_tester.picks_checked = 0;
        u_tester.picks_seen = 0;
        start_test(BURST_A, 0);
        deadline = $realtime + 100000.0 + 5000.0 * picks;
        while (u_tester.picks_seen < 1 && $realtime < deadline) begin
            @(posedge clk_link);
        end

        // Clear RETARGET once C is cached, then sweep the phase over the picks that follow
        clear_retarget();
        u_tester.phase_index = 0;
        first_timed = u_tester.picks_seen;
        while (u_tester.picks_seen < first_timed + picks && $realtime < deadline) begin
            @(posedge clk_link);
        end
        reg_write(REG_CTRL, ctrl_shadow | CTRL_ABORT);
        wait_stream_quiet(40);
        u_tester.phase_steps = 0;
        clear_expectations();
        note($sformatf("retarget loop: %0d picks seen, %0d timed at the ports, worst %0d link cycles",
                       u_tester.picks_seen, u_tester.picks_checked, u_tester.worst_pick_cycles));
        if (u_tester.picks_checked < picks) begin
            error($sformatf("retarget loop: only %0d picks to a cached burst were timed", u_tester.picks_checked));
        end
        read_status(status);
        if (status[ST_RUNNING] || !status[ST_ABORT]) begin
            error($sformatf("retarget loop: STATUS %h after CTRL.abort, expected running 0 and abort 1", status));
        end
        reg_write(REG_STATUS, 64'h1 << ST_ABORT);
    endtask

    // Runs

    // Stream eight chained bursts while the next ones fill, every site failing every vector
    task automatic sustained_workload(output real rate);
        localparam int FIRST = 8'hA0;
        localparam int BURSTS = 8;
        localparam int SPARE = 2;
        localparam int LINES = 63;
        localparam int PLAY = 2 * (LINES + 2 * 32);
        localparam int LEAD = 2 * (LINES + 4 * 32);
        logic [63:0] word;
        int count;
        longint span;

        // Loop lines 0 to 31 so that a burst streams its 254 vectors in the 254 link cycles of its fill return
        // (an idle cycle, a header and four beats a line). Each burst start prefetches the next two bursts, so
        // the fill port never rests. The first burst loops twice more to give the fills a lead, and two spare
        // bursts that never play keep the port busy through the last one.
        for (int index = 0; index < BURSTS + SPARE; index++) begin
            word = make_desc(LINES - 1, FIRST + (index + 1) % (BURSTS + SPARE), 0, 0, index == BURSTS - 1);
            word[42:36] = 7'd1;
            word[45:43] = index == 0 ? 3'd4 : 3'd2;
            program_desc(FIRST + index, word);
        end
        clear_expectations();
        for (int index = 0; index < BURSTS; index++) begin
            expect_burst(FIRST + index);
        end
        if (expect_total != LEAD + (BURSTS - 1) * PLAY) begin
            error($sformatf("workload: the chain walks to %0d vectors, expected %0d", expect_total,
                            LEAD + (BURSTS - 1) * PLAY));
        end
        u_tester.fail_every = 1;
        u_tester.fail_every_sites = 4'hF;
        u_tester.meas_period = 3;
        run_device_test(FIRST, 0, 4'h0, 200000.0, "workload: sustained stream");
        u_tester.fail_every = 0;
        u_tester.meas_period = 0;
        expect_reg(REG_SITE_FAILS, {4{16'(PLAY)}}, '1, "workload: SITE_FAILS after the sustained stream");

        // Measure from the second burst on, since the first waits for its own fill
        count = int'(u_tester.vector_cycle.size());
        rate = 0.0;
        if (count != LEAD + (BURSTS - 1) * PLAY) begin
            return;
        end
        span = u_tester.vector_cycle[count - 1] - u_tester.vector_cycle[LEAD] + 1;
        rate = real'(count - LEAD) / real'(span);
        note($sformatf("workload: sustained vectors %0d to %0d took %0d link cycles, %0d measurements sent", LEAD,
                       count - 1, span, u_tester.periodic_count));

        // Give the power analysis its window
        $display("FIGURE peak_start_ns %0.1f", u_tester.vector_time[LEAD]);
        $display("FIGURE peak_end_ns %0.1f", u_tester.vector_time[count - 1]);
    endtask

    task automatic test_workload();
        bit ran;
        int count;
        int first;
        int last;
        longint span;
        real rate;
        watchdog_ns = 3.0e6;
        run_case(case_name == "" ? "workload" : case_name, 0, ran);
        if (!ran) begin
            return;
        end

        // Measure the case's own window, from the link cycle of its first vector
        count = int'(u_tester.vector_cycle.size());
        if (!$value$plusargs("window_from=%d", first)) begin
            first = count / 4;
        end
        if (!$value$plusargs("window_to=%d", last)) begin
            last = count - 1;
        end
        if (last >= count || first + 64 > last) begin
            error($sformatf("workload: window %0d to %0d does not fit the %0d vectors seen", first, last, count));
            return;
        end
        span = u_tester.vector_cycle[last] - u_tester.vector_cycle[first] + 1;
        note($sformatf("workload: case vectors %0d to %0d took %0d link cycles (%0.4f a cycle)", first, last, span,
                       real'(last - first + 1) / real'(span)));
        report_retarget(1);

        sustained_workload(rate);
        $display("FIGURE vectors_per_link_cycle %0.4f", rate);
    endtask

    task automatic test_retarget();
        bit ran;
        watchdog_ns = 3.0e6;
        run_case(case_name == "" ? "retarget" : case_name, 8, ran);
        if (ran) begin
            report_retarget(u_tester.picks_seen > 0);
        end
        retarget_loop(8, 8);
        retarget_param_read();
        report_retarget(1);
        note($sformatf("retarget: worst port-to-port latency %0d link cycles (%0.1f ns), bound %0.1f ns",
                       u_tester.worst_pick_cycles, u_tester.worst_pick_cycles * LINK_PERIOD_NS, PORT_BOUND_NS));
        retarget_uncached();
        fill_end_at_lookup();
    endtask

    // Pick a burst that is still filling, and hold RETARGET.last to the latency seen at the ports
    task automatic retarget_uncached();
        localparam int BURST_A = 8'h24;
        localparam int BURST_U = 8'h25;
        localparam int BURST_E = 8'h26;
        logic [63:0] data;
        real port_ns;
        int low;
        int high;
        int offsets[2] = '{60, 180};
        program_desc(BURST_A, make_desc(0, BURST_E, 0, 1, 0));
        program_desc(BURST_E, make_desc(0, BURST_E, 0, 0, 1));
        program_slot(0, make_slot(BURST_A, ACTION_JUMP, BURST_U));
        clear_retarget();
        foreach (offsets[step]) begin
            note($sformatf("retarget/uncached_count: target's fill released %0d link cycles after the capture",
                           offsets[step]));

            // Rewrite U, which frees its blocks, so that every step picks it uncached
            program_desc(BURST_U, make_desc(0, BURST_U, step, 0, 1));
            wait_status_clear(ST_DESC_BUSY, 50000.0, "retarget/uncached_count");
            clear_expectations();
            expect_burst(BURST_A);
            expect_burst(BURST_U);
            u_tester.fill_hold = 1;
            u_tester.release_after_pick = 1;
            u_tester.release_offset = offsets[step];
            run_held_test(BURST_A, "retarget/uncached_count");
            u_tester.fill_hold = 0;
            u_tester.release_after_pick = 0;

            // Bound the count by the port latency: one link cycle into the fail FIFO, up to a core period to
            // cycle 1, and up to four link cycles from the pattern FIFO write to the port
            port_ns = u_tester.last_pick_cycles * LINK_PERIOD_NS;
            low = int'($floor((port_ns - LINK_PERIOD_NS - core_period_ns - 4.0 * LINK_PERIOD_NS) / core_period_ns)) - 1;
            high = int'($ceil((port_ns - LINK_PERIOD_NS) / core_period_ns)) + 1;
            low = low > 255 ? 255 : low;
            high = high > 255 ? 255 : high;
            reg_read(REG_RETARGET, data);
            note($sformatf("retarget/uncached_count: %0.1f ns at the ports, RETARGET last %0d max %0d, expected last %0d to %0d",
                           port_ns, data[7:0], data[15:8], low, high));
            if (data[7:0] < low || data[7:0] > high) begin
                error($sformatf("retarget/uncached_count: RETARGET.last %0d after %0.1f ns at the ports, expected %0d to %0d",
                                data[7:0], port_ns, low, high));
            end
            if (data[15:8] != data[7:0]) begin
                error($sformatf("retarget/uncached_count: RETARGET.max %0d, expected the rising last count %0d",
                                data[15:8], data[7:0]));
            end
        end
        if (low != 255) begin
            error("retarget/uncached_count: the last step did not reach the saturated count");
        end
        clear_retarget();
    endtask

    // Jump to a target whose held return ends in the link cycles around its tag lookup, one link cycle later at
    // each step and at four clk_link phases. Hit or miss, the target must stream its own lines and be requested
    // once (Pattern cache protocol, rules 11 to 13). Both targets are freed at every step, so each is filled into
    // the lowest free block, which the other one held, and a line read before its write would show the other's
    // vectors. A streams 32 vectors, so that the request reaches the tester before A's last result, and results
    // come back 20 link cycles late, so that the release can lead the capture.
    task automatic fill_end_at_lookup();
        localparam int BURST_A = 8'h2A;
        localparam int BURST_E = 8'h2B;
        localparam int BURST_P0 = 8'h2C;
        localparam int BURST_P1 = 8'h2D;
        localparam int STEPS = 16;
        logic [63:0] data;
        logic [15:0] errors_before;
        int target;
        int requests;
        int timed;
        int timed_picks;
        int untimed_picks;
        string what;
        program_desc(BURST_A, make_desc(15, BURST_E, 0, 1, 0));
        program_desc(BURST_E, make_desc(0, BURST_E, 0, 0, 1));
        program_desc(BURST_P0, make_desc(0, BURST_P0, 0, 0, 1));
        program_desc(BURST_P1, make_desc(0, BURST_P1, 0, 0, 1));
        program_slot(0, make_slot(BURST_A, ACTION_JUMP, BURST_P0));

        // Cache A and E first, so that only the target's return is held in the steps
        clear_expectations();
        expect_burst(BURST_A);
        expect_burst(BURST_P0);
        run_device_test(BURST_A, 0, 4'hF, 100000.0, "retarget/fill_end_at_lookup: first fill");
        reg_read(REG_COUNTERS, data);
        errors_before = data[31:16];
        timed_picks = 0;
        untimed_picks = 0;
        for (int step = 0; step < STEPS; step++) begin
            target = step % 2 == 0 ? BURST_P1 : BURST_P0;
            what = $sformatf("retarget/fill_end_at_lookup: return released %0d link cycles after the capture, phase step %0d",
                             step - 14, step % 4);
            note(what);

            // Free both targets, so that this step's target is filled into the block that the other one held
            program_desc(BURST_P0, make_desc(0, BURST_P0, 0, 0, 1));
            wait_status_clear(ST_DESC_BUSY, 50000.0, what);
            program_desc(BURST_P1, make_desc(0, BURST_P1, 0, 0, 1));
            wait_status_clear(ST_DESC_BUSY, 50000.0, what);
            program_slot(0, make_slot(BURST_A, ACTION_JUMP, target));
            requests = u_tester.fill_requests[target];
            timed = u_tester.picks_checked;
            clear_expectations();
            expect_burst(BURST_A);
            expect_burst(target);

            // Hold the prefetch of the target and release it relative to the capture of A's last result
            u_tester.fill_hold = 1;
            u_tester.release_after_pick = 1;
            u_tester.release_offset = step - 14;
            u_tester.result_latency = 20;
            u_tester.phase_steps = 4;
            u_tester.phase_index = step % 4;
            start_test(BURST_A, 0);
            finish_spi_test(BURST_A, what);
            u_tester.fill_hold = 0;
            u_tester.release_after_pick = 0;
            u_tester.phase_steps = 0;
            u_tester.result_latency = 6;
            if (u_tester.fill_requests[target] != requests + 1) begin
                error($sformatf("%s: the target was requested %0d times, expected once", what,
                                u_tester.fill_requests[target] - requests));
            end
            if (u_tester.picks_checked != timed) begin
                timed_picks++;
            end else begin
                untimed_picks++;
            end
        end

        // Check that no return was discarded, and that the sweep reached both sides of the lookup
        reg_read(REG_COUNTERS, data);
        if (data[31:16] != errors_before) begin
            error($sformatf("retarget/fill_end_at_lookup: fill_errors rose by %0d", data[31:16] - errors_before));
        end
        note($sformatf("retarget/fill_end_at_lookup: %0d picks timed as hits, %0d not", timed_picks,
                       untimed_picks));
        if (timed_picks == 0 || untimed_picks == 0) begin
            error("retarget/fill_end_at_lookup: the sweep did not reach both sides of the lookup");
        end
        clear_retarget();
    endtask

    // Run a test with fills held, serving only the first burst's own fill before the pick
    task automatic run_held_test(input int burst, input string what);
        real deadline;
        bit first_fill;
        first_fill = u_tester.fill_requests[burst] == 0;
        start_test(burst, 0);
        if (first_fill) begin
            deadline = $realtime + 50000.0;
            while (u_tester.fill_requests[burst] == 0 && $realtime < deadline) begin
                @(posedge clk_link);
            end
            u_tester.fill_hold = 0;
            while (u_tester.request_queue.size() > 0 && u_tester.request_queue[0] == burst && $realtime < deadline) begin
                @(posedge clk_link);
            end
            u_tester.fill_hold = 1;
        end
        finish_spi_test(burst, what);
    endtask

    task automatic test_case_only(input string default_case);
        bit ran;
        watchdog_ns = 3.0e6;
        run_case(case_name == "" ? default_case : case_name, 0, ran);
    endtask

    `include "ats_tb_runs.svh"

    // Main

    // Start the resets high and assert them 1 ns later, because a level held from time 0 gives the
    // asynchronous clears no edge and a random start state would survive the reset
    initial begin
        rst_core_n = 1'b1;
        rst_link_n = 1'b1;
        rst_spi_n = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        bist_mode = 1'b0;
        hnd_start = 1'b0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));
        note($sformatf("run %s, core period %0.3f ns", test_name, core_period_ns));
        #1.0;
        if (test_name != "bist") begin
            reset_all(CORE_RESET_MIN_NS, LINK_RESET_MIN_NS, SPI_RESET_MIN_NS);
        end

        // Give burst 0 a one-line descriptor, since a slot or register at 0 can draw a prefetch of it and
        // the SRAM may start with any content
        if (test_name != "bist") begin
            program_desc(0, make_desc(0, 0, 0, 0, 1));
        end
        case (test_name)
            "workload": test_workload();
            "retarget": test_retarget();
            "loops": test_loops();
            "rules": test_rules();
            "param": test_param();
            "spi": test_spi();
            "resets": test_resets();
            "evict": test_evict();
            "malformed": test_malformed();
            "handler": test_handler();
            "bist": test_bist();
            "collide": test_collide();
            default: error($sformatf("unknown run %s", test_name));
        endcase
        finish_run();
    end

endmodule
