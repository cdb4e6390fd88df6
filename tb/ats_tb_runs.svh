// Bench-built runs

    // retarget

    // Give a parametric word pair as a measurement of a value leaves it
    function automatic logic [127:0] param_updated(input logic [63:0] low, input logic [63:0] high,
                                                   input logic [15:0] value);
        if (high[15:0] == 16'hFFFF) begin
            low[15:0] = value < low[15:0] ? value : low[15:0];
            low[31:16] = value > low[31:16] ? value : low[31:16];
            return {high, low};
        end
        if (high[15:0] == 0) begin
            low[15:0] = value;
            low[31:16] = value;
        end else begin
            low[15:0] = value < low[15:0] ? value : low[15:0];
            low[31:16] = value > low[31:16] ? value : low[31:16];
        end
        low[63:32] = low[63:32] + 32'(value);
        high[15:0] = high[15:0] + 16'd1;
        high[63:16] = high[63:16] + 48'(value) * 48'(value);
        return {high, low};
    endfunction

    // Pick on site 0's measurement, whose last beat is captured with burst 174's last result, while an SPI read of
    // a parametric word has its 16th edge from four core cycles before that capture to two after it, in quarter
    // core periods. RETARGET.last must stay within 11 and the port time within its bound, and the read must
    // return the word before or after the update.
    task automatic retarget_param_read();
        localparam int BURST_W = 174;
        localparam int BURST_N = 175;
        localparam int BURST_T = 176;
        localparam int LATENCY = 60;
        localparam int STEPS = 25;
        localparam logic [7:0] MEASURED = {2'd0, 6'd20};
        localparam logic [7:0] OTHER = {2'd2, 6'd21};
        localparam logic [15:0] LOW_VALUE = 16'd500;
        localparam logic [15:0] VALUE = 16'd2000;
        logic [95:0] slot;
        logic [63:0] measured_word[2];
        logic [63:0] other_word[2];
        logic [63:0] old_word;
        logic [63:0] new_word;
        logic [63:0] data;
        logic [15:0] address;
        logic [127:0] pair;
        real capture_ns;
        real offset_ns;
        int timed;
        int worst;
        bit high_word;
        bit measured_word_read;
        string what;
        program_desc(BURST_W, make_desc(3, BURST_N, 0, 1, 0));
        program_desc(BURST_N, make_desc(0, BURST_N, 0, 0, 1));
        program_desc(BURST_T, make_desc(0, BURST_T, 0, 0, 1));
        slot = make_slot(BURST_W, ACTION_JUMP, BURST_T);
        slot[75:72] = 4'b0001;
        slot[69:68] = 2'd1;
        slot[47:32] = 16'd1000;
        program_slot(0, slot);
        reg_read(REG_PARAM_LO + 16'(MEASURED), measured_word[0]);
        reg_read(REG_PARAM_HI + 16'(MEASURED), measured_word[1]);
        reg_read(REG_PARAM_LO + 16'(OTHER), other_word[0]);
        reg_read(REG_PARAM_HI + 16'(OTHER), other_word[1]);
        u_tester.result_latency = LATENCY;
        worst = 0;
        for (int step = -1; step < STEPS; step++) begin
            offset_ns = (step - 16) * core_period_ns / 4.0;
            high_word = step % 2;
            measured_word_read = (step / 2) % 4 != 3;
            address = (high_word ? REG_PARAM_HI : REG_PARAM_LO) + 16'(measured_word_read ? MEASURED : OTHER);
            what = $sformatf("retarget/param_read: %s of %s word, 16th edge %0.2f core cycles from the capture",
                             high_word ? "PARAM_HI" : "PARAM_LO", measured_word_read ? "the measured" : "another",
                             offset_ns / core_period_ns);
            if (step < 0) begin
                what = "retarget/param_read: first fill";
            end
            note(what);

            // Set site 0's latest measurement below the threshold, so the compare must wait for the new one
            u_tester.send_measurement(MEASURED, LOW_VALUE);
            pair = param_updated(measured_word[0], measured_word[1], LOW_VALUE);
            measured_word = '{pair[63:0], pair[127:64]};
            link_cycles(20);
            old_word = measured_word_read ? measured_word[high_word] : other_word[high_word];
            pair = param_updated(measured_word[0], measured_word[1], VALUE);
            new_word = measured_word_read ? pair[64 * high_word +: 64] : old_word;

            // Frame the measurement so that its third beat meets the last result
            clear_expectations();
            expect_burst(BURST_W);
            expect_burst(BURST_T);
            u_tester.meas_entries.push_back({32'd7, MEASURED, VALUE});
            timed = u_tester.picks_checked;
            start_test(BURST_W, 0);
            wait_vectors(8, 50000.0, what);
            capture_ns = u_tester.edge_time[u_tester.cycle % 4096]
                         + (u_tester.pick_capture_cycle - u_tester.cycle) * LINK_PERIOD_NS;
            if (step >= 0) begin
                #(capture_ns + offset_ns - 25.0 - 15.0 * SPI_PERIOD_NS - $realtime);
                reg_read(address, data);
                if (data !== old_word && data !== new_word) begin
                    error($sformatf("%s: read %h, expected %h before the update or %h after it", what, data,
                                    old_word, new_word));
                end
            end
            measured_word = '{pair[63:0], pair[127:64]};
            finish_spi_test(BURST_W, what);
            if (step < 0) begin
                continue;
            end
            if (u_tester.picks_checked != timed + 1) begin
                error($sformatf("%s: the pick was not timed as a pick to a cached burst", what));
            end
            reg_read(REG_RETARGET, data);
            note($sformatf("%s: RETARGET.last %0d, %0d link cycles at the ports", what, data[7:0],
                           u_tester.last_pick_cycles));
            worst = data[7:0] > worst ? data[7:0] : worst;
            if (data[7:0] > 11) begin
                error($sformatf("%s: RETARGET.last %0d, bound 11", what, data[7:0]));
            end
        end
        note($sformatf("retarget/param_read: worst RETARGET.last %0d over %0d steps", worst, STEPS));
        u_tester.result_latency = 6;
        program_slot(0, 96'h0);
    endtask

    // param

    task automatic test_param();
        bit ran;
        logic [7:0] address;
        logic [63:0] status;
        watchdog_ns = 3.0e6;
        run_case(case_name == "" ? "param" : case_name, 0, ran);
        reset_all(200.0, 200.0, 60.0);

        // Clear both parametric SRAMs and the history
        note("param: clearing the parametric and history SRAMs");
        reg_write(REG_CTRL, CTRL_CLEAR);
        wait_status_clear(ST_CLEAR_BUSY, 100000.0, "param clear");
        expect_reg(REG_PARAM_LO + 16'h43, 64'h0, '1, "param: cleared PARAM_LO");
        expect_reg(REG_PARAM_HI + 16'h43, 64'h0, '1, "param: cleared PARAM_HI");
        expect_reg(REG_HIST + 16'h43, 64'h0, '1, "param: cleared HIST");

        // Send two measurements into a cleared word
        address = {2'd1, 6'd3};
        u_tester.send_measurement(address, 16'h1234);
        u_tester.send_measurement(address, 16'h0F00);
        link_cycles(40);
        expect_reg(REG_PARAM_LO + 16'(address), {32'h0000_2134, 16'h1234, 16'h0F00}, '1,
                   "param: minimum, maximum and sum after two values");
        expect_reg(REG_PARAM_HI + 16'(address), {48'(64'h1234 * 64'h1234 + 64'h0F00 * 64'h0F00), 16'd2}, '1,
                   "param: count and sum of squares after two values");

        // Preload a word one below saturation, then send two more values
        note("param/count_saturates: saturation from a preloaded word");
        address = {2'd2, 6'd5};
        reg_write(REG_PARAM_LO + 16'(address), {32'h1000_0000, 16'h8000, 16'h0100});
        reg_write(REG_PARAM_HI + 16'(address), {48'h0000_1234_5678, 16'hFFFE});
        reg_write(REG_STATUS, 64'h1 << ST_PARAM_SAT);
        expect_status_bit(ST_PARAM_SAT, 0, "param: param_sat before saturation");
        u_tester.send_measurement(address, 16'h0050);
        link_cycles(40);
        expect_reg(REG_PARAM_HI + 16'(address), {48'h0000_1234_5678 + 48'h1900, 16'hFFFF}, '1,
                   "param: count reaching 65,535 takes its value into both sums");
        expect_status_bit(ST_PARAM_SAT, 1, "param: param_sat at 65,535");
        u_tester.send_measurement(address, 16'h9000);
        link_cycles(40);
        expect_reg(REG_PARAM_LO + 16'(address), {32'h1000_0050, 16'h9000, 16'h0050}, '1,
                   "param: sums stop at saturation, minimum and maximum go on");
        expect_reg(REG_PARAM_HI + 16'(address), {48'h0000_1234_5678 + 48'h1900, 16'hFFFF}, '1,
                   "param: count and sum of squares stay at saturation");

        // Check that param_sat clears on a write of 1
        reg_write(REG_STATUS, 64'h1 << ST_PARAM_SAT);
        read_status(status);
        if (status[ST_PARAM_SAT]) begin
            error("param: param_sat did not clear on a write of 1");
        end
        expect_reg(REG_COUNTERS, 64'h0, 64'hFFFF_0000_0000, "param: no measurement errors");
        meas_with_last_result();
        read_meets_update();
    endtask

    // Read a parametric word while a measurement of it arrives, with the read's 16th edge in quarter core periods
    // from two core cycles before the capture of the measurement's last beat to four after it. The entry is
    // written into the measurement FIFO a link cycle after the capture, as a fail result is, and the summarizer
    // takes it at its edge 3. The read's request reaches the summarizer two cycles after the core takes it at
    // its own edge 3, so the two meet when the read's edge 1 is two cycles ahead of the entry's. From there on
    // the update must go first and the read must return the new word.
    task automatic read_meets_update();
        localparam logic [7:0] SITE_TEST = {2'd3, 6'd9};
        localparam int STEPS = 25;
        logic [63:0] word[2];
        logic [63:0] old_word;
        logic [63:0] new_word;
        logic [63:0] data;
        logic [127:0] pair;
        logic [15:0] value;
        longint first_cycle;
        real capture_ns;
        real offset_ns;
        int lead;
        int met;
        bit high_word;
        string what;
        reg_read(REG_PARAM_LO + 16'(SITE_TEST), word[0]);
        reg_read(REG_PARAM_HI + 16'(SITE_TEST), word[1]);
        met = 0;
        for (int step = 0; step < STEPS; step++) begin
            offset_ns = (step - 8) * core_period_ns / 4.0;
            high_word = step % 2;
            value = 16'(3000 + 101 * step);

            // Frame the measurement 40 link cycles ahead, and start the read so that its 16th edge falls at the offset
            @(posedge clk_link);
            first_cycle = u_tester.cycle + 40;
            u_tester.put_measurement(first_cycle, SITE_TEST, value);
            capture_ns = u_tester.edge_time[u_tester.cycle % 4096]
                         + (first_cycle + 3 - u_tester.cycle) * LINK_PERIOD_NS;
            #(capture_ns + offset_ns - 25.0 - 15.0 * SPI_PERIOD_NS - $realtime);
            lead = int'($floor((core_edge_after(capture_ns + LINK_PERIOD_NS) - core_edge_after(capture_ns + offset_ns))
                               / core_period_ns + 0.5));
            reg_read((high_word ? REG_PARAM_HI : REG_PARAM_LO) + 16'(SITE_TEST), data);

            // Judge the word against the one before and after the update
            pair = param_updated(word[0], word[1], value);
            old_word = word[high_word];
            new_word = pair[64 * high_word +: 64];
            word = '{pair[63:0], pair[127:64]};
            what = $sformatf("param/read_meets_update: %s, 16th edge %0.2f core cycles from the capture, edge 1 %0d cycles ahead of the entry's",
                             high_word ? "PARAM_HI" : "PARAM_LO", offset_ns / core_period_ns, lead);
            note($sformatf("%s: read the %s word", what, data === new_word ? "new" : data === old_word ? "old" : "wrong"));
            if (lead == 2) begin
                met++;
            end
            if (data !== old_word && data !== new_word) begin
                error($sformatf("%s: read %h, expected %h before the update or %h after it", what, data, old_word,
                                new_word));
            end else if (lead <= 2 && data !== new_word) begin
                error($sformatf("%s: read %h, expected the updated word %h, because the update goes first", what,
                                data, new_word));
            end
        end
        if (met == 0) begin
            error("param/read_meets_update: no step brought the read and the entry together, so the case was not tested");
        end
    endtask

    // Pick on a measurement framed with the burst's last result, at four clk_link phases
    task automatic meas_with_last_result();
        localparam int BURST_W = 8'hB0;
        localparam int BURST_T = 8'hB1;
        localparam int BURST_E = 8'hB2;
        localparam logic [7:0] SITE_TEST = {2'd1, 6'd7};
        logic [95:0] slot;
        program_desc(BURST_W, make_desc(0, BURST_E, 0, 1, 0));
        program_desc(BURST_T, make_desc(0, BURST_T, 0, 0, 1));
        program_desc(BURST_E, make_desc(0, BURST_E, 0, 0, 1));
        slot = make_slot(BURST_W, ACTION_JUMP, BURST_T);
        slot[69:68] = 2'd1;
        slot[47:32] = 16'h1000;
        slot[75:72] = 4'b0010;
        program_slot(0, slot);
        for (int variant = 0; variant < 8; variant++) begin
            if (variant < 4) begin
                note($sformatf("param/meas_with_last_result: last beat with the last result, phase step %0d", variant));
            end else begin
                note($sformatf("param/meas_with_last_result: last beat a cycle after the last result, phase step %0d",
                               variant % 4));
            end
            u_tester.send_measurement(SITE_TEST, 16'h0000);
            link_cycles(20);
            clear_expectations();
            expect_burst(BURST_W);
            expect_burst(variant < 4 ? BURST_T : BURST_E);
            u_tester.meas_entries.push_back({32'd1, SITE_TEST, 16'h2000});
            u_tester.meas_shift = variant < 4 ? 0 : 1;
            u_tester.phase_steps = 4;
            u_tester.phase_index = variant % 4;
            run_device_test(BURST_W, 0, 4'hF, 100000.0, "param/meas_with_last_result");
        end
        u_tester.meas_shift = 0;
        u_tester.phase_steps = 0;
        meas_during_clear();
    endtask

    // Hold the last result's measurement in its FIFO with CTRL.clear, so the pick must wait for the count it carries
    task automatic meas_during_clear();
        localparam int BURST_W = 8'hB0;
        localparam int BURST_T = 8'hB1;
        localparam logic [7:0] SITE_TEST = {2'd1, 6'd7};
        localparam int LATENCY = 250;
        real clear_edge;
        real capture_time;
        bit ended;
        note("param/meas_during_clear: last result's measurement arrives while CTRL.clear runs");
        u_tester.send_measurement(SITE_TEST, 16'h0000);
        link_cycles(20);
        clear_expectations();
        expect_burst(BURST_W);
        expect_burst(BURST_T);

        // The pick waits for the clear to end, so it is not held to the re-targeting bound
        u_tester.pick_point.delete();
        u_tester.meas_entries.push_back({32'd1, SITE_TEST, 16'h2000});
        u_tester.result_latency = LATENCY;
        start_test(BURST_W, 0);
        reg_write(REG_CTRL, ctrl_shadow | CTRL_CLEAR);
        clear_edge = $realtime - u_spi.gap_ns - u_spi.close_ns;
        wait_test_end(rises_at_start, 100000.0, "param/meas_during_clear", ended);
        u_tester.result_latency = 6;
        check_stream_complete("param/meas_during_clear");

        // Check that the last result arrived inside the clear, which runs about 2.2 us from the write
        capture_time = u_tester.edge_time[(u_tester.vector_cycle[1] + LATENCY) % 4096];
        note($sformatf("param/meas_during_clear: last result captured %0.1f ns after the clear's last SPI edge",
                       capture_time - clear_edge));
        if (capture_time - clear_edge < 200.0 || capture_time - clear_edge > 1800.0) begin
            error("param/meas_during_clear: the last result did not arrive while the clear ran, so the wait was not tested");
        end
        wait_status_clear(ST_CLEAR_BUSY, 100000.0, "param/meas_during_clear");
    endtask

    // spi

    task automatic test_spi();
        localparam int BURST_A = 8'h30;
        localparam int BURST_T1 = 8'h31;
        localparam int BURST_T2 = 8'h32;
        localparam int BURST_E = 8'h33;
        localparam int BURST_T3 = 8'h34;
        localparam int BURST_F = 8'h35;
        localparam int BURST_G = 8'h36;
        logic [63:0] data;
        logic [63:0] status;
        logic [95:0] slot;
        int requests;
        real deadline;
        watchdog_ns = 3.0e6;

        // Read the ID
        reg_read(REG_ID, data);
        note($sformatf("spi: ID %h", data));
        if (data[63:16] != 48'h4154_5300_0001 || data[15:0] < 8 || data[15:0] > 24) begin
            error($sformatf("spi: ID reads %h, expected 0x4154_5300_0001 with RULE_SLOTS 8 to 24", data));
        end

        // Check unlisted addresses and bits
        reg_write(16'h0009, '1);
        expect_reg(16'h0009, 64'h0, '1, "spi: unlisted register");
        expect_reg(16'h5000, 64'h0, '1, "spi: unlisted block");
        reg_write(REG_CTRL, 64'hFFFF_FFFF_FFFF_ABE2);
        expect_reg(REG_CTRL, 64'h0000_0000_0000_AB02, '1, "spi: CTRL fields");
        reg_write(REG_CTRL, 64'h0);
        expect_reg(REG_CTRL, 64'h0, '1, "spi: CTRL cleared");
        reg_write(REG_COUNTERS, 64'h0);
        expect_reg(REG_COUNTERS, 64'h0, '1, "spi: COUNTERS after a write");
        reg_write(REG_RETARGET, 64'h0);
        expect_reg(REG_RETARGET, 64'h0, 64'hFF00, "spi: RETARGET.max after a write");

        // Write an odd count of frames back to back, then read them back to back
        note("spi/cs_after_last_edge: back-to-back frames, odd and even counts");
        u_spi.gap_ns = 25.0;
        reg_write(REG_DESC + 16'h40, 64'h8000_0000_0000_0001);
        reg_write(REG_DESC + 16'h41, 64'h7FFF_FFFF_FFFF_FFFE);
        reg_write(REG_DESC + 16'h42, 64'h0123_4567_89AB_CDEF);
        expect_reg(REG_DESC + 16'h40, 64'h8000_0000_0000_0001, '1, "spi: DESC reserved bit");
        expect_reg(REG_DESC + 16'h41, 64'h7FFF_FFFF_FFFF_FFFE, '1, "spi: DESC pattern");
        expect_reg(REG_DESC + 16'h42, 64'h0123_4567_89AB_CDEF, '1, "spi: DESC pattern");

        // Write an even count across the other memories
        reg_write(REG_HIST + 16'h10, 64'hFEDC_BA98_7654_3210);
        reg_write(REG_HIST + 16'h11, 64'h0000_FFFF_0000_FFFF);
        reg_write(REG_PARAM_LO + 16'h20, 64'hA5A5_5A5A_0F0F_F0F0);
        reg_write(REG_PARAM_HI + 16'hFF, 64'h1111_2222_3333_4444);
        expect_reg(REG_HIST + 16'h10, 64'hFEDC_BA98_7654_3210, '1, "spi: HIST");
        expect_reg(REG_HIST + 16'h11, 64'h0000_FFFF_0000_FFFF, '1, "spi: HIST");
        expect_reg(REG_PARAM_LO + 16'h20, 64'hA5A5_5A5A_0F0F_F0F0, '1, "spi: PARAM_LO");
        expect_reg(REG_PARAM_HI + 16'hFF, 64'h1111_2222_3333_4444, '1, "spi: PARAM_HI");
        u_spi.gap_ns = 50.0;

        // Raise spi_cs_n 1 ns after the last edge of a write, then read it back at once
        u_spi.close_ns = 1.0;
        u_spi.gap_ns = 25.0;
        reg_write(REG_DESC + 16'h43, 64'h5555_AAAA_3C3C_C3C3);
        reg_write(REG_DESC + 16'h44, 64'hAAAA_5555_C3C3_3C3C);
        expect_reg(REG_DESC + 16'h43, 64'h5555_AAAA_3C3C_C3C3, '1, "spi/cs_after_last_edge: select raised 1 ns after the edge");
        expect_reg(REG_DESC + 16'h44, 64'hAAAA_5555_C3C3_3C3C, '1, "spi/cs_after_last_edge: select raised 1 ns after the edge");
        u_spi.close_ns = 25.0;
        u_spi.gap_ns = 50.0;

        // Cut a write frame one edge short: it must do nothing
        u_spi.write_cut(REG_DESC + 16'h40, 64'hDEAD_BEEF_DEAD_BEEF, 79);
        u_spi.release_select();
        expect_reg(REG_DESC + 16'h40, 64'h8000_0000_0000_0001, '1, "spi: frame cut short");

        // Commit a slot while idle: it applies at once
        note("spi/busy_rejected: slot staging and commit");
        program_desc(BURST_A, make_desc(0, BURST_E, 0, 1, 0));
        program_desc(BURST_T1, make_desc(0, BURST_A, 0, 0, 0));
        program_desc(BURST_T2, make_desc(0, BURST_E, 0, 0, 1));
        program_desc(BURST_E, make_desc(0, BURST_E, 0, 0, 1));
        program_desc(BURST_T3, make_desc(0, BURST_E, 0, 0, 1));
        program_slot(0, make_slot(BURST_A, ACTION_JUMP, BURST_T1));
        expect_status_bit(ST_SLOT_BUSY, 0, "spi: slot_busy after an idle commit");

        // Stage the new slot over two frames, and commit it while results are awaited
        slot = make_slot(BURST_A, ACTION_JUMP, BURST_T2);
        reg_write(REG_SLOT_LO, slot[63:0]);
        reg_write(REG_SLOT_HI, {32'h0, slot[95:64]});
        clear_expectations();
        expect_burst(BURST_A);
        expect_burst(BURST_T1);
        expect_burst(BURST_A);
        expect_burst(BURST_T2);
        u_tester.result_latency = 1500;
        start_test(BURST_A, 0);
        wait_vectors(1, 50000.0, "spi: slot test");
        reg_write(REG_SLOT_COMMIT, 64'h0);
        read_status(status);
        if (!status[ST_SLOT_BUSY]) begin
            error("spi: slot_busy is 0 after a commit while the burst awaits its results");
        end

        // Check that a staging write during a pending commit is refused
        slot = make_slot(BURST_A, ACTION_JUMP, BURST_T3);
        reg_write(REG_SLOT_HI, {32'h0, slot[95:64]});
        read_status(status);
        if (!status[ST_SLOT_REJECTED] || !status[ST_SLOT_BUSY]) begin
            error($sformatf("spi: STATUS %h after a refused slot write, expected slot_busy and slot_rejected", status));
        end
        reg_write(REG_STATUS, 64'h1 << ST_SLOT_REJECTED);
        expect_status_bit(ST_SLOT_REJECTED, 0, "spi: slot_rejected after a write of 1");
        finish_spi_test(BURST_A, "spi: slot committed across a burst end");
        u_tester.result_latency = 6;
        expect_status_bit(ST_SLOT_BUSY, 0, "spi: slot_busy after the burst start");

        // Commit the staging register again: the refused write must not have reached it
        reg_write(REG_SLOT_COMMIT, 64'h0);
        clear_expectations();
        expect_burst(BURST_A);
        expect_burst(BURST_T2);
        run_device_test(BURST_A, 0, 4'hF, 100000.0, "spi: slot after a refused write");

        desc_write_at_prefetch();

        // Rewrite a cached burst: its blocks are freed and it is filled again
        note("spi/desc_rewrite: descriptor rewrite of a cached burst");
        requests = u_tester.fill_requests[BURST_T2];
        program_desc(BURST_T2, make_desc(1, BURST_E, 0, 0, 1));
        wait_status_clear(ST_DESC_BUSY, 50000.0, "spi: cached rewrite");
        clear_expectations();
        expect_burst(BURST_T2);
        run_device_test(BURST_T2, 0, 4'hF, 100000.0, "spi: rewritten cached burst");
        if (u_tester.fill_requests[BURST_T2] != requests + 1) begin
            error($sformatf("spi: rewritten burst %0d was requested %0d times, expected once more", BURST_T2,
                            u_tester.fill_requests[BURST_T2] - requests));
        end

        // Rewrite a burst that is filling: the write is held, a second one is refused
        note("spi/desc_rewrite: descriptor rewrite of a filling burst");
        program_desc(BURST_F, make_desc(0, BURST_E, 0, 0, 1));
        program_desc(BURST_G, make_desc(0, BURST_E, 0, 0, 1));
        clear_expectations();
        expect_burst(BURST_F);
        u_tester.fill_hold = 1;
        start_test(BURST_F, 0);
        deadline = $realtime + 50000.0;
        while (u_tester.fill_requests[BURST_F] == 0 && $realtime < deadline) begin
            @(posedge clk_link);
        end
        if (u_tester.fill_requests[BURST_F] == 0) begin
            error("spi: no fill request for the burst under test");
        end
        program_desc(BURST_F, make_desc(0, BURST_E, 1, 0, 1));
        read_status(status);
        if (!status[ST_DESC_BUSY]) begin
            error("spi: desc_busy is 0 after a write to a filling burst");
        end
        reg_write(REG_DESC + 16'(BURST_G), make_desc(0, BURST_E, 7, 0, 1));
        u_tester.desc[BURST_G] = make_desc(0, BURST_E, 0, 0, 1);
        read_status(status);
        if (!status[ST_DESC_REJECTED]) begin
            error("spi: desc_rejected is 0 after a second descriptor write while one is pending");
        end
        u_tester.fill_hold = 0;
        finish_spi_test(BURST_F, "spi: filling burst with a held rewrite");
        wait_status_clear(ST_DESC_BUSY, 50000.0, "spi: held descriptor write");
        reg_write(REG_STATUS, 64'h1 << ST_DESC_REJECTED);
        expect_status_bit(ST_DESC_REJECTED, 0, "spi: desc_rejected after a write of 1");
        expect_reg(REG_DESC + 16'(BURST_F), make_desc(0, BURST_E, 1, 0, 1), '1, "spi: held descriptor applied");
        expect_reg(REG_DESC + 16'(BURST_G), make_desc(0, BURST_E, 0, 0, 1), '1, "spi: refused descriptor write");
        clear_expectations();
        expect_burst(BURST_F);
        run_device_test(BURST_F, 0, 4'hF, 100000.0, "spi: burst after its held rewrite");

        absent_slot_commit();
        desc_write_during_wait();
        reads_under_load();
    endtask

    // Read a register with the 24th edge half a core period after the core edge by which the read must have
    // written its word, counted from edge 1, the first clk_core rise after the 16th edge. The shortened
    // turnaround lets the port show the deadline, because a word written later is not loaded and the host gets
    // the previous frame's word.
    task automatic read_by_edge(input logic [15:0] address, input int last_edge, output logic [63:0] data);
        real sixteenth;
        real edge_one;
        wait (!u_spi.busy);
        sixteenth = $realtime + 25.0 + 15.0 * SPI_PERIOD_NS;
        edge_one = core_edge_after(sixteenth);

        // Keep the 16th edge clear of a clk_core rise, where the edge count would depend on event order
        if (edge_one - sixteenth < 0.2 || edge_one - sixteenth > core_period_ns - 0.2) begin
            #0.5;
            sixteenth = $realtime + 25.0 + 15.0 * SPI_PERIOD_NS;
            edge_one = core_edge_after(sixteenth);
        end
        u_spi.read_turnaround(address, edge_one + (last_edge - 0.5) * core_period_ns - sixteenth, data);
    endtask

    bit load_measuring = 0;

    // Read descriptor, history and parametric words by their deadlines, first while idle and then while two
    // 1-line bursts stream and start in turn and every rule slot prefetches a 3-block target of one of them. The
    // targets need more blocks than the cache holds, so the fill controller keeps evicting and refilling them,
    // while back-to-back measurements keep the summarizer busy. Descriptor reads with the 24th edge after edge
    // 8, 11 or 14 show how many reads had to wait that long.
    task automatic reads_under_load();
        localparam int BURST_LOOP = 8'h70;
        localparam int BURST_TARGET = 8'h80;
        localparam int BURST_READ0 = 8'h7C;
        localparam int BURST_READ1 = 8'h7D;
        localparam int ROUNDS = 9;
        localparam logic [7:0] MEASURED = {2'd1, 6'd40};
        localparam logic [7:0] READ0 = {2'd1, 6'd41};
        localparam logic [7:0] READ1 = {2'd2, 6'd42};
        logic [63:0] desc_word[2];
        logic [63:0] hist_word[2];
        logic [63:0] param_word[2];
        logic [63:0] previous;
        logic [63:0] expected;
        logic [63:0] data;
        logic [63:0] status;
        logic [95:0] slot;
        logic [15:0] address[6];
        logic [63:0] words[6];
        int deadline[6];
        int slots;
        int waited[3];
        int early[3];
        int index;
        int meter;
        string what;
        note("spi/reads_under_load: descriptor, history and parametric reads by their deadlines");
        desc_word[0] = make_desc(5, 8'h11, 3, 1, 0) | (64'h5A5A << 40);
        desc_word[1] = make_desc(9, 8'h22, 7, 0, 1) | (64'hC3C3 << 40);
        hist_word = '{64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210};
        param_word = '{64'h1111_2222_3333_4444, 64'h5555_6666_7777_8888};
        program_desc(BURST_READ0, desc_word[0]);
        program_desc(BURST_READ1, desc_word[1]);
        reg_write(REG_HIST + 16'(BURST_READ0), hist_word[0]);
        reg_write(REG_HIST + 16'(BURST_READ1), hist_word[1]);
        reg_write(REG_PARAM_LO + 16'(READ0), param_word[0]);
        reg_write(REG_PARAM_LO + 16'(READ1), param_word[1]);

        // Read each word by the earliest edge of its range while nothing else uses the SRAMs
        address = '{REG_DESC + 16'(BURST_READ0), REG_HIST + 16'(BURST_READ0), REG_PARAM_LO + 16'(READ0),
                    REG_DESC + 16'(BURST_READ1), REG_HIST + 16'(BURST_READ1), REG_PARAM_LO + 16'(READ1)};
        words = '{desc_word[0], hist_word[0], param_word[0], desc_word[1], hist_word[1], param_word[1]};
        deadline = '{8, 7, 8, 8, 7, 8};
        foreach (address[read]) begin
            read_by_edge(address[read], deadline[read], data);
            if (data !== words[read]) begin
                error($sformatf("spi/reads_under_load: idle read of %h by edge %0d returned %h, expected %h",
                                address[read], deadline[read], data, words[read]));
            end
        end

        // Loop two bursts, and give every slot a target that needs three blocks
        program_desc(BURST_LOOP, make_desc(0, BURST_LOOP + 1, 0, 0, 0));
        program_desc(BURST_LOOP + 1, make_desc(0, BURST_LOOP, 0, 0, 0));
        reg_read(REG_ID, data);
        slots = int'(data[15:0]);
        slot = make_slot(0, ACTION_JUMP, 0);
        reg_write(REG_SLOT_LO, slot[63:0]);
        for (int target = 0; target < slots; target++) begin
            program_desc(BURST_TARGET + target, make_desc(129, BURST_TARGET + target, 0, 0, 1));
            slot = make_slot(BURST_LOOP + target % 2, ACTION_JUMP, BURST_TARGET + target);
            reg_write(REG_SLOT_HI, {32'h0, slot[95:64]});
            reg_write(REG_SLOT_COMMIT, 64'(target));
        end

        // Start the loop, and keep the summarizer busy with back-to-back measurements of another word
        clear_expectations();
        for (int round = 0; round < 12000; round++) begin
            expect_burst(BURST_LOOP + round % 2);
        end
        start_test(BURST_LOOP, 0);
        wait_vectors(64, 50000.0, "spi/reads_under_load");
        load_measuring = 1;
        fork
            while (load_measuring) begin
                u_tester.send_measurement(MEASURED, 16'(u_tester.cycle));
                link_cycles(3);
            end
        join_none

        // Read each SRAM by its deadline, and one descriptor by an earlier edge
        waited = '{0, 0, 0};
        early = '{0, 0, 0};
        previous = '0;
        for (int round = 0; round < ROUNDS; round++) begin
            index = round % 2;
            meter = round % 3;
            for (int read = 0; read < 6; read++) begin
                case (read)
                    0, 1, 2, 3: begin
                        address[read] = REG_DESC + 16'(read % 2 ? BURST_READ1 - index : BURST_READ0 + index);
                        expected = desc_word[read % 2 ? 1 - index : index];
                    end
                    4: begin
                        address[read] = REG_HIST + 16'(index ? BURST_READ1 : BURST_READ0);
                        expected = hist_word[index];
                    end
                    default: begin
                        address[read] = REG_PARAM_LO + 16'(index ? READ1 : READ0);
                        expected = param_word[index];
                    end
                endcase
                what = $sformatf("spi/reads_under_load: round %0d, read of %h", round, address[read]);
                if (read == 2) begin
                    read_by_edge(address[read], 8 + 3 * meter, data);
                    early[meter]++;
                    if (data === previous && data !== expected) begin
                        waited[meter]++;
                    end else if (data !== expected) begin
                        error($sformatf("%s: read %h by edge %0d, expected %h or the previous word %h", what, data,
                                        8 + 3 * meter, expected, previous));
                    end
                end else begin
                    deadline[read] = read < 4 ? 17 : read == 4 ? 10 : 19;
                    read_by_edge(address[read], deadline[read], data);
                    if (data !== expected) begin
                        error($sformatf("%s: read %h by edge %0d, expected %h", what, data, deadline[read], expected));
                    end
                end
                previous = expected;
            end
        end
        read_status(status);
        if (!status[ST_RUNNING]) begin
            error("spi/reads_under_load: the loop stopped before the last read, so the reads were not under load");
        end
        for (int edge_index = 0; edge_index < 3; edge_index++) begin
            note($sformatf("spi/reads_under_load: %0d of %0d descriptor reads by edge %0d had waited past it",
                           waited[edge_index], early[edge_index], 8 + 3 * edge_index));
        end
        note($sformatf("spi/reads_under_load: %0d fill requests so far in this run", u_tester.request_log.size()));

        // Stop the measurements and the loop, and disable the slots
        load_measuring = 0;
        reg_write(REG_CTRL, ctrl_shadow | CTRL_ABORT);
        wait_stream_quiet(40);
        clear_expectations();
        reg_write(REG_STATUS, (64'h1 << ST_ABORT) | (64'h1 << ST_DESC_REJECTED));
        reg_write(REG_SLOT_LO, 64'h0);
        reg_write(REG_SLOT_HI, 64'h0);
        for (int target = 0; target < slots; target++) begin
            reg_write(REG_SLOT_COMMIT, 64'(target));
        end
    endtask

    // Change S between one and two blocks in the cycles around its prefetch at C's start
    task automatic desc_write_at_prefetch();
        localparam int BURST_C = 8'h3A;
        localparam int BURST_S = 8'h3B;
        logic [63:0] word;
        bit ended;
        program_desc(BURST_C, make_desc(0, BURST_S, 0, 0, 1));
        program_desc(BURST_S, make_desc(63, BURST_S, 0, 0, 1));
        clear_expectations();
        expect_burst(BURST_C);
        run_device_test(BURST_C, 0, 4'hF, 100000.0, "spi/desc_write_at_prefetch: first fill");
        for (int step = 0; step < 14; step++) begin
            note($sformatf("spi/desc_write_at_prefetch: hnd_start %0d core cycles after the write's last edge",
                           step - 8));
            word = make_desc(step % 2 == 0 ? 64 : 63, BURST_S, 0, 0, 1);
            reg_write(REG_CTRL, CTRL_FILL_ARM | (64'(BURST_C) << 8));
            clear_expectations();
            expect_burst(BURST_C);
            rises_at_start = u_tester.done_rises;
            u_tester.begin_test();
            u_tester.checking = 1;
            fork
                reg_write(REG_DESC + 16'(BURST_S), word);
                begin
                    #(25.0 + 79.0 * SPI_PERIOD_NS + (step - 8) * core_period_ns - 7.3);
                    pulse_hnd_start();
                end
            join
            wait_test_end(rises_at_start, 100000.0, "spi/desc_write_at_prefetch", ended);
            check_stream_complete("spi/desc_write_at_prefetch: C");
            wait_status_clear(ST_DESC_BUSY, 50000.0, "spi/desc_write_at_prefetch");

            // Stream S whole: a chain one block short would show here
            clear_expectations();
            expect_burst(BURST_S);
            run_device_test(BURST_S, 0, 4'hF, 100000.0, "spi/desc_write_at_prefetch: S");
        end
    endtask

    // Commit the staging register to slots at and above RULE_SLOTS, while idle and while a test streams. Every
    // such commit is ignored, so it leaves slot_busy at 0 and the next SLOT_LO write is taken.
    task automatic absent_slot_commit();
        localparam int BURST_LONG = 8'h37;
        logic [63:0] data;
        logic [63:0] status;
        int slots;
        int absent[2];
        string what;
        reg_read(REG_ID, data);
        slots = int'(data[15:0]);
        absent = '{slots, 31};
        program_desc(BURST_LONG, make_desc(15, BURST_LONG, 35, 0, 1));
        reg_write(REG_STATUS, 64'h1 << ST_SLOT_REJECTED);
        for (int streaming = 0; streaming < 2; streaming++) begin
            foreach (absent[index]) begin
                what = $sformatf("spi/absent_slot_commit: SLOT_COMMIT %0d with RULE_SLOTS %0d", absent[index],
                                 slots);
                what = {what, streaming ? ", while a test streams" : ", while idle"};
                note(what);
                if (streaming) begin
                    clear_expectations();
                    expect_burst(BURST_LONG);
                    start_test(BURST_LONG, 0);
                    wait_vectors(1, 50000.0, what);
                end

                // Commit to the absent slot, then stage a new low word
                reg_write(REG_SLOT_COMMIT, 64'(absent[index]));
                read_status(status);
                if (status[ST_SLOT_BUSY]) begin
                    error($sformatf("%s: slot_busy is 1 after the commit (STATUS %h)", what, status));
                end
                reg_write(REG_SLOT_LO, 64'h0);
                read_status(status);
                if (status[ST_SLOT_REJECTED] || status[ST_SLOT_BUSY]) begin
                    error($sformatf("%s: STATUS %h after the SLOT_LO write, expected slot_busy and slot_rejected 0",
                                    what, status));
                end
                if (streaming && !status[ST_RUNNING]) begin
                    error($sformatf("%s: the test ended before the last STATUS read, so the case was not tested",
                                    what));
                end
                reg_write(REG_STATUS, 64'h1 << ST_SLOT_REJECTED);
                if (streaming) begin
                    finish_spi_test(BURST_LONG, what);
                end
            end
        end
    endtask

    // Write two unrelated descriptors while the engine waits, then the waiting burst's own descriptor. The
    // unrelated writes must apply at once, and only the own write is held.
    task automatic writes_during_wait(input int own, input int round, input string what);
        localparam int BURST_FREE0 = 40;
        localparam int BURST_FREE1 = 41;
        logic [63:0] status;
        logic [63:0] word;
        word = make_desc(0, BURST_FREE0, round, 0, 1);
        program_desc(BURST_FREE0, word);
        read_status(status);
        if (!status[ST_RUNNING]) begin
            error($sformatf("%s: the test is not running at the first STATUS read, so the case was not tested", what));
        end
        if (status[ST_DESC_BUSY]) begin
            error($sformatf("%s: desc_busy is 1 after a write of unrelated burst %0d (STATUS %h)", what, BURST_FREE0,
                            status));
        end
        expect_reg(REG_DESC + 16'(BURST_FREE0), word, '1, {what, ": unrelated descriptor read back"});
        word = make_desc(0, BURST_FREE1, round, 0, 1);
        program_desc(BURST_FREE1, word);
        read_status(status);
        if (status[ST_DESC_REJECTED] || status[ST_DESC_BUSY]) begin
            error($sformatf("%s: STATUS %h after a second unrelated write, expected desc_busy and desc_rejected 0",
                            what, status));
        end
        expect_reg(REG_DESC + 16'(BURST_FREE1), word, '1, {what, ": second unrelated descriptor read back"});

        // Set the reserved bit of the waiting burst's own descriptor, which must stay pending
        program_desc(own, u_tester.desc[own] ^ (64'h1 << 63));
        read_status(status);
        if (!status[ST_DESC_BUSY]) begin
            error($sformatf("%s: desc_busy is 0 after a write of the waiting burst %0d (STATUS %h)", what, own,
                            status));
        end
        if (!status[ST_RUNNING]) begin
            error($sformatf("%s: the test ended before the own write, so the case was not tested", what));
        end
    endtask

    // Descriptor writes while a test waits for a missed first burst, for a missed pick, and on a full record queue
    task automatic desc_write_during_wait();
        localparam int BURST_START = 30;
        localparam int BURST_START_NEXT = 31;
        localparam int BURST_SOURCE = 32;
        localparam int BURST_SOURCE_NEXT = 33;
        localparam int BURST_PICKED = 34;
        localparam int BURST_CHAIN = 8'hE0;
        localparam int CHAIN = 10;
        localparam int BURST_FREE0 = 40;
        localparam int BURST_FREE1 = 41;
        logic [63:0] status;
        logic [63:0] word;
        real deadline;
        int count;
        string what;
        program_desc(BURST_START, make_desc(100, BURST_START_NEXT, 0, 1, 0));
        program_desc(BURST_START_NEXT, make_desc(0, BURST_START_NEXT, 0, 0, 1));
        program_desc(BURST_SOURCE, make_desc(0, BURST_SOURCE_NEXT, 0, 1, 0));
        program_desc(BURST_SOURCE_NEXT, make_desc(0, BURST_SOURCE_NEXT, 0, 0, 1));
        program_desc(BURST_PICKED, make_desc(3, BURST_PICKED, 0, 0, 1));
        for (int index = 0; index < CHAIN; index++) begin
            program_desc(BURST_CHAIN + index, make_desc(0, BURST_CHAIN + (index + 1) % CHAIN, 0, 0, index == CHAIN - 1));
        end

        // Hold the fill of the uncached first burst
        what = "spi/desc_write_during_wait: first burst missed, fill held";
        note(what);
        clear_expectations();
        expect_burst(BURST_START);
        expect_burst(BURST_START_NEXT);
        u_tester.fill_hold = 1;
        start_test(BURST_START, 0);
        deadline = $realtime + 50000.0;
        while (u_tester.fill_requests[BURST_START] == 0 && $realtime < deadline) begin
            @(posedge clk_link);
        end
        link_cycles(60);
        writes_during_wait(BURST_START, 1, what);
        u_tester.fill_hold = 0;
        finish_spi_test(BURST_START, what);
        wait_status_clear(ST_DESC_BUSY, 50000.0, what);
        expect_reg(REG_DESC + 16'(BURST_START), u_tester.desc[BURST_START], '1, {what, ": own write applied"});
        reg_write(REG_STATUS, 64'h1 << ST_DESC_REJECTED);

        // Cache the source, then free the picked burst so that the pick misses and waits for its held fill
        what = "spi/desc_write_during_wait: picked burst missed, fill held";
        note(what);
        program_slot(1, make_slot(BURST_SOURCE, ACTION_JUMP, BURST_PICKED));
        clear_expectations();
        expect_burst(BURST_SOURCE);
        expect_burst(BURST_PICKED);
        run_device_test(BURST_SOURCE, 0, 4'hF, 100000.0, {what, ", first fill"});
        program_desc(BURST_PICKED, u_tester.desc[BURST_PICKED]);
        wait_status_clear(ST_DESC_BUSY, 50000.0, what);
        clear_expectations();
        expect_burst(BURST_SOURCE);
        expect_burst(BURST_PICKED);
        u_tester.fill_hold = 1;
        start_test(BURST_SOURCE, 0);
        wait_vectors(2, 50000.0, what);
        link_cycles(u_tester.result_latency + 60);
        if (u_tester.vector_count != 2) begin
            error($sformatf("%s: %0d vectors before the fill was released, expected the source's 2", what,
                            u_tester.vector_count));
        end
        writes_during_wait(BURST_PICKED, 2, what);
        u_tester.fill_hold = 0;
        finish_spi_test(BURST_SOURCE, what);
        wait_status_clear(ST_DESC_BUSY, 50000.0, what);
        expect_reg(REG_DESC + 16'(BURST_PICKED), u_tester.desc[BURST_PICKED], '1, {what, ": own write applied"});
        program_slot(1, 96'h0);
        reg_write(REG_STATUS, 64'h1 << ST_DESC_REJECTED);

        // Cache the chain, then return results 400 link cycles late so that it stalls on the record queue after
        // four bursts. The test starts from hnd_start inside the first write's frame, so that the write's request
        // and the next one's both reach the core during the stall.
        what = "spi/desc_write_during_wait: chain of 1-line bursts stalled on the record queue";
        note(what);
        clear_expectations();
        for (int index = 0; index < CHAIN; index++) begin
            expect_burst(BURST_CHAIN + index);
        end
        run_device_test(BURST_CHAIN, 0, 4'hF, 100000.0, {what, ", first fill"});
        reg_write(REG_CTRL, CTRL_FILL_ARM | (64'(BURST_CHAIN) << 8));
        clear_expectations();
        for (int index = 0; index < CHAIN; index++) begin
            expect_burst(BURST_CHAIN + index);
        end
        u_tester.result_latency = 400;
        rises_at_start = u_tester.done_rises;
        u_tester.begin_test();
        u_tester.checking = 1;
        word = make_desc(0, BURST_FREE0, 3, 0, 1);
        fork
            program_desc(BURST_FREE0, word);
            begin
                #(25.0 + 79.0 * SPI_PERIOD_NS - 1500.0);
                pulse_hnd_start();
            end
        join
        program_desc(BURST_FREE1, make_desc(0, BURST_FREE1, 3, 0, 1));

        // Count the vectors at the read's 16th edge, where STATUS is sampled
        fork
            read_status(status);
            begin
                #(25.0 + 15.0 * SPI_PERIOD_NS);
                count = u_tester.vector_count;
            end
        join
        note($sformatf("%s: %0d vectors at the STATUS read's request", what, count));
        if (count != 8) begin
            error($sformatf("%s: %0d vectors by the STATUS read's request, expected 8 from the four bursts before the stall",
                            what, count));
        end
        if (status[ST_DESC_REJECTED] || status[ST_DESC_BUSY]) begin
            error($sformatf("%s: STATUS %h after two unrelated writes, expected desc_busy and desc_rejected 0", what,
                            status));
        end
        finish_spi_test(BURST_CHAIN, what);
        u_tester.result_latency = 6;
        expect_reg(REG_DESC + 16'(BURST_FREE0), word, '1, {what, ": first unrelated descriptor read back"});
        expect_reg(REG_DESC + 16'(BURST_FREE1), make_desc(0, BURST_FREE1, 3, 0, 1), '1,
                   {what, ": second unrelated descriptor read back"});
        reg_write(REG_STATUS, 64'h1 << ST_DESC_REJECTED);
    endtask

    // Wait for a test started earlier, and check its stream
    task automatic finish_spi_test(input int burst, input string what);
        bit ended;
        wait_test_end(rises_at_start, 200000.0, what, ended);
        if (ended && u_tester.pass_at_done !== 4'hF) begin
            error($sformatf("%s: hnd_pass %b, expected 1111", what, u_tester.pass_at_done));
        end
        check_stream_complete(what);
    endtask

    // resets

    localparam int RESET_LONG = 8'h50;
    localparam int RESET_SHORT = 8'h51;
    localparam int RESET_WORD = 8'h52;
    localparam int RESET_STALE = 8'h53;
    localparam int RESET_SOURCE = 8'h54;
    localparam int RESET_TARGET = 8'h55;

    localparam int KIND_CORE = 0;
    localparam int KIND_LINK = 1;
    localparam int KIND_ALL = 2;

    function automatic string kind_name(input int kind);
        case (kind)
            KIND_CORE: return "core";
            KIND_LINK: return "link";
            default: return "every";
        endcase
    endfunction

    task automatic mid_traffic_reset(input int kind, input int phase);
        string what;
        int at_assert;
        int at_release;
        longint assert_cycle;
        logic [63:0] data;
        what = $sformatf("resets: %s reset, phase %0d", kind_name(kind), phase);
        note(what);
        reg_write(REG_COUNTERS, 64'h0);
        clear_expectations();
        expect_burst(RESET_LONG);
        start_test(RESET_LONG, 0);
        wait_vectors(60 + 17 * phase, 100000.0, what);

        // Assert inside a link cycle, so the release at exactly the minimum length is too
        @(posedge clk_link);
        assert_cycle = u_tester.cycle;
        #(5.0 + 2.5 * phase);
        at_assert = u_tester.vector_count;
        // A tester answers every vector sent before a core or link reset
        // alone (interface, Fail results); a tester that resets the whole
        // chip forgets what it owed.
        if (kind == KIND_ALL) begin
            u_tester.results_on = 0;
            u_tester.clear_results();
        end

        // Put a fail beat on the first capture edge after the release
        u_tester.fail_ring[(assert_cycle + 8) % 4096] = {1'b1, 4'h5};
        if (kind == KIND_CORE) begin
            pulse_core_reset(CORE_RESET_MIN_NS);
        end else if (kind == KIND_LINK) begin
            pulse_link_reset(LINK_RESET_MIN_NS);
        end else begin
            fork
                pulse_core_reset(CORE_RESET_MIN_NS);
                pulse_link_reset(LINK_RESET_MIN_NS);
                pulse_spi_reset(SPI_RESET_MIN_NS);
            join
        end
        at_release = u_tester.vector_count;
        if (at_release - at_assert > 3) begin
            error($sformatf("%s: %0d vectors left the port after the reset was asserted", what, at_release - at_assert));
        end

        // Check that the stream stays stopped (every vector that left was checked as it came)
        link_cycles(120);
        if (u_tester.vector_count != at_release) begin
            error($sformatf("%s: the stream resumed after the reset (%0d more vectors)", what,
                            u_tester.vector_count - at_release));
        end
        clear_expectations();
        u_tester.flush_fill();
        read_status(data);
        if (data[ST_RUNNING] || !data[ST_ABORT]) begin
            error($sformatf("%s: STATUS %h, expected running 0 and abort 1", what, data));
        end
        expect_reg(REG_CTRL, 64'h0, CTRL_FILL_ARM, {what, ": fill_arm"});
        reg_read(REG_COUNTERS, data);
        if (data[15:0] > 16'd1) begin
            error($sformatf("%s: COUNTERS.dropped is %0d after one beat at the reset's end", what, data[15:0]));
        end
        reg_write(REG_STATUS, 64'h1 << ST_ABORT);
        u_tester.results_on = 1;

        // Recover with a short test
        clear_expectations();
        expect_burst(RESET_SHORT);
        run_device_test(RESET_SHORT, 0, 4'hF, 100000.0, {what, ", recovery"});
    endtask

    // Reset one domain halfway through a fill return while the tester goes on sending it, then fill again
    task automatic reset_in_return(input int kind);
        localparam int BURST_F = 8'h56;
        string what;
        logic [63:0] data;
        real deadline;
        bit ended;
        what = $sformatf("resets/reset_in_return: %s reset", kind_name(kind));
        note(what);
        program_desc(BURST_F, make_desc(255, BURST_F, kind, 0, 1));
        reg_write(REG_COUNTERS, 64'h0);
        clear_expectations();
        start_test(BURST_F, 0);
        deadline = $realtime + 100000.0;
        while (!(u_tester.request_log.size() > 0 && u_tester.request_log[$] == BURST_F
                 && u_tester.beat_queue.size() > 0 && u_tester.beat_queue.size() <= 512) && $realtime < deadline) begin
            @(posedge clk_link);
        end
        if (u_tester.beat_queue.size() == 0) begin
            error({what, ": the return was not under way at the reset"});
        end

        // Leave the rest of the return in the tester, so its beats meet the first cycles after the release
        if (kind == KIND_CORE) begin
            pulse_core_reset(CORE_RESET_MIN_NS);
        end else begin
            pulse_link_reset(LINK_RESET_MIN_NS);
        end
        u_tester.request_queue.delete();
        while (u_tester.beat_queue.size() > 0 && $realtime < deadline) begin
            @(posedge clk_link);
        end
        link_cycles(20);
        expect_reg(REG_COUNTERS, 64'h0, '1, {what, ": COUNTERS after the cut return"});
        read_status(data);
        if (data[ST_RUNNING] || !data[ST_ABORT]) begin
            error($sformatf("%s: STATUS %h, expected running 0 and abort 1", what, data));
        end
        reg_write(REG_STATUS, 64'h1 << ST_ABORT);

        // Fill the burst again from a clean request, and check every line and the counters
        clear_expectations();
        expect_burst(BURST_F);
        run_device_test(BURST_F, 0, 4'hF, 200000.0, {what, ", refill"});
        expect_reg(REG_COUNTERS, 64'h0, '1, {what, ": COUNTERS after the refill"});
    endtask

    task automatic test_resets();
        logic [63:0] data;
        logic [63:0] previous;
        logic [63:0] value;
        int requests;
        int vectors;
        real deadline;
        watchdog_ns = 4.0e6;

        // Check the state that the minimum-length resets left from a random start
        note("resets: state after the minimum-length resets");
        reg_read(REG_ID, data);
        if (data[63:16] != 48'h4154_5300_0001) begin
            error($sformatf("resets: ID reads %h after reset", data));
        end
        read_status(data);
        if (data[ST_RUNNING] || !data[ST_ABORT]) begin
            error($sformatf("resets: STATUS %h after reset, expected running 0 and abort 1", data));
        end
        expect_reg(REG_CTRL, 64'h0, '1, "resets: CTRL after reset");
        expect_reg(REG_COUNTERS, 64'h0, '1, "resets: COUNTERS after reset");
        reg_write(REG_STATUS, 64'h1 << ST_ABORT);

        program_desc(RESET_LONG, make_desc(7, RESET_SHORT, 31, 0, 1));
        program_desc(RESET_SHORT, make_desc(0, RESET_SHORT, 0, 0, 1));
        program_desc(RESET_WORD, 64'h0);

        // Reset each domain alone in mid-traffic, at four phases of the core clock
        for (int phase = 0; phase < 4; phase++) begin
            mid_traffic_reset(KIND_CORE, phase);
        end
        for (int phase = 0; phase < 4; phase++) begin
            mid_traffic_reset(KIND_LINK, phase);
        end
        mid_traffic_reset(KIND_ALL, 0);
        reset_in_return(KIND_CORE);
        reset_in_return(KIND_LINK);

        // Reset SPI alone with spi_sclk stopped inside a frame, while a test runs
        note("resets/spi_stopped_clock: SPI reset alone with spi_sclk stopped inside a frame");
        reg_write(REG_DESC + 16'(RESET_WORD), 64'h1111_0000_0000_0001);
        clear_expectations();
        expect_burst(RESET_LONG);
        start_test(RESET_LONG, 0);
        wait_vectors(40, 100000.0, "resets: SPI reset");
        u_spi.write_cut(REG_DESC + 16'(RESET_WORD), 64'h2222_0000_0000_0002, 40);
        #100.0;
        rst_spi_n = 1'b0;
        #10.0;
        u_spi.drop_select();
        #(SPI_RESET_MIN_NS - 10.0);
        rst_spi_n = 1'b1;
        #5.0;
        reg_write(REG_DESC + 16'(RESET_WORD), 64'h3333_0000_0000_0003);
        expect_reg(REG_DESC + 16'(RESET_WORD), 64'h3333_0000_0000_0003, '1, "resets: frame right after the SPI reset");
        finish_spi_test(RESET_LONG, "resets: test across an SPI reset");
        expect_status_bit(ST_ABORT, 0, "resets: an SPI reset alone does not abort");

        // Reset the core in each cycle of an SPI write's crossing
        note("resets: core reset across the SPI write handshake");
        previous = 64'h3333_0000_0000_0003;
        for (int offset = -1; offset < 10; offset++) begin
            value = 64'hC0DE_0000_0000_0000 | 64'(offset + 1);
            if (offset[0]) begin
                reg_write(REG_ID, 64'h0);
            end
            fork
                reg_write(REG_DESC + 16'(RESET_WORD), value);
                begin
                    if (offset < 0) begin
                        #(25.0 + 79.0 * SPI_PERIOD_NS - CORE_RESET_MIN_NS + 0.3);
                    end else begin
                        #(25.0 + 79.0 * SPI_PERIOD_NS + offset * core_period_ns + 0.3);
                    end
                    pulse_core_reset(CORE_RESET_MIN_NS);
                end
            join
            link_cycles(4);
            reg_read(REG_DESC + 16'(RESET_WORD), data);
            if (data !== value && data !== previous) begin
                error($sformatf("resets: core reset at offset %0d of a write: DESC reads %h, expected %h or %h",
                                offset, data, value, previous));
            end else if (data === value) begin
                note($sformatf("resets: core reset %0d core cycles after a write's last edge: write taken", offset));
            end else begin
                note($sformatf("resets: core reset %0d core cycles after a write's last edge: write lost", offset));
            end
            previous = data;
        end
        u_tester.flush_fill();

        // Return a held request after a core reset, while fill_arm is 0: it must be dropped
        note("resets/old_return_after_reset: stale return after a core reset");
        program_desc(RESET_STALE, make_desc(1, RESET_STALE, 0, 0, 1));
        u_tester.fill_hold = 1;
        clear_expectations();
        start_test(RESET_STALE, 0);
        deadline = $realtime + 50000.0;
        while (u_tester.request_queue.size() == 0 && $realtime < deadline) begin
            @(posedge clk_link);
        end
        if (u_tester.request_queue.size() == 0) begin
            error("resets: no request to hold for the stale return");
        end
        pulse_core_reset(CORE_RESET_MIN_NS);
        u_tester.fill_fault = FAULT_STALE;
        u_tester.fill_hold = 0;
        link_cycles(60);
        reg_write(REG_STATUS, 64'h1 << ST_ABORT);
        clear_expectations();
        expect_burst(RESET_STALE);
        run_device_test(RESET_STALE, 0, 4'hF, 100000.0, "resets/old_return_after_reset: new request after the stale return");
        if (u_tester.fill_requests[RESET_STALE] != 2) begin
            error($sformatf("resets: burst %0d requested %0d times around the stale return, expected 2", RESET_STALE,
                            u_tester.fill_requests[RESET_STALE]));
        end

        // Check that a core reset disables the rule slots, so a slot naming the burst draws no prefetch
        note("resets: rule slots after a core reset");
        program_desc(RESET_SOURCE, make_desc(0, RESET_SOURCE, 0, 0, 1));
        program_desc(RESET_TARGET, make_desc(0, RESET_TARGET, 0, 0, 1));
        program_slot(1, make_slot(RESET_SOURCE, ACTION_JUMP, RESET_TARGET));
        pulse_core_reset(CORE_RESET_MIN_NS);
        u_tester.flush_fill();
        reg_write(REG_STATUS, 64'h1 << ST_ABORT);
        requests = u_tester.fill_requests[RESET_TARGET];
        clear_expectations();
        expect_burst(RESET_SOURCE);
        run_device_test(RESET_SOURCE, 0, 4'hF, 100000.0, "resets: burst named by a slot before the reset");
        link_cycles(50);
        if (u_tester.fill_requests[RESET_TARGET] != requests) begin
            error("resets: a slot disabled by the core reset still drew a prefetch of its target");
        end

        // Check that a core reset replays no write, at odd and even write counts
        for (int parity = 0; parity < 2; parity++) begin
            note($sformatf("resets: no replayed write after a core reset, parity %0d", parity));
            if (parity == 1) begin
                reg_write(REG_ID, 64'h0);
            end
            clear_expectations();
            expect_burst(RESET_SHORT);
            run_device_test(RESET_SHORT, 0, 4'hF, 100000.0, "resets: test before the core reset");
            requests = u_tester.request_log.size();
            vectors = u_tester.vector_count;
            pulse_core_reset(CORE_RESET_MIN_NS);
            link_cycles(200);
            if (u_tester.request_log.size() != requests || u_tester.vector_count != vectors) begin
                error("resets: a device test started after a core reset, so the last write was replayed");
            end
            read_status(data);
            if (data[ST_RUNNING]) begin
                error("resets: running after a core reset");
            end
            u_tester.flush_fill();
        end
        link_reset_cases();
        core_reset_cases();
    endtask

    // evict

    task automatic test_evict();
        localparam int BURST_T = 8'h60;
        localparam int BURST_A = 8'h61;
        localparam int BURST_N = 8'h62;
        int requests;
        int checked;
        watchdog_ns = 3.0e6;

        // Fill T first, so it owns the lowest block, and let it win the pick after A
        program_desc(BURST_T, make_desc(0, BURST_A, 0, 0, 1));
        program_desc(BURST_A, make_desc(0, BURST_N, 0, 1, 0));
        program_desc(BURST_N, make_desc(1983, BURST_A, 0, 0, 0));
        program_slot(0, make_slot(BURST_A, ACTION_JUMP, BURST_T));
        clear_expectations();
        expect_burst(BURST_T);
        run_device_test(BURST_T, 0, 4'hF, 200000.0, "evict: fill the winning target first");

        // Start A, whose protected set (N at 31 blocks, T and A itself) is larger than the cache
        note("evict/winner_victim and evict/protected_overflow: protected set larger than the cache, victim choice on the winning target");
        requests = u_tester.fill_requests[BURST_T];
        checked = u_tester.picks_checked;
        clear_expectations();
        expect_burst(BURST_A);
        expect_burst(BURST_T);
        run_device_test(BURST_A, 0, 4'hF, 300000.0, "evict: pick of the winning target");
        if (u_tester.fill_requests[BURST_T] != requests) begin
            error("evict: the winning target was requested again, so it had been evicted");
        end
        if (u_tester.picks_checked != checked + 1) begin
            error("evict: the pick to the cached target was not timed at the ports");
        end
        note($sformatf("evict: burst %0d requested %0d times", BURST_N, u_tester.fill_requests[BURST_N]));
        report_retarget(1);
        victim_at_last_result();
        demand_during_allocation();
    endtask

    // Let C's end ask for N while N's prefetch is still allocating its sixteen blocks, moving the end one play of
    // C at a time. N is requested exactly once at every step, by the prefetch or by the miss that follows C.
    task automatic demand_during_allocation();
        localparam int BURST_C = 8'h68;
        localparam int BURST_N = 8'h69;
        localparam int STEPS = 12;
        int requests;
        int own_requests;
        real deadline;
        string what;
        program_desc(BURST_N, make_desc(1023, BURST_N, 0, 0, 1));
        for (int step = 0; step < STEPS; step++) begin
            what = $sformatf("evict/demand_during_allocation: C plays %0d times", step + 1);
            note(what);

            // Rewrite C, which frees its block, so that each step starts from C's own fill
            program_desc(BURST_C, make_desc(0, BURST_N, step, 0, 0));
            wait_status_clear(ST_DESC_BUSY, 50000.0, what);
            requests = u_tester.fill_requests[BURST_N];
            own_requests = u_tester.fill_requests[BURST_C];
            clear_expectations();
            expect_burst(BURST_C);

            // Serve C's return and hold N's
            u_tester.fill_hold = 1;
            start_test(BURST_C, 0);
            deadline = $realtime + 50000.0;
            while (u_tester.fill_requests[BURST_C] == own_requests && $realtime < deadline) begin
                @(posedge clk_link);
            end
            u_tester.fill_hold = 0;
            while (u_tester.request_queue.size() > 0 && u_tester.request_queue[0] == BURST_C
                   && $realtime < deadline) begin
                @(posedge clk_link);
            end
            u_tester.fill_hold = 1;
            wait_vectors(2 * (step + 1), 50000.0, what);
            link_cycles(100);
            if (u_tester.fill_requests[BURST_N] != requests + 1) begin
                error($sformatf("%s: N was requested %0d times, expected once", what,
                                u_tester.fill_requests[BURST_N] - requests));
            end

            // End the test with a link reset, which drops N's request and frees its blocks
            pulse_link_reset(LINK_RESET_MIN_NS);
            u_tester.flush_fill();
            u_tester.fill_hold = 0;
            link_cycles(8);
            check_stream_complete(what);
            expect_status_bit(ST_RUNNING, 0, {what, ": running after the link reset"});
            reg_write(REG_STATUS, 64'h1 << ST_ABORT);
        end
    endtask

    // Name each vector of a recorded stream by burst and line, for messages
    function automatic string stream_text(input logic [31:0] vectors[$]);
        string text;
        text = "";
        foreach (vectors[index]) begin
            if (index == 12) begin
                return {text, " ..."};
            end
            if (index > 0) begin
                text = {text, " "};
            end
            text = {text, $sformatf("%h.%0d", 8'(vector_burst(vectors[index])), vector_line(vectors[index]))};
        end
        return text;
    endfunction

    // Round the half period to 1 ps, as the clk_core generator's delay is, so that late edges stay exact
    function automatic real core_half_period();
        return $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    endfunction

    // Time the first clk_core rise strictly after a time
    function automatic real core_edge_after(input real time_ns);
        real half;
        real edge_ns;
        half = core_half_period();
        edge_ns = half + 2.0 * half * $floor((time_ns - half) / (2.0 * half));
        while (edge_ns <= time_ns + 0.0005) begin
            edge_ns += 2.0 * half;
        end
        return edge_ns;
    endfunction

    // Rewrite the skip destination S around the read of the last result, with S cached on its current word at
    // every step. A write whose edge 6 falls on cycle 2 of the re-targeting path or before is applied before the
    // pick, so S is fetched once and plays the new word. A later one is held, so S hits and plays the old word.
    task automatic victim_at_last_result();
        localparam int BURST_A = 8'h64;
        localparam int BURST_N = 8'h65;
        localparam int BURST_S = 8'h66;
        localparam int STEPS = 32;
        localparam real GUARD_NS = 0.2;
        logic [63:0] word_one;
        logic [63:0] word_two;
        logic [63:0] word_old;
        logic [63:0] word;
        logic [63:0] status;
        logic [31:0] expected_old[$];
        logic [31:0] expected_new[$];
        real capture_delay;
        real write_edge;
        real capture_time;
        real sweep;
        real sclk_edge;
        real period;
        real fifo_write;
        real edge_one;
        real cycle_one;
        real edge_six;
        int edge_six_cycle;
        int low_cycle;
        int high_cycle;
        int cycle_two_steps;
        int cycle_three_steps;
        bit held_allowed;
        bit applied_allowed;
        int hits;
        int requests;
        int fetched;
        int held_steps;
        int applied_steps;
        bit ended;
        bit held;
        string content;
        string timing;
        string write_fate;
        string predicted;
        string seen;
        string cycle_text;
        string guard_text;

        // Give S two words that differ in length and repeat, so that a mix of them plays neither stream
        word_one = make_desc(0, BURST_S, 1, 0, 1);
        word_two = make_desc(1, BURST_S, 0, 0, 1);
        program_desc(BURST_A, make_desc(0, BURST_N, 0, 1, 0));
        program_desc(BURST_N, make_desc(0, BURST_S, 0, 0, 0));
        program_desc(BURST_S, word_one);
        program_slot(0, make_slot(BURST_A, ACTION_SKIP, BURST_S));
        reg_write(REG_CTRL, CTRL_FILL_ARM | (64'(BURST_A) << 8));

        // Measure the delay from hnd_start to the capture of A's last result, with A and S cached
        for (int run = 0; run < 2; run++) begin
            clear_expectations();
            expect_burst(BURST_A);
            expect_burst(BURST_S);
            run_device_test(BURST_A, 1, 4'hF, 100000.0, "evict/victim_at_last_result: calibration");
        end
        capture_delay = u_tester.edge_time[u_tester.pick_capture_cycle % 4096] - hnd_start_time;
        note($sformatf("evict/victim_at_last_result: last result captured %0.1f ns after hnd_start", capture_delay));

        held_steps = 0;
        applied_steps = 0;
        cycle_two_steps = 0;
        cycle_three_steps = 0;
        period = 2.0 * core_half_period();
        for (int step = 0; step < STEPS; step++) begin
            word_old = u_tester.desc[BURST_S];
            word = word_old == word_one ? word_two : word_one;

            // Build both allowed streams, A and then S with either word
            clear_expectations();
            expect_burst(BURST_A);
            void'(walk_word(BURST_S, word_old, 1 << 26, 1));
            expected_old = u_tester.expect_vectors;
            clear_expectations();
            expect_burst(BURST_A);
            void'(walk_word(BURST_S, word, 1 << 26, 1));
            expected_new = u_tester.expect_vectors;
            clear_expectations();

            hits = u_tester.picks_checked;
            requests = u_tester.fill_requests[BURST_S];
            u_tester.pick_point[1] = 1;
            u_tester.recorded.delete();
            u_tester.recording = 1;
            rises_at_start = u_tester.done_rises;
            u_tester.begin_test();

            // Move the write's last edge in 2.5 ns steps across the read of the last result, which comes about 45 ns
            // after its capture. The core takes the write about 51 ns after that edge. hnd_start keeps one link
            // phase, so only the write moves against the link and core clocks.
            sweep = (step - STEPS / 2) * 2.5;
            fork
                begin
                    #(40.0 - sweep);
                    write_edge = $realtime + 25.0 + 79.0 * SPI_PERIOD_NS;
                    reg_write(REG_DESC + 16'(BURST_S), word);
                end
                begin
                    #(40.0 + 25.0 + 79.0 * SPI_PERIOD_NS + 51.0 - 45.0 - capture_delay - 7.3);
                    pulse_hnd_start();
                end
                begin
                    @(negedge spi_cs_n);
                    repeat (80) @(posedge spi_sclk);
                    sclk_edge = $realtime;
                end
            join
            wait_test_end(rises_at_start, 100000.0, "evict/victim_at_last_result", ended);
            u_tester.recording = 0;
            capture_time = u_tester.edge_time[u_tester.pick_capture_cycle % 4096];
            fetched = u_tester.fill_requests[BURST_S] - requests;

            // Check the write's timing and the core clock grid that the prediction rests on
            if (sclk_edge - write_edge > 0.0005 || write_edge - sclk_edge > 0.0005) begin
                error($sformatf("evict/victim_at_last_result: step %0d: the write's 80th spi_sclk edge came at %0.3f ns, timed at %0.3f ns",
                                step, sclk_edge, write_edge));
            end
            edge_one = core_edge_after(core_rise_ns - period / 2.0);
            if (edge_one - core_rise_ns > 0.0005 || core_rise_ns - edge_one > 0.0005) begin
                error($sformatf("evict/victim_at_last_result: step %0d: clk_core rose at %0.3f ns, off the edges computed from a %0.3f ns period",
                                step, core_rise_ns, period));
            end

            // Place the write's edge 6 on the re-targeting path, whose cycle 1 first samples the fail FIFO write
            fifo_write = capture_time + LINK_PERIOD_NS;
            edge_one = core_edge_after(sclk_edge);
            cycle_one = core_edge_after(fifo_write);
            edge_six = edge_one + 5.0 * period;
            edge_six_cycle = $rtoi($floor((edge_six - cycle_one) / period + 0.5)) + 1;

            // Allow one edge either way where a clk_core edge is within the guard of the SPI edge or the FIFO
            // write, because that synchronizer can then resolve on either edge
            low_cycle = edge_six_cycle;
            high_cycle = edge_six_cycle;
            guard_text = "";
            if (edge_one - sclk_edge < GUARD_NS || sclk_edge - (edge_one - period) < GUARD_NS) begin
                guard_text = $sformatf(", clk_core edge within %0.1f ns of the write's last edge", GUARD_NS);
                if (edge_one - sclk_edge < GUARD_NS) begin
                    high_cycle++;
                end else begin
                    low_cycle--;
                end
            end
            if (cycle_one - fifo_write < GUARD_NS || fifo_write - (cycle_one - period) < GUARD_NS) begin
                guard_text = {guard_text, $sformatf(", clk_core edge within %0.1f ns of the fail FIFO write", GUARD_NS)};
                if (cycle_one - fifo_write < GUARD_NS) begin
                    low_cycle--;
                end else begin
                    high_cycle++;
                end
            end
            held_allowed = high_cycle >= 3;
            applied_allowed = low_cycle <= 2;
            cycle_text = $sformatf("%0d", edge_six_cycle);
            if (low_cycle != high_cycle) begin
                cycle_text = $sformatf("%0d to %0d", low_cycle, high_cycle);
            end
            if (held_allowed && applied_allowed) begin
                predicted = "either";
                guard_text = {guard_text, ", so either outcome is accepted"};
            end else if (held_allowed) begin
                predicted = "held";
            end else begin
                predicted = "applied";
            end
            if (low_cycle == high_cycle && edge_six_cycle == 2) begin
                cycle_two_steps++;
            end
            if (low_cycle == high_cycle && edge_six_cycle == 3) begin
                cycle_three_steps++;
            end

            // Classify the outcome, a hit on the old word or a single fetch of the new one
            if (u_tester.recorded == expected_old) begin
                content = "the old word";
            end else if (u_tester.recorded == expected_new) begin
                content = "the new word";
            end else begin
                content = "neither word";
            end
            timing = "not timed as a hit";
            if (u_tester.picks_checked == hits + 1) begin
                timing = "timed as a hit";
            end
            held = 0;
            seen = "neither";
            if (u_tester.recorded == expected_old && fetched == 0 && u_tester.picks_checked == hits + 1) begin
                held = 1;
                held_steps++;
                seen = "held";
            end else if (u_tester.recorded == expected_new && fetched == 1) begin
                applied_steps++;
                seen = "applied";
            end
            note($sformatf("evict/victim_at_last_result: step %0d: write at %0.3f ns, edge 6 at %0.3f ns, capture at %0.3f ns, cycle 1 at %0.3f ns, edge 6 on cycle %s%s; predicted %s, seen %s",
                           step, sclk_edge, edge_six, capture_time, cycle_one, cycle_text, guard_text, predicted,
                           seen));

            // Check the outcome against the prediction
            if (seen == "neither") begin
                error($sformatf("evict/victim_at_last_result: step %0d: last result captured at %0.1f ns, %0.1f ns after the write's last edge, S was cached with the old word; seen: S requested %0d times, pick %s, stream %s (%s); allowed: no request, a timed hit and the old stream (%s), or one request and the new stream (%s)",
                                step, capture_time, capture_time - sclk_edge, fetched, timing,
                                stream_text(u_tester.recorded), content, stream_text(expected_old),
                                stream_text(expected_new)));
            end else if ((seen == "held" && !held_allowed) || (seen == "applied" && !applied_allowed)) begin
                error($sformatf("evict/victim_at_last_result: step %0d: write at %0.3f ns has edge 6 on cycle %s of the re-targeting path (cycle 1 at %0.3f ns), predicted %s, seen %s; S requested %0d times, pick %s, stream %s (%s)",
                                step, sclk_edge, cycle_text, cycle_one, predicted, seen, fetched, timing,
                                stream_text(u_tester.recorded), content));
            end

            // Let a held write apply, then check the word
            wait_status_clear(ST_DESC_BUSY, 50000.0, "evict/victim_at_last_result");
            expect_reg(REG_DESC + 16'(BURST_S), word, '1, "evict/victim_at_last_result: DESC after the step");

            // Stream S again, so the next step starts with S cached on the new word. A held write freed S's blocks
            // when it applied, so S is fetched once more, and a write applied before the pick left S cached.
            requests = u_tester.fill_requests[BURST_S];
            clear_expectations();
            expect_burst(BURST_A);
            expect_burst(BURST_S);
            run_device_test(BURST_A, 1, 4'hF, 100000.0, $sformatf("evict/victim_at_last_result: step %0d, S on the new word", step));
            fetched = u_tester.fill_requests[BURST_S] - requests;
            write_fate = "applied before the pick";
            if (held) begin
                write_fate = "held";
            end
            if (fetched != (held ? 1 : 0)) begin
                error($sformatf("evict/victim_at_last_result: step %0d: S requested %0d times after the write was %s, expected %0d",
                                step, fetched, write_fate, held ? 1 : 0));
            end
        end

        note($sformatf("evict/victim_at_last_result: %0d steps held the write, %0d applied it before the pick",
                       held_steps, applied_steps));
        if (held_steps == 0 || applied_steps == 0) begin
            error("evict/victim_at_last_result: the sweep did not reach both sides of the freeze window, so one outcome went untested");
        end
        note($sformatf("evict/victim_at_last_result: edge 6 on cycle 2 in %0d steps and on cycle 3 in %0d",
                       cycle_two_steps, cycle_three_steps));
        if (cycle_two_steps == 0 || cycle_three_steps == 0) begin
            error("evict/victim_at_last_result: no step put edge 6 clear of the guard on cycle 2, or none on cycle 3, so the opening of the freeze window went untested");
        end
        read_status(status);
        if (status[ST_DESC_REJECTED]) begin
            error("evict/victim_at_last_result: STATUS.desc_rejected is set, although no write met a pending one");
        end
    endtask

    // malformed

    task automatic test_malformed();
        localparam int BURST_D = 8'h70;
        localparam int BURST_D2 = 8'h71;
        localparam int BURST_X = 8'h72;
        localparam int BURST_Y = 8'h73;
        localparam int BURST_Z = 8'h74;
        logic [63:0] data;
        real deadline;
        watchdog_ns = 3.0e6;

        // Send fail results with no burst running
        note("malformed: fail results with no burst running");
        for (int beat = 0; beat < 5; beat++) begin
            u_tester.send_fail(4'(beat));
        end
        link_cycles(20);
        expect_reg(REG_COUNTERS, 64'd5, 64'hFFFF, "malformed: COUNTERS.dropped");
        reg_write(REG_COUNTERS, 64'h0);

        // Send fill data that no request asked for
        program_desc(BURST_D, make_desc(1, BURST_D, 0, 0, 1));
        program_desc(BURST_D2, make_desc(1, BURST_D2, 0, 0, 1));
        program_desc(8'h77, make_desc(3, 8'h77, 0, 0, 1));
        u_tester.send_unrequested(8'h77);
        link_cycles(40);

        // Drop a beat from a return: it is discarded, counted and requested again
        note("malformed/fill_beat_count: fill return with a dropped beat");
        u_tester.fill_fault = FAULT_DROP_BEAT;
        clear_expectations();
        expect_burst(BURST_D);
        run_device_test(BURST_D, 0, 4'hF, 100000.0, "malformed: dropped beat");
        if (u_tester.fill_requests[BURST_D] != 2) begin
            error($sformatf("malformed: burst %0d requested %0d times after a short return, expected 2", BURST_D,
                            u_tester.fill_requests[BURST_D]));
        end
        expect_reg(REG_COUNTERS, 64'h1 << 16, 64'hFFFF_0000, "malformed: fill_errors after a dropped beat");

        // Add a beat to a return
        note("malformed/fill_beat_count: fill return with an added beat");
        u_tester.fill_fault = FAULT_ADD_BEAT;
        clear_expectations();
        expect_burst(BURST_D2);
        run_device_test(BURST_D2, 0, 4'hF, 100000.0, "malformed: added beat");
        if (u_tester.fill_requests[BURST_D2] != 2) begin
            error($sformatf("malformed: burst %0d requested %0d times after a long return, expected 2", BURST_D2,
                            u_tester.fill_requests[BURST_D2]));
        end
        expect_reg(REG_COUNTERS, 64'h2 << 16, 64'hFFFF_0000, "malformed: fill_errors after an added beat");

        // Return the later of two requests first: it is dropped, and both fill in order
        note("malformed: fill returns out of request order");
        program_desc(BURST_X, make_desc(0, BURST_Y, 0, 0, 1));
        program_desc(BURST_Y, make_desc(0, BURST_Z, 0, 0, 0));
        program_desc(BURST_Z, make_desc(0, BURST_Z, 0, 0, 1));
        u_tester.fill_hold = 1;
        clear_expectations();
        expect_burst(BURST_X);
        start_test(BURST_X, 0);
        deadline = $realtime + 50000.0;
        while (u_tester.request_queue.size() == 0 && $realtime < deadline) begin
            @(posedge clk_link);
        end
        u_tester.fill_hold = 0;
        while (u_tester.request_queue.size() != 0 && $realtime < deadline) begin
            @(posedge clk_link);
        end
        u_tester.fill_hold = 1;
        while (u_tester.request_queue.size() < 2 && $realtime < deadline) begin
            @(posedge clk_link);
        end
        if (u_tester.request_queue.size() < 2) begin
            error("malformed: the prefetches of N and S did not both arrive, so misordering was not tested");
        end
        u_tester.fill_fault = FAULT_MISORDER;
        u_tester.fill_hold = 0;
        finish_spi_test(BURST_X, "malformed: test with misordered prefetches");
        link_cycles(60);
        clear_expectations();
        expect_burst(BURST_Y);
        expect_burst(BURST_Z);
        run_device_test(BURST_Y, 0, 4'hF, 100000.0, "malformed: bursts filled out of order");
        if (u_tester.fill_requests[BURST_Y] != 1 || u_tester.fill_requests[BURST_Z] != 1) begin
            error($sformatf("malformed: bursts %0d and %0d requested %0d and %0d times, expected once each", BURST_Y,
                            BURST_Z, u_tester.fill_requests[BURST_Y], u_tester.fill_requests[BURST_Z]));
        end
        reg_read(REG_COUNTERS, data);
        note($sformatf("malformed: COUNTERS %h after unrequested and misordered returns", data));
        if (data[31:16] != 16'd2) begin
            error($sformatf("malformed: fill_errors is %0d, expected 2 (dropped returns are not counted)",
                            data[31:16]));
        end

        short_return_at_lookup();

        // Lose measurement beats, then send a whole frame
        note("malformed: lost measurement beats");
        reg_write(REG_CTRL, CTRL_CLEAR);
        wait_status_clear(ST_CLEAR_BUSY, 100000.0, "malformed: clear");
        reg_write(REG_COUNTERS, 64'h0);
        u_tester.send_meas_beat(1, 8'h01);
        u_tester.send_meas_beat(0, 8'h7F);
        link_cycles(3);
        u_tester.send_measurement(8'h01, 16'h0123);
        link_cycles(10);
        u_tester.send_meas_beat(0, 8'h55);
        link_cycles(40);
        expect_reg(REG_COUNTERS, 64'h2 << 32, 64'hFFFF_0000_0000, "malformed: meas_errors");
        expect_reg(REG_PARAM_LO + 16'h01, {32'h0000_0123, 16'h0123, 16'h0123}, '1,
                   "malformed: measurement after a cut frame");
        expect_reg(REG_PARAM_HI + 16'h01, {48'(64'h0123 * 64'h0123), 16'd1}, '1,
                   "malformed: count after a cut frame");
    endtask

    // End a short return of the picked burst around its tag lookup, which must not hang the test
    task automatic short_return_at_lookup();
        localparam int BURST_A = 8'h78;
        localparam int BURST_P = 8'h79;
        localparam int BURST_E = 8'h7A;
        localparam int STEPS = 15;
        logic [63:0] data;
        logic [15:0] errors_before;
        real deadline;
        bit first_fill;
        program_desc(BURST_A, make_desc(0, BURST_E, 0, 1, 0));
        program_desc(BURST_E, make_desc(0, BURST_E, 0, 0, 1));
        program_slot(0, make_slot(BURST_A, ACTION_JUMP, BURST_P));
        reg_read(REG_COUNTERS, data);
        errors_before = data[31:16];
        for (int step = 0; step < STEPS; step++) begin
            note($sformatf("malformed/short_return_at_lookup: held returns released %0d link cycles after the capture",
                           step - 5));
            program_desc(BURST_P, make_desc(1, BURST_P, 0, 0, 1));
            clear_expectations();
            expect_burst(BURST_A);
            expect_burst(BURST_P);

            // Hold every return but A's own first one, and release them relative to the pick
            first_fill = u_tester.fill_requests[BURST_A] == 0;
            u_tester.fill_hold = 1;
            u_tester.fill_fault = FAULT_DROP_LINE;
            u_tester.fault_burst = BURST_P;
            u_tester.release_after_pick = 1;
            u_tester.release_offset = step - 5;
            start_test(BURST_A, 0);
            if (first_fill) begin
                deadline = $realtime + 50000.0;
                while (u_tester.fill_requests[BURST_A] == 0 && $realtime < deadline) begin
                    @(posedge clk_link);
                end
                u_tester.fill_hold = 0;
                while (u_tester.request_queue.size() > 0 && u_tester.request_queue[0] == BURST_A
                       && $realtime < deadline) begin
                    @(posedge clk_link);
                end
                u_tester.fill_hold = 1;
            end
            finish_spi_test(BURST_A, "malformed/short_return_at_lookup");
            u_tester.fill_hold = 0;
            u_tester.release_after_pick = 0;
            u_tester.fault_burst = -1;
            u_tester.fill_fault = FAULT_NONE;
        end
        reg_read(REG_COUNTERS, data);
        note($sformatf("malformed/short_return_at_lookup: fill_errors rose by %0d over %0d short returns",
                       data[31:16] - errors_before, STEPS));
        if (data[31:16] - errors_before != 16'(STEPS)) begin
            error($sformatf("malformed: fill_errors rose by %0d over %0d short returns", data[31:16] - errors_before,
                            STEPS));
        end
        reg_write(REG_COUNTERS, 64'h0);
    endtask

    // rules

    // Run the metric case, then the random compares with their ops rotated over the slots
    task automatic test_rules();
        bit ran;
        watchdog_ns = 3.0e6;
        run_case(case_name == "" ? "rules_metrics" : case_name, 0, ran);
        if (case_name != "") begin
            return;
        end
        for (int variant = 0; variant < 3; variant++) begin
            run_case($sformatf("rules_random_%0d", variant), 0, ran);
        end
        equal_one_bit();
    endtask

    // Give every site the same four metrics, and let each slot in turn compare all four for equality on any
    // site. A threshold one bit off on a single metric must stop the slot on every site at once.
    task automatic equal_one_bit();
        localparam int BURST_W = 8'hD0;
        localparam int BURST_T = 8'hD1;
        localparam int BURST_E = 8'hD2;
        localparam logic [15:0] MEASURED = 16'hA5C3;
        localparam logic [15:0] HISTORY = 16'hFFFF;
        logic [15:0] metrics[4];
        logic [95:0] slot;
        int bit_index;
        bit matching;
        string what;
        reset_all(200.0, 200.0, 60.0);
        reg_write(REG_STATUS, 64'h1 << ST_ABORT);
        program_desc(BURST_W, make_desc(3, BURST_E, 0, 1, 0));
        program_desc(BURST_T, make_desc(0, BURST_T, 0, 0, 1));
        program_desc(BURST_E, make_desc(0, BURST_E, 0, 0, 1));

        // Hold the failing-run count saturated, so that every run leaves it as it is
        reg_write(REG_HIST + 16'(BURST_W), {4{HISTORY}});
        for (int site = 0; site < 4; site++) begin
            u_tester.send_measurement({2'(site), 6'd9}, MEASURED);
        end
        link_cycles(20);

        // Expect three fails from vector 1 on every site, as set below
        metrics = '{16'd3, 16'd1, MEASURED, HISTORY};
        for (int index = 0; index < 8; index++) begin
            for (int variant = 0; variant < 5; variant++) begin
                matching = variant == 4;
                slot = make_slot(BURST_W, ACTION_JUMP, BURST_T);
                slot[71:64] = 8'hFF;
                for (int metric = 0; metric < 4; metric++) begin
                    slot[16 * metric +: 16] = metrics[metric];
                end
                if (matching) begin
                    what = $sformatf("rules/equal_one_bit: slot %0d, every metric equal", index);
                end else begin
                    bit_index = (5 * variant + 3 * index) % 16;
                    slot[16 * variant + bit_index] = ~slot[16 * variant + bit_index];
                    what = $sformatf("rules/equal_one_bit: slot %0d, metric %0d threshold off in bit %0d", index,
                                     variant, bit_index);
                end
                program_slot(index, slot);
                clear_expectations();
                expect_burst(BURST_W);
                expect_burst(matching ? BURST_T : BURST_E);

                // Fail every site on vectors 1, 4 and 6 of W's eight
                u_tester.fail_entries.push_back({32'd1, 4'hF});
                u_tester.fail_entries.push_back({32'd4, 4'hF});
                u_tester.fail_entries.push_back({32'd6, 4'hF});
                run_device_test(BURST_W, 0, 4'h0, 100000.0, what);
            end
            program_slot(index, 96'h0);
        end
        expect_reg(REG_HIST + 16'(BURST_W), {4{HISTORY}}, '1, "rules/equal_one_bit: saturated HIST");
    endtask

    // handler

    task automatic handler_test(input logic [35:0] fails[], input logic [3:0] pass_expected, input bit by_handler,
                                input string what);
        int falls;
        int rises;
        bit ended;
        bit was_done;
        falls = u_tester.done_falls;
        was_done = hnd_done;
        rises = u_tester.done_rises;
        clear_expectations();
        expect_burst(8'h40);
        foreach (fails[index]) begin
            u_tester.fail_entries.push_back(fails[index]);
        end
        note($sformatf("%s: expecting hnd_pass %b", what, pass_expected));
        start_test(8'h40, by_handler);
        wait_test_end(rises, 100000.0, what, ended);
        if (ended && u_tester.pass_at_done !== pass_expected) begin
            error($sformatf("%s: hnd_pass %b, expected %b", what, u_tester.pass_at_done, pass_expected));
        end
        if (was_done && u_tester.done_falls != falls + 1) begin
            error($sformatf("%s: hnd_done did not fall when the test started", what));
        end
        check_stream_complete(what);
    endtask

    task automatic test_handler();
        logic [63:0] data;
        watchdog_ns = 3.0e6;
        program_desc(8'h40, make_desc(15, 8'h40, 0, 0, 1));
        reg_write(REG_CTRL, CTRL_FILL_ARM | (64'h40 << 8));

        // Run back-to-back tests from hnd_start with a changing pass vector
        handler_test('{{32'd1, 4'b0001}}, 4'b1110, 1, "handler: site 0 fails");
        fork
            handler_test('{{32'd0, 4'b0010}, {32'd3, 4'b1000}}, 4'b0101, 1, "handler/pass_change: sites 1 and 3 fail");
            begin
                wait_vectors(4, 100000.0, "handler: second start");
                pulse_hnd_start();
            end
        join

        // Write CTRL.start while the test waits for its results: it is ignored
        u_tester.result_latency = 300;
        fork
            handler_test('{}, 4'b1111, 0, "handler: every site passes");
            begin
                wait_vectors(32, 100000.0, "handler: start while running");
                reg_write(REG_CTRL, ctrl_shadow | CTRL_START);
            end
        join
        u_tester.result_latency = 6;
        handler_test('{{32'd31, 4'b1111}}, 4'b0000, 1, "handler: every site fails");

        read_status(data);
        if (data[15:12] != 4'b0000 || data[ST_RUNNING]) begin
            error($sformatf("handler: STATUS %h, expected pass 0000 and not running", data));
        end
        expect_reg(REG_SITE_FAILS, 64'h0001_0001_0001_0001, '1, "handler: SITE_FAILS");
        start_held_across_reset();
        request_delay();
        abort_cases();
    endtask

    // Hold hnd_start high across a minimum-length core reset. The level must start no test, and the next
    // rising edge after the pin has been seen low must start exactly one.
    task automatic start_held_across_reset();
        localparam string WHAT = "handler/start_held_across_reset";
        logic [63:0] status;
        logic done_level;
        int requests;
        int falls;
        int rises;
        bit ended;

        // Start a test with hnd_start and leave the pin high after it ends
        note({WHAT, ": test started by hnd_start, pin left high"});
        rises = u_tester.done_rises;
        clear_expectations();
        expect_burst(8'h40);
        u_tester.begin_test();
        u_tester.checking = 1;
        #7.3;
        hnd_start = 1'b1;
        wait_test_end(rises, 100000.0, WHAT, ended);
        check_stream_complete(WHAT);

        // Pulse the core reset with the pin high, then watch the ports
        note({WHAT, ": core reset with hnd_start high"});
        u_tester.begin_test();
        u_tester.checking = 1;
        requests = u_tester.request_log.size();
        pulse_core_reset(CORE_RESET_MIN_NS);
        u_tester.flush_fill();
        link_cycles(4);
        done_level = hnd_done;
        falls = u_tester.done_falls;
        rises = u_tester.done_rises;
        link_cycles(150);
        note($sformatf("%s: hnd_done %b after the reset, %0d falls and %0d rises, %0d vectors, %0d fill requests",
                       WHAT, hnd_done, u_tester.done_falls - falls, u_tester.done_rises - rises,
                       u_tester.vector_count, u_tester.request_log.size() - requests));
        if (hnd_done !== done_level || u_tester.done_falls != falls || u_tester.done_rises != rises) begin
            error($sformatf("%s: hnd_done moved after the core reset with hnd_start held high", WHAT));
        end
        if (u_tester.vector_count != 0) begin
            error($sformatf("%s: %0d vectors left the pattern port after the reset", WHAT, u_tester.vector_count));
        end
        if (u_tester.request_log.size() != requests) begin
            error($sformatf("%s: %0d fill requests after the reset", WHAT, u_tester.request_log.size() - requests));
        end
        read_status(status);
        if (status[ST_RUNNING] || !status[ST_ABORT]) begin
            error($sformatf("%s: STATUS %h with hnd_start held high, expected running 0 and abort 1", WHAT, status));
        end
        reg_write(REG_STATUS, 64'h1 << ST_ABORT);

        // Drop the pin and raise it again: exactly one test follows
        note({WHAT, ": hnd_start low, then high again"});
        reg_write(REG_CTRL, CTRL_FILL_ARM | (64'h40 << 8));
        hnd_start = 1'b0;
        link_cycles(8);
        requests = u_tester.fill_requests[8'h40];
        falls = u_tester.done_falls;
        rises = u_tester.done_rises;
        clear_expectations();
        expect_burst(8'h40);
        u_tester.begin_test();
        u_tester.checking = 1;
        #7.3;
        hnd_start = 1'b1;
        wait_test_end(rises, 100000.0, WHAT, ended);
        if (ended && u_tester.pass_at_done !== 4'b1111) begin
            error($sformatf("%s: hnd_pass %b, expected 1111", WHAT, u_tester.pass_at_done));
        end
        check_stream_complete(WHAT);
        u_tester.checking = 1;
        link_cycles(100);
        if (u_tester.done_rises != rises + 1 || u_tester.done_falls != falls + done_level) begin
            error($sformatf("%s: %0d hnd_done falls and %0d rises after the second edge, expected %0d and 1", WHAT,
                            u_tester.done_falls - falls, u_tester.done_rises - rises, done_level));
        end
        if (u_tester.fill_requests[8'h40] != requests + 1) begin
            error($sformatf("%s: burst 64 requested %0d times after the core reset, expected once", WHAT,
                            u_tester.fill_requests[8'h40] - requests));
        end
        read_status(status);
        if (status[ST_RUNNING]) begin
            error($sformatf("%s: STATUS %h, a second test is running", WHAT, status));
        end
        hnd_start = 1'b0;
        clear_expectations();
        link_cycles(4);
    endtask

    // Start an uncached burst from hnd_start one link cycle later at each step, and time the request's start bit.
    // The delay may vary only by the two synchronizers on its path, hnd_start into the core and the request
    // FIFO's write pointer into the link side, one cycle of each clock, so a spread over two link cycles fails.
    task automatic request_delay();
        localparam int BURST_H = 8'h41;
        localparam int STEPS = 16;
        real delay;
        real shortest;
        real longest;
        int requests;
        string what;
        shortest = 1.0e9;
        longest = 0.0;
        reg_write(REG_CTRL, CTRL_FILL_ARM | (64'(BURST_H) << 8));
        for (int step = 0; step < STEPS; step++) begin
            what = $sformatf("handler/request_delay: hnd_start %0d link cycles after desc_busy cleared", step + 1);

            // Rewrite H, which frees its block, so that every start requests it
            program_desc(BURST_H, make_desc(0, BURST_H, 0, 0, 1));
            wait_status_clear(ST_DESC_BUSY, 50000.0, what);
            requests = u_tester.fill_requests[BURST_H];
            clear_expectations();
            expect_burst(BURST_H);
            link_cycles(1 + step);
            run_device_test(BURST_H, 1, 4'hF, 100000.0, what);
            if (u_tester.fill_requests[BURST_H] != requests + 1) begin
                error($sformatf("%s: H was requested %0d times, expected once", what,
                                u_tester.fill_requests[BURST_H] - requests));
                continue;
            end
            delay = u_tester.fill_start_time[BURST_H] - hnd_start_time;
            note($sformatf("%s: start bit %0.1f ns after hnd_start", what, delay));
            shortest = delay < shortest ? delay : shortest;
            longest = delay > longest ? delay : longest;
        end
        note($sformatf("handler/request_delay: start bit %0.1f to %0.1f ns after hnd_start", shortest, longest));
        if (longest - shortest > 2.0 * LINK_PERIOD_NS) begin
            error($sformatf("handler/request_delay: the delay from hnd_start to the request varied by %0.1f ns, over two link cycles",
                            longest - shortest));
        end
        reg_write(REG_CTRL, CTRL_FILL_ARM | (64'h40 << 8));
    endtask

    // abort

    localparam int ABORT_FIRST = 8'hCD;
    localparam int ABORT_NEXT = 8'hCE;
    localparam int ABORT_LAST = 8'hCF;

    localparam int ENDED_BY_ABORT = 0;
    localparam int ENDED_BY_LINK_RESET = 1;
    localparam int ENDED_BY_CORE_RESET = 2;

    localparam int RESTART_NONE = 0;
    localparam int RESTART_AT_RISE = 1;
    localparam int RESTART_AFTER_QUIET = 2;
    localparam int RESTART_AT_RELEASE = 3;

    // Load burst 205 (300 lines, wait, next 206) and burst 206 (4 lines, end), and cache both with one whole test
    task automatic abort_setup(input string what);
        reg_write(REG_STATUS, 64'h1 << ST_ABORT);
        program_desc(ABORT_FIRST, make_desc(299, ABORT_NEXT, 0, 1, 0));
        program_desc(ABORT_NEXT, make_desc(3, ABORT_NEXT, 0, 0, 1));
        u_tester.flush_fill();
        reg_write(REG_CTRL, CTRL_FILL_ARM | (64'(ABORT_FIRST) << 8));
        u_tester.fail_burst = -1;
        u_tester.result_latency = 4;
        clear_expectations();
        expect_burst(ABORT_FIRST);
        expect_burst(ABORT_NEXT);
        run_device_test(ABORT_FIRST, 0, 4'hF, 200000.0, {what, ": fill both bursts"});
        u_tester.result_latency = 6;
    endtask

    // Wait for hnd_done high, returning at the time it rises
    task automatic wait_done_rise(input real timeout_ns, output bit rose);
        real deadline;
        deadline = $realtime + timeout_ns;
        while (hnd_done !== 1'b1 && $realtime < deadline) begin
            @(hnd_done or posedge clk_link);
        end
        rose = hnd_done === 1'b1;
    endtask

    // Start a test at 206 from hnd_start after a delay
    task automatic restart_next(input real delay_ns);
        clear_expectations();
        expect_burst(ABORT_NEXT);
        u_tester.begin_test();
        u_tester.checking = 1;
        #(delay_ns);
        hnd_start = 1'b1;
        hnd_start_time = $realtime;
        #60.0;
        hnd_start = 1'b0;
    endtask

    // Stream burst 205 and end the test by CTRL.abort (written as 0xCE12), by a link reset or by a core reset once
    // lead vectors have left. No vector may follow the rise of hnd_done. A test at 206 that the handler starts after
    // that rise must end with 1111 after its own eight results, while the tester still answers 205's vectors, failing
    // every site when fail_first is set. A core reset reports no end, so hnd_done stays low and 206 is started from
    // CTRL as soon as the reset has ended. The run that the abort or reset ended writes back no history, and every
    // result of its vectors that arrives later counts in COUNTERS.dropped.
    task automatic abort_case(input int kind, input int lead, input real offset_ns, input int latency,
                              input bit fail_first, input int restart, input string what);
        logic [63:0] data;
        logic [63:0] history_first;
        logic [63:0] history_next;
        real vector_ns[$];
        real end_ns;
        real rise_ns;
        real start_ns;
        real capture_ns;
        real low_from_ns;
        real high_from_ns;
        int at_end;
        int at_rise;
        int after_rise;
        int falls;
        int dropped_low;
        int dropped_high;
        int rises_at_release;
        logic [3:0] pass_at_rise;
        bit rose;
        bit fell;
        real deadline;

        note(what);
        if (fail_first) begin
            reg_read(REG_HIST + 16'(ABORT_FIRST), history_first);
            reg_read(REG_HIST + 16'(ABORT_NEXT), history_next);
        end
        reg_write(REG_COUNTERS, 64'h0);
        u_tester.result_latency = latency;
        u_tester.fail_burst = fail_first ? ABORT_FIRST : -1;

        // Start at 205 from CTRL and wait for lead vectors, or for a negative lead set up a start from hnd_start
        falls = u_tester.done_falls;
        clear_expectations();
        expect_burst(ABORT_FIRST);
        expect_burst(ABORT_NEXT);
        if (lead >= 0) begin
            start_test(ABORT_FIRST, 0);
            if (kind == ENDED_BY_LINK_RESET) begin
                reg_write(REG_CTRL, CTRL_FILL_ARM | (64'(ABORT_NEXT) << 8));
            end
            wait_vectors(lead, 100000.0, what);
            if (u_tester.done_falls == falls || hnd_done !== 1'b0) begin
                error($sformatf("%s: hnd_done did not fall when the test started", what));
                clear_expectations();
                return;
            end
        end else begin
            reg_write(REG_CTRL, CTRL_FILL_ARM | (64'(ABORT_FIRST) << 8));
        end

        // End the test, and catch the rise of hnd_done that reports it
        rise_ns = 0.0;
        at_rise = 0;
        rose = 0;
        fork
            begin
                if (kind == ENDED_BY_ABORT) begin
                    #(offset_ns);
                    reg_write(REG_CTRL, CTRL_ABORT | CTRL_FILL_ARM | (64'(ABORT_NEXT) << 8));
                    end_ns = $realtime - u_spi.close_ns - u_spi.gap_ns;
                end else if (kind == ENDED_BY_LINK_RESET) begin
                    @(posedge clk_link);
                    #(offset_ns);
                    pulse_link_reset(LINK_RESET_MIN_NS);
                    end_ns = $realtime;
                    u_tester.flush_fill();
                end else begin
                    @(posedge clk_link);
                    #(offset_ns);
                    pulse_core_reset(CORE_RESET_MIN_NS);
                    end_ns = $realtime;
                    u_tester.flush_fill();
                end
            end
            begin
                // Raise hnd_start -lead link cycles ahead of the abort's 80th SPI edge, and wait for the fall
                if (lead < 0) begin
                    #(offset_ns + 79.0 * SPI_PERIOD_NS + SPI_PERIOD_NS / 2.0 + lead * LINK_PERIOD_NS - 7.3);
                    start_test(ABORT_FIRST, 1);
                    deadline = $realtime + 2000.0;
                    while (u_tester.done_falls == falls && $realtime < deadline) begin
                        @(posedge clk_link);
                    end
                    if (u_tester.done_falls == falls) begin
                        error($sformatf("%s: hnd_done did not fall when the test started", what));
                    end
                end
                if (kind == ENDED_BY_LINK_RESET) begin
                    wait (rst_link_n === 1'b0);
                    wait (rst_link_n === 1'b1);
                end
                if (kind == ENDED_BY_CORE_RESET) begin
                    wait (rst_core_n === 1'b0);
                    wait (rst_core_n === 1'b1);
                    rise_ns = $realtime;
                    at_rise = u_tester.vector_count;
                    rises_at_release = u_tester.done_rises;
                    vector_ns = u_tester.vector_time;

                    // Start 206 with the first frame after the release
                    clear_expectations();
                    expect_burst(ABORT_NEXT);
                    u_tester.begin_test();
                    u_tester.checking = 1;
                    reg_write(REG_CTRL, CTRL_FILL_ARM | CTRL_START | (64'(ABORT_NEXT) << 8));
                    start_ns = $realtime - u_spi.close_ns - u_spi.gap_ns;
                end else begin
                    wait_done_rise(20000.0, rose);
                    rise_ns = $realtime;
                    at_rise = u_tester.vector_count;
                    pass_at_rise = hnd_pass;
                    if (rose && restart == RESTART_AT_RISE) begin
                        vector_ns = u_tester.vector_time;
                        restart_next(1.0);
                    end
                end
            end
        join
        if (!rose && kind != ENDED_BY_CORE_RESET) begin
            error($sformatf("%s: hnd_done did not rise within 20 us of the end", what));
            clear_expectations();
            u_tester.result_latency = 6;
            u_tester.fail_burst = -1;
            return;
        end
        if (rose && pass_at_rise !== 4'b0000) begin
            error($sformatf("%s: hnd_pass %b when hnd_done rose after the end, expected 0000", what, pass_at_rise));
        end

        // Count the vectors that left after the rise, with no new test started
        if (restart == RESTART_NONE) begin
            link_cycles(40);
        end else if (restart == RESTART_AFTER_QUIET) begin
            wait_stream_quiet(30);
        end
        if (restart != RESTART_AT_RISE && restart != RESTART_AT_RELEASE) begin
            after_rise = u_tester.vector_count - at_rise;
            vector_ns = u_tester.vector_time;
            if (after_rise != 0) begin
                error($sformatf("%s: %0d vectors left the pattern port after hnd_done rose to report the end", what,
                                after_rise));
            end
        end
        at_end = 0;
        foreach (vector_ns[index]) begin
            if (vector_ns[index] < end_ns) begin
                at_end++;
            end
        end
        if (kind == ENDED_BY_CORE_RESET) begin
            note($sformatf("%s: ended after %0d vectors, CTRL.start for 206 written %0.1f ns after the release", what,
                           at_end, start_ns - end_ns));
        end else begin
            note($sformatf("%s: ended after %0d vectors, hnd_done rose %0.1f ns later with %0d vectors sent", what,
                           at_end, rise_ns - end_ns, at_rise));
        end

        // Start at 206 from hnd_start once pat_valid has been low for 30 link cycles
        if (restart == RESTART_AFTER_QUIET) begin
            restart_next(0.0);
        end

        // Wait for the new test to end, and judge it on its own results
        if (restart != RESTART_NONE) begin
            if (restart != RESTART_AT_RELEASE) begin
                start_ns = hnd_start_time;
            end
            deadline = $realtime + 2000.0;
            while (hnd_done !== 1'b0 && $realtime < deadline) begin
                @(posedge clk_link);
            end
            fell = hnd_done === 1'b0;
            if (!fell) begin
                error($sformatf("%s: hnd_done did not fall after the start at 206", what));
            end else begin
                wait_done_rise(50000.0, rose);
                if (!rose) begin
                    error($sformatf("%s: the test at 206 did not end", what));
                end else begin
                    note($sformatf("%s: test at 206 ended %0.1f ns after its start with hnd_pass %b, %0d vectors",
                                   what, $realtime - start_ns, hnd_pass, u_tester.vector_count));
                    if (hnd_pass !== 4'b1111) begin
                        error($sformatf("%s: the test at 206 ended with hnd_pass %b, expected 1111", what, hnd_pass));
                    end
                    if (u_tester.vector_count < 8) begin
                        error($sformatf("%s: the test at 206 ended after %0d of its 8 vectors", what,
                                        u_tester.vector_count));
                    end else begin
                        capture_ns = u_tester.vector_time[7] + (latency + 1) * LINK_PERIOD_NS;
                        if (capture_ns > $realtime) begin
                            error($sformatf("%s: the test at 206 ended %0.1f ns before its last result was captured",
                                            what, capture_ns - $realtime));
                        end
                    end
                end
            end
            link_cycles(12);
            if (kind == ENDED_BY_CORE_RESET && u_tester.done_rises != rises_at_release + 1) begin
                error($sformatf("%s: hnd_done rose %0d times after the core reset, expected once at the end of 206",
                                what, u_tester.done_rises - rises_at_release));
            end
            check_stream_complete({what, ", test at 206"});
            expect_reg(REG_SITE_FAILS, 64'h0, '1, {what, ": SITE_FAILS after the test at 206"});
        end
        clear_expectations();
        link_cycles(latency + 20);

        // Bound the late results: those captured after the abort must be counted, and those captured a few
        // cycles before it may be. After a link or core reset only beats from the third link edge on are taken.
        if (kind == ENDED_BY_ABORT) begin
            low_from_ns = end_ns + 60.0;
            high_from_ns = end_ns - 100.0;
        end else begin
            low_from_ns = end_ns + 4.0 * LINK_PERIOD_NS;
            high_from_ns = end_ns + 2.0 * LINK_PERIOD_NS + 0.001;
        end
        dropped_low = 0;
        dropped_high = 0;
        foreach (vector_ns[index]) begin
            capture_ns = vector_ns[index] + (latency + 1) * LINK_PERIOD_NS;
            if (capture_ns >= low_from_ns) begin
                dropped_low++;
            end
            if (capture_ns >= high_from_ns) begin
                dropped_high++;
            end
        end
        reg_read(REG_COUNTERS, data);
        note($sformatf("%s: COUNTERS.dropped %0d, expected %0d to %0d", what, data[15:0], dropped_low,
                       dropped_high));
        if (data[15:0] < dropped_low || data[15:0] > dropped_high) begin
            error($sformatf("%s: COUNTERS.dropped is %0d, expected %0d to %0d late results of the ended test", what,
                            data[15:0], dropped_low, dropped_high));
        end

        // Check the history words: the ended run writes back none, and 206 passed
        if (fail_first) begin
            expect_reg(REG_HIST + 16'(ABORT_FIRST), history_first, '1, {what, ": HIST of 205"});
            expect_reg(REG_HIST + 16'(ABORT_NEXT), history_next, '1, {what, ": HIST of 206"});
        end
        read_status(data);
        if (data[ST_RUNNING] || !data[ST_ABORT]) begin
            error($sformatf("%s: STATUS %h, expected running 0 and abort 1", what, data));
        end
        reg_write(REG_STATUS, 64'h1 << ST_ABORT);
        if (kind == ENDED_BY_LINK_RESET) begin
            reg_write(REG_CTRL, CTRL_FILL_ARM | (64'(ABORT_FIRST) << 8));
        end
        u_tester.result_latency = 6;
        u_tester.fail_burst = -1;
    endtask

    // Abort at many points of 205 and of the pick to 206, then restart at the rise and after a quiet port
    task automatic abort_cases();
        int leads[15] = '{-6, -14, -26, 2, 47, 93, 139, 186, 232, 279, 325, 371, 398, 404, 410};
        string what;
        abort_setup("handler/abort");
        foreach (leads[step]) begin
            if (leads[step] < 0) begin
                what = $sformatf("handler/abort_vectors: CTRL.abort %0d link cycles after hnd_start", -leads[step]);
            end else begin
                what = $sformatf("handler/abort_vectors: CTRL.abort written from vector %0d", leads[step]);
            end
            abort_case(ENDED_BY_ABORT, leads[step], 2.3 * step, 4, 0, RESTART_NONE,
                       {what, ", results 4 link cycles late"});
        end
        foreach (leads[step]) begin
            if (step % 4 == 0 && step > 0) begin
                abort_case(ENDED_BY_ABORT, leads[step], 3.1 * step, 4, 1, RESTART_AT_RISE,
                           $sformatf("handler/abort_restart: CTRL.abort written from vector %0d, hnd_start 1 ns after hnd_done",
                                     leads[step]));
            end
        end
        abort_case(ENDED_BY_ABORT, 100, 0.0, 100, 1, RESTART_AFTER_QUIET,
                   "handler/abort_late_results: CTRL.abort near vector 300, results 100 link cycles late");
    endtask

    // End a test at 205 by a link reset, and restart at the rise of hnd_done or after a quiet port
    task automatic link_reset_cases();
        abort_setup("resets/link_abort");
        abort_case(ENDED_BY_LINK_RESET, 250, 7.5, 4, 1, RESTART_AT_RISE,
                   "resets/link_abort_restart: link reset at vector 250, hnd_start 1 ns after hnd_done");
        abort_case(ENDED_BY_LINK_RESET, 350, 11.0, 100, 1, RESTART_AT_RISE,
                   "resets/link_abort_late_results: link reset at vector 350, results 100 link cycles late");
        abort_case(ENDED_BY_LINK_RESET, 480, 4.0, 100, 1, RESTART_AFTER_QUIET,
                   "resets/link_abort_quiet: link reset at vector 480, results 100 link cycles late");
    endtask

    // End a test at 205 by a core reset alone, while the tester goes on answering 205's vectors 400 link cycles late.
    // The descriptor writes free the cached blocks, so 205 is fetched at the start, and the reset invalidates the
    // tags, so 206 is fetched again after it.
    task automatic core_reset_cases();
        reg_write(REG_STATUS, 64'h1 << ST_ABORT);
        program_desc(ABORT_FIRST, make_desc(299, ABORT_NEXT, 0, 1, 0));
        program_desc(ABORT_NEXT, make_desc(3, ABORT_LAST, 0, 0, 1));
        program_desc(ABORT_LAST, make_desc(0, ABORT_LAST, 0, 0, 1));
        u_tester.flush_fill();
        abort_case(ENDED_BY_CORE_RESET, 500, 6.5, 400, 1, RESTART_AT_RELEASE,
                   "resets/core_abort_late_results: core reset at vector 500, results 400 link cycles late");
    endtask

    // bist

    task automatic test_bist();
        logic [63:0] data;
        real started;
        real deadline;
        watchdog_ns = 3.0e6;

        // Run the BIST from the end of the core reset in bist mode
        note("bist: bist_mode high through reset");
        bist_mode = 1'b1;
        reset_all(CORE_RESET_MIN_NS, LINK_RESET_MIN_NS, SPI_RESET_MIN_NS);
        started = $realtime;
        deadline = started + 1.0e6;
        while (u_tester.done_rises == 0 && $realtime < deadline) begin
            @(posedge clk_link);
        end
        if (u_tester.done_rises == 0) begin
            error("bist: hnd_done did not rise in bist mode");
        end else begin
            note($sformatf("bist: done after %0.1f us, hnd_pass %b", ($realtime - started) / 1000.0,
                           u_tester.pass_at_done));
            if (u_tester.pass_at_done !== 4'b0001) begin
                error($sformatf("bist: hnd_pass %b at hnd_done, expected 0001", u_tester.pass_at_done));
            end
        end
        read_status(data);
        if (!data[ST_BIST_DONE] || !data[ST_BIST_PASS] || data[11:10] != 2'd0) begin
            error($sformatf("bist: STATUS %h, expected bist_done, bist_pass and no failing group", data));
        end

        // Start it with CTRL.bist in func mode
        note("bist: CTRL.bist in func mode");
        bist_mode = 1'b0;
        reset_all(CORE_RESET_MIN_NS, LINK_RESET_MIN_NS, SPI_RESET_MIN_NS);
        read_status(data);
        if (data[ST_BIST_DONE]) begin
            error("bist: bist_done set after a core reset");
        end
        reg_write(REG_CTRL, CTRL_BIST);
        started = $realtime;
        deadline = started + 1.0e6;
        read_status(data);
        while (!data[ST_BIST_DONE] && $realtime < deadline) begin
            read_status(data);
        end
        if (!data[ST_BIST_DONE] || !data[ST_BIST_PASS] || data[11:10] != 2'd0) begin
            error($sformatf("bist: STATUS %h after CTRL.bist, expected bist_done, bist_pass and no failing group", data));
        end else begin
            note($sformatf("bist: done within %0.1f us", ($realtime - started) / 1000.0));
        end

        // Check that the SRAMs serve normal traffic afterwards
        program_desc(8'h11, make_desc(3, 8'h11, 1, 0, 1));
        expect_reg(REG_DESC + 16'h11, make_desc(3, 8'h11, 1, 0, 1), '1, "bist: descriptor after BIST");
        clear_expectations();
        expect_burst(8'h11);
        run_device_test(8'h11, 0, 4'hF, 100000.0, "bist: test after BIST");

        shift_clocks();
        reset_all(CORE_RESET_MIN_NS, LINK_RESET_MIN_NS, SPI_RESET_MIN_NS);
        clear_expectations();
        expect_burst(8'h11);
        run_device_test(8'h11, 0, 4'hF, 100000.0, "bist: test after shift mode");
    endtask

    // Stop clk_link in mid-stream and enter shift mode. The link tree then runs on clk_core, so the waiting vectors
    // must move the pattern pins, each change just after a clk_core rise, while pat_clk stays low. The scan
    // outputs on pat_data[3:0] are not judged, because with the resets high they show the chain-end flops.
    task automatic shift_clocks();
        localparam real SHIFT_PERIOD_NS = 50.0;
        localparam real CLOCK_TO_OUT_NS = 12.0;
        localparam int SHIFT_CYCLES = 20;
        real func_period_ns;
        real late_ns;
        int high_samples;
        int late_changes;
        int changes;
        note("bist/shift_clocks: shift mode at 50 ns with clk_link stopped in mid-stream and every reset held high");
        clear_expectations();
        expect_burst(8'h11);
        start_test(8'h11, 0);
        wait_vectors(4, 50000.0, "bist/shift_clocks");
        u_tester.clock_stopped = 1;
        #(2.0 * LINK_PERIOD_NS);
        u_tester.shift_mode = 1;
        func_period_ns = core_period_ns;
        core_period_ns = SHIFT_PERIOD_NS;
        test_mode = 1'b1;
        scan_en = 1'b1;

        // Time every pattern pin change from the last clk_core rise, leaving out the select's own switch as
        // test_mode rises, and sample every 5 ns over twenty shift clocks after four to settle
        #0.5;
        high_samples = 0;
        late_changes = 0;
        changes = 0;
        late_ns = 0.0;
        fork
            begin
                #(4.0 * SHIFT_PERIOD_NS - 0.5);
                repeat (int'(SHIFT_CYCLES * SHIFT_PERIOD_NS / 5.0)) begin
                    #5.0;
                    if (pat_clk !== 1'b0) begin
                        high_samples++;
                    end
                end
            end
            forever begin
                @(pat_data or pat_valid);
                changes++;
                if ($realtime - core_rise_ns > CLOCK_TO_OUT_NS) begin
                    late_changes++;
                    late_ns = $realtime - core_rise_ns;
                end
            end
        join_any
        disable fork;
        note($sformatf("bist/shift_clocks: pat_clk not low in %0d samples over %0d clk_core cycles", high_samples,
                       SHIFT_CYCLES));
        note($sformatf("bist/shift_clocks: the pattern pins changed %0d times", changes));
        if (high_samples > 0) begin
            error($sformatf("bist/shift_clocks: pat_clk was not low in %0d samples of shift mode", high_samples));
        end
        if (changes == 0) begin
            error("bist/shift_clocks: the pattern pins did not move in shift mode with vectors waiting, so the link tree did not run on clk_core");
        end
        if (late_changes > 0) begin
            error($sformatf("bist/shift_clocks: the pattern pins changed %0d times over %0.1f ns after a clk_core rise, last %0.1f ns",
                            late_changes, CLOCK_TO_OUT_NS, late_ns));
        end

        // Return to func mode, where the resets that follow may act
        test_mode = 1'b0;
        scan_en = 1'b0;
        core_period_ns = func_period_ns;
        u_tester.clock_stopped = 0;
        u_tester.shift_mode = 0;
        #(4.0 * SHIFT_PERIOD_NS);
    endtask

    // collide

    task automatic test_collide();
        localparam int BURST_L = 8'h90;
        localparam int BURST_M = 8'h91;
        localparam logic [7:0] WORD = {2'd3, 6'd9};
        logic [63:0] data;
        logic [63:0] status;
        logic [63:0] old_desc;
        logic [63:0] new_desc;
        logic [15:0] spi_count;
        logic [15:0] base_count;
        logic [15:0] value;
        logic [15:0] count;
        logic [47:0] squares;
        longint start_cycle;
        int offset_ns;
        int capture;
        int requests;
        watchdog_ns = 3.0e6;

        // Read descriptors over SPI while the engine streams from the same SRAM
        note("collide: SPI descriptor access while a burst streams");
        old_desc = make_desc(7, BURST_M, 255, 0, 1);
        new_desc = make_desc(7, BURST_M, 1, 0, 1);
        program_desc(BURST_L, old_desc);
        program_desc(BURST_M, make_desc(0, BURST_M, 0, 0, 1));
        for (int index = 0; index < 2; index++) begin
            program_desc(8'h98 + index, {16'hD0D0, 16'(index), 32'h0});
        end
        clear_expectations();
        expect_burst(BURST_L);
        start_test(BURST_L, 0);
        wait_vectors(16, 50000.0, "collide: stream start");
        for (int index = 0; index < 2; index++) begin
            expect_reg(REG_DESC + 16'h98 + 16'(index), {16'hD0D0, 16'(index), 32'h0}, '1,
                       "collide: descriptor read while streaming");
        end
        expect_reg(REG_DESC + 16'(BURST_M), make_desc(0, BURST_M, 0, 0, 1), '1,
                   "collide: next burst's descriptor read while streaming");

        // Rewrite the streaming burst: the write is held until the test ends, and the stream keeps the old one
        program_desc(BURST_L, new_desc);
        read_status(status);
        if (!status[ST_RUNNING]) begin
            error("collide: the test ended before the rewrite, so the held write was not tested");
        end else if (!status[ST_DESC_BUSY]) begin
            error("collide: desc_busy is 0 after a write to the streaming burst");
        end

        // Read the held descriptor back, which must give the stored word
        expect_reg(REG_DESC + 16'(BURST_L), old_desc, '1, "collide: descriptor read while its write is pending");
        read_status(status);
        if (!status[ST_DESC_BUSY]) begin
            error("collide: desc_busy fell before the read of the held descriptor ended, so the read was not tested");
        end
        finish_spi_test(BURST_L, "collide: stream across a held rewrite of its own descriptor");
        wait_status_clear(ST_DESC_BUSY, 50000.0, "collide: held write of the streaming burst");
        expect_reg(REG_DESC + 16'(BURST_L), new_desc, '1, "collide: held descriptor applied");
        requests = u_tester.fill_requests[BURST_L];
        clear_expectations();
        expect_burst(BURST_L);
        run_device_test(BURST_L, 0, 4'hF, 100000.0, "collide: burst after its rewrite");
        if (u_tester.fill_requests[BURST_L] != requests + 1) begin
            error("collide: the rewritten burst was not filled again");
        end

        // Race an SPI write against a measurement update of the same word, in 5 ns steps
        note("collide: SPI write against a measurement update of one PARAM_HI word");
        for (int step = 0; step < 16; step++) begin
            base_count = 16'h0010 + 16'(step);
            spi_count = 16'h0200 + 16'(step);
            value = 16'h0100 + 16'(step);
            reg_write(REG_PARAM_HI + 16'(WORD), {48'h0, base_count});
            link_cycles(20);

            // Capture the last beat offset_ns after the write's last edge, from 33 ns before to 42 ns after
            offset_ns = -33 + 5 * step;
            capture = (3978 + offset_ns + 19) / 20;
            @(posedge clk_link);
            start_cycle = u_tester.cycle;
            #(20.0 * capture - 3975.0 - offset_ns);
            u_tester.put_measurement(start_cycle + capture - 3, WORD, value);
            reg_write(REG_PARAM_HI + 16'(WORD), {48'h0, spi_count});
            link_cycles(40);
            reg_read(REG_PARAM_HI + 16'(WORD), data);
            count = data[15:0];
            squares = data[63:16];

            // Accept the SPI word, or the update applied to the old word or to the SPI word
            if (count == spi_count && squares == 48'h0) begin
                note($sformatf("collide: last beat %0d ns after the write: SPI write last", offset_ns));
            end else if (count == base_count + 16'd1 && squares == 48'(value) * 48'(value)) begin
                note($sformatf("collide: last beat %0d ns after the write: update last, from the old word", offset_ns));
            end else if (count == spi_count + 16'd1 && squares == 48'(value) * 48'(value)) begin
                note($sformatf("collide: last beat %0d ns after the write: update last, from the SPI word", offset_ns));
            end else begin
                error($sformatf("collide: last beat %0d ns after the write: PARAM_HI reads %h, which neither access explains",
                                offset_ns, data));
            end
        end
    endtask

    // loops

    task automatic test_loops();
        localparam int BURST_SAT = 8'hC0;
        localparam int BURST_WRONG = 8'hC1;
        localparam int BURST_RIGHT = 8'hC2;
        localparam int BURST_NEXT = 8'hC3;
        localparam int VECTORS = 65536;
        localparam int SITE3_FIRST = 16'h2A5C;
        localparam int SITE3_COUNT = 16'h4123;
        localparam logic [63:0] HISTORY = 64'h8000_7FFF_C000_0001;
        logic [95:0] slot;
        logic [63:0] data;
        bit ran;
        bit ended;
        watchdog_ns = 4.0e6;
        run_case(case_name == "" ? "loops" : case_name, 0, ran);

        // Fail site 0 on all 65,536 vectors of one burst, site 1 on its last one only, and site 3 on a run of
        // 16,675 from vector 10,844, then pick on metrics whose thresholds differ from them in one high bit
        note("loops/fail_count_saturates and loops/high_bit_compares: 65,536 vectors in one waiting burst");
        program_desc(BURST_SAT, make_desc(127, BURST_NEXT, 255, 1, 0));
        program_desc(BURST_WRONG, make_desc(0, BURST_WRONG, 0, 0, 1));
        program_desc(BURST_RIGHT, make_desc(255, BURST_RIGHT, 0, 0, 1));
        program_desc(BURST_NEXT, make_desc(0, BURST_NEXT, 0, 0, 1));
        reg_write(REG_HIST + 16'(BURST_SAT), HISTORY);

        // Give slots 0 to 6 one false compare each, which a lost high bit would make true
        slot = make_slot(BURST_SAT, ACTION_JUMP, BURST_WRONG);
        slot[75:72] = 4'b1000;
        slot[65:64] = 2'd2;
        slot[15:0] = 16'(SITE3_COUNT ^ 16'h4000) + 16'd1;
        program_slot(0, slot);
        slot = make_slot(BURST_SAT, ACTION_JUMP, BURST_WRONG);
        slot[75:72] = 4'b1000;
        slot[67:66] = 2'd1;
        slot[31:16] = 16'(SITE3_FIRST ^ 16'h4000);
        program_slot(1, slot);
        slot = make_slot(BURST_SAT, ACTION_JUMP, BURST_WRONG);
        slot[75:72] = 4'b0001;
        slot[65:64] = 2'd2;
        slot[15:0] = 16'h7FFF;
        program_slot(2, slot);
        slot = make_slot(BURST_SAT, ACTION_JUMP, BURST_WRONG);
        slot[75:72] = 4'b0010;
        slot[67:66] = 2'd2;
        slot[31:16] = 16'h7FFE;
        program_slot(3, slot);
        slot = make_slot(BURST_SAT, ACTION_JUMP, BURST_WRONG);
        slot[75:72] = 4'b0100;
        slot[67:66] = 2'd2;
        slot[31:16] = 16'hDFFF;
        program_slot(4, slot);
        slot = make_slot(BURST_SAT, ACTION_JUMP, BURST_WRONG);
        slot[75:72] = 4'b1000;
        slot[71:70] = 2'd1;
        slot[63:48] = HISTORY[63:48] ^ 16'h4000;
        program_slot(5, slot);
        slot = make_slot(BURST_SAT, ACTION_JUMP, BURST_WRONG);
        slot[75:72] = 4'b0001;
        slot[65:64] = 2'd2;
        slot[15:0] = 16'hFFFF;
        program_slot(6, slot);

        // Let slot 7 match on site 3 with every compare one high bit from its threshold
        slot = make_slot(BURST_SAT, ACTION_JUMP, BURST_RIGHT);
        slot[75:72] = 4'b1000;
        slot[65:64] = 2'd1;
        slot[15:0] = 16'(SITE3_COUNT ^ 16'h4000);
        slot[67:66] = 2'd3;
        slot[31:16] = 16'(SITE3_FIRST);
        slot[71:70] = 2'd2;
        slot[63:48] = HISTORY[63:48] ^ 16'h4000;
        program_slot(7, slot);

        clear_expectations();
        expect_burst(BURST_SAT);
        expect_burst(BURST_RIGHT);
        u_tester.fail_from = '{0, VECTORS - 1, 0, SITE3_FIRST};
        u_tester.fail_to = '{VECTORS, VECTORS, 0, SITE3_FIRST + SITE3_COUNT};
        note($sformatf("%s: device test from burst %0d, %0d vectors expected", "loops/high_bit_compares", BURST_SAT,
                       u_tester.expect_vectors.size()));
        start_test(BURST_SAT, 0);

        // Read SITE_FAILS while the picked burst streams, since it then still holds the long burst's counts
        wait_vectors(VECTORS + 1, 3000.0 + 25.0 * VECTORS, "loops/high_bit_compares");
        expect_reg(REG_SITE_FAILS, {16'(SITE3_COUNT), 16'h0000, 16'h0001, 16'hFFFF}, '1,
                   "loops/fail_count_saturates: SITE_FAILS");
        wait_test_end(rises_at_start, 100000.0, "loops/high_bit_compares", ended);
        if (ended && u_tester.pass_at_done !== 4'b0100) begin
            error($sformatf("loops/high_bit_compares: hnd_pass %b, expected 0100", u_tester.pass_at_done));
        end
        check_stream_complete("loops/high_bit_compares");
        u_tester.fail_from = '{0, 0, 0, 0};
        u_tester.fail_to = '{0, 0, 0, 0};
        expect_reg(REG_HIST + 16'(BURST_SAT), HISTORY + 64'h0001_0000_0001_0001, '1,
                   "loops/fail_count_saturates: HIST");
    endtask

    // Peak load at the ports

    // Record what the ports carry in each link cycle of the sustained stream, and report it over the
    // printed peak window, which starts at the second burst. The record only reads the ports, so the
    // stimulus stays as it is.
    initial begin
        longint port_cycle[$];
        bit port_fill[$];
        bit port_fail[$];
        logic [3:0] port_sites[$];
        bit port_meas[$];
        bit port_vector[$];
        logic [31:0] vectors[$];
        logic [15:0] low_half;
        bit low_valid;
        int first;
        int last;
        int start;
        int span;
        int fills;
        int fails;
        int site_fails[4];
        int measurements;
        int vector_total;
        int toggles;
        int gap;
        int longest_gap;
        forever begin
            wait (u_tester.fail_every && u_tester.meas_period > 0);

            // Sample the inputs after the tester drives them, and both pattern halves as the tester does
            while (u_tester.fail_every) begin
                @(posedge clk_link);
                #4.0;
                port_cycle.push_back(u_tester.cycle);
                port_fill.push_back(fill_valid);
                port_fail.push_back(fail_valid);
                port_sites.push_back(fail_valid ? fail_site : 4'h0);
                port_meas.push_back(meas_valid && meas_first);
                #2.0;
                low_half = pat_data;
                low_valid = pat_valid;
                #10.0;
                port_vector.push_back(low_valid && pat_valid);
                if (low_valid && pat_valid) begin
                    vectors.push_back({pat_data, low_half});
                end
            end

            // Find the window from the first vector of the second burst to the last vector
            first = -1;
            last = -1;
            start = -1;
            vector_total = 0;
            foreach (port_cycle[index]) begin
                if (port_vector[index]) begin
                    if (first < 0 && vector_burst(vectors[vector_total]) != vector_burst(vectors[0])) begin
                        first = index;
                        start = vector_total;
                    end
                    last = index;
                    vector_total++;
                end
            end
            if (first < 0 || last - first < 64) begin
                error("workload: the sustained stream has no second burst, so the peak load was not measured");
            end else begin
                span = last - first + 1;
                fills = 0;
                fails = 0;
                site_fails = '{0, 0, 0, 0};
                measurements = 0;
                gap = 0;
                longest_gap = 0;
                for (int index = first; index <= last; index++) begin
                    fills += port_fill[index];
                    fails += port_fail[index];
                    measurements += port_meas[index];
                    for (int site = 0; site < 4; site++) begin
                        site_fails[site] += port_sites[index][site];
                    end
                    gap = port_fill[index] ? 0 : gap + 1;
                    longest_gap = gap > longest_gap ? gap : longest_gap;
                end
                toggles = 0;
                for (int index = start + 1; index < vector_total; index++) begin
                    toggles += $countones(vectors[index] ^ vectors[index - 1]);
                end
                note($sformatf("workload: peak window link cycles %0d to %0d, %0d cycles", port_cycle[first],
                               port_cycle[last], span));
                note($sformatf("workload: peak vectors %0d (%0.4f a link cycle), %0.2f of 32 pattern bits change from one vector to the next",
                               vector_total - start, real'(vector_total - start) / real'(span),
                               real'(toggles) / real'(vector_total - start - 1)));
                note($sformatf("workload: peak fill beats %0d (%0.4f a link cycle, %0.1f cache lines), longest fill pause %0d link cycles",
                               fills, real'(fills) / real'(span), real'(fills) / 4.0, longest_gap));
                note($sformatf("workload: peak fail results %0d (%0.4f a link cycle), failing sites %0d %0d %0d %0d (%0.4f %0.4f %0.4f %0.4f a link cycle)",
                               fails, real'(fails) / real'(span), site_fails[0], site_fails[1], site_fails[2],
                               site_fails[3], real'(site_fails[0]) / real'(span), real'(site_fails[1]) / real'(span),
                               real'(site_fails[2]) / real'(span), real'(site_fails[3]) / real'(span)));
                note($sformatf("workload: peak measurements %0d (one in %0.2f link cycles)", measurements,
                               real'(span) / real'(measurements > 0 ? measurements : 1)));
            end
            port_cycle.delete();
            port_fill.delete();
            port_fail.delete();
            port_sites.delete();
            port_meas.delete();
            port_vector.delete();
            vectors.delete();
        end
    end
