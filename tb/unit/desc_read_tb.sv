// Descriptor read wait testbench

`timescale 1ns / 1ps

module desc_read_tb;

    // The register file takes a request at edge 3 of the specification's
    // count, raises spi_desc_req at edge 4 and writes spi_rdata at the edge
    // that samples spi_desc_ack with the word. DESC is written at edge 8 to
    // 17 (Foothill-ATS specification, SPI read deadline), so the acknowledge
    // must be sampled 4 to 13 edges after the edge that raises spi_desc_req,
    // a wait of 0 to 9 cycles for the SRAM.
    localparam int REQUEST_EDGE = 4;
    localparam int FIRST_ANSWER = 4;
    localparam int LAST_ANSWER = 13;
    localparam int LONGEST_WAIT = LAST_ANSWER - FIRST_ANSWER;
    localparam int LATE_WAIT = 8;

    localparam real CORE_PERIOD_NS = 8.474;
    localparam int WATCHDOG_CYCLES = 400;
    localparam int MAX_MESSAGES = 6;
    localparam int RANDOM_CASES = 8;

    localparam logic [1:0] SPI_OFF = 2'd0;
    localparam logic [1:0] SPI_PRELOAD = 2'd1;
    localparam logic [1:0] SPI_TRAFFIC = 2'd2;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    // Sequencer
    logic         running;
    logic         stop;
    logic         launch;
    logic [7:0]   launch_burst;
    logic         launch_resume;
    wire          burst_start;
    wire          first_push;
    wire  [7:0]   burst_now;
    wire  [7:0]   next_burst;
    wire  [7:0]   skip_burst;
    wire          set_ready;

    // Burst records
    logic         record_room;
    wire          record_open;
    wire  [7:0]   record_burst;
    wire          record_close;
    wire          record_wait;
    wire          record_end;
    wire  [25:0]  record_last_index;

    // Tag lookup
    wire          lookup_req;
    wire  [7:0]   lookup_burst;
    wire  [4:0]   lookup_index;
    wire          lookup_hit;
    wire  [4:0]   lookup_block;

    // Fill controller
    wire          demand_valid;
    wire  [7:0]   demand_burst;
    logic         fill_wr_req;
    logic [1:0]   fill_wr_bank;
    logic [8:0]   fill_wr_addr;
    logic [63:0]  fill_wr_data;
    wire          fill_wr_grant;
    logic         fill_desc_req;
    logic [7:0]   fill_desc_burst;
    wire          fill_desc_grant;
    wire          fill_desc_valid;
    wire  [10:0]  fill_desc_last_line;
    wire          inval_req;
    wire  [7:0]   inval_burst;
    wire          inval_grant;
    wire          fill_tag_want;

    // Cache banks
    wire  [3:0]   cache_req;
    wire  [3:0]   cache_write;
    wire  [35:0]  cache_addr;
    wire  [255:0] cache_wdata;
    logic [255:0] cache_rdata;

    // Descriptor SRAM
    wire          desc_req;
    wire          desc_write;
    wire  [7:0]   desc_addr;
    wire  [63:0]  desc_wdata;
    wire  [63:0]  desc_rdata;

    // Pattern FIFO
    logic [4:0]   pat_free;
    wire          pat_push;
    wire  [31:0]  pat_wdata;

    // SPI descriptor access
    logic         spi_desc_req;
    logic         spi_desc_write;
    logic [7:0]   spi_desc_addr;
    logic [63:0]  spi_desc_wdata;
    wire          spi_desc_ack;
    wire  [63:0]  spi_desc_rdata;
    wire          desc_busy;
    wire          desc_rejected;

    ats_stream dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .bist_active(1'b0),
        .running(running),
        .stop(stop),
        .launch(launch),
        .launch_burst(launch_burst),
        .launch_resume(launch_resume),
        .burst_start(burst_start),
        .first_push(first_push),
        .burst_now(burst_now),
        .next_burst(next_burst),
        .skip_burst(skip_burst),
        .set_ready(set_ready),
        .record_room(record_room),
        .record_open(record_open),
        .record_burst(record_burst),
        .record_close(record_close),
        .record_wait(record_wait),
        .record_end(record_end),
        .record_last_index(record_last_index),
        .lookup_req(lookup_req),
        .lookup_burst(lookup_burst),
        .lookup_index(lookup_index),
        .lookup_hit(lookup_hit),
        .lookup_block(lookup_block),
        .demand_valid(demand_valid),
        .demand_burst(demand_burst),
        .fill_wr_req(fill_wr_req),
        .fill_wr_bank(fill_wr_bank),
        .fill_wr_addr(fill_wr_addr),
        .fill_wr_data(fill_wr_data),
        .fill_wr_grant(fill_wr_grant),
        .fill_desc_req(fill_desc_req),
        .fill_desc_burst(fill_desc_burst),
        .fill_desc_grant(fill_desc_grant),
        .fill_desc_valid(fill_desc_valid),
        .fill_desc_last_line(fill_desc_last_line),
        .inval_req(inval_req),
        .inval_burst(inval_burst),
        .inval_grant(inval_grant),
        .fill_tag_want(fill_tag_want),
        .cache_req(cache_req),
        .cache_write(cache_write),
        .cache_addr(cache_addr),
        .cache_wdata(cache_wdata),
        .cache_rdata(cache_rdata),
        .desc_req(desc_req),
        .desc_write(desc_write),
        .desc_addr(desc_addr),
        .desc_wdata(desc_wdata),
        .desc_rdata(desc_rdata),
        .pat_free(pat_free),
        .pat_push(pat_push),
        .pat_wdata(pat_wdata),
        .spi_desc_req(spi_desc_req),
        .spi_desc_write(spi_desc_write),
        .spi_desc_addr(spi_desc_addr),
        .spi_desc_wdata(spi_desc_wdata),
        .spi_desc_ack(spi_desc_ack),
        .spi_desc_rdata(spi_desc_rdata),
        .desc_busy(desc_busy),
        .desc_rejected(desc_rejected)
    );

    ats_sram #(
        .ADDR_WIDTH(8)
    ) u_desc_ram (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .req(desc_req),
        .write(desc_write),
        .addr(desc_addr),
        .wdata(desc_wdata),
        .rdata(desc_rdata),
        .bist_en(1'b0),
        .bist_req(1'b0),
        .bist_write(1'b0),
        .bist_addr(8'd0),
        .bist_data(1'b0),
        .bist_check(1'b0),
        .bist_expect(1'b0),
        .bist_clear(1'b0),
        .bist_fail()
    );

    always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

    // Settings of the running case
    string case_name;
    logic  traffic_on;
    logic  stream_on;
    logic  engine_on;
    int    fill_gap_max;
    int    fill_drop_share;
    int    write_share;
    int    target_share;
    int    spi_gap_max;
    int    align_offsets;
    int    miss_share;
    int    evict_share;
    int    tag_busy_share;
    int    inval_share;
    int    room_share;
    int    pattern_share;
    int    abort_share;
    int    long_share;
    int    wait_share;
    int    end_share;
    int    case_cycles;

    // Results
    int    cycle;
    int    errors;
    int    case_errors;
    int    reads;
    int    case_reads;
    int    longest_wait;
    int    case_longest_wait;
    int    late_reads;
    int    case_late_reads;
    int    wait_counts [0:15];
    int    starts;
    int    fill_reads;
    int    writes_applied;
    int    writes_refused;
    int    sram_accesses;

    // Step a xorshift generator
    function automatic logic [31:0] scramble(input logic [31:0] value);
        logic [31:0] result;
        result = value ^ (value << 13);
        result = result ^ (result >> 17);
        result = result ^ (result << 5);
        return result;
    endfunction

    // Draw a percentage from one byte of a random word
    function automatic int percent(input logic [31:0] roll, input int field);
        return int'((roll >> (8 * field)) & 32'hFF) * 100 / 256;
    endfunction

    // Count an error and print the first few of each case
    task automatic report(input string message);
        errors = errors + 1;
        case_errors = case_errors + 1;
        if (case_errors <= MAX_MESSAGES) begin
            $display("desc read: FAIL, case %s, cycle %0d, %s", case_name, cycle, message);
        end
    endtask

    // Descriptor words. The engine's fields come from the case's layout,
    // with both loop counts 0, and the loop bounds carry the burst and a
    // write serial, so every word written is distinct.
    logic [10:0] layout_last [0:255];
    logic [7:0]  layout_next [0:255];
    logic        layout_wait [0:255];
    logic        layout_end [0:255];

    function automatic logic [63:0] descriptor_word(input logic [7:0] burst, input logic [19:0] serial);
        logic [63:0] word;
        word = '0;
        word[10:0] = layout_last[burst];
        word[18:11] = layout_next[burst];
        word[27] = layout_wait[burst];
        word[28] = layout_end[burst];
        word[42:29] = {burst, serial[19:14]};
        word[59:46] = serial[13:0];
        word[63] = ^{burst, serial};
        return word;
    endfunction

    function automatic logic [7:0] word_burst(input logic [63:0] word);
        return word[42:35];
    endfunction

    function automatic logic [19:0] word_serial(input logic [63:0] word);
        return {word[34:29], word[59:46]};
    endfunction

    // Count clock edges
    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Track the stored word of each burst at the SRAM port
    logic [19:0] stored_serial [0:255];

    always @(posedge clk) begin
        if (rst_n && desc_req && desc_write) begin
            if (word_burst(desc_wdata) !== desc_addr
                || desc_wdata !== descriptor_word(desc_addr, word_serial(desc_wdata))
                || word_serial(desc_wdata) <= stored_serial[desc_addr]) begin
                report($sformatf("SRAM write of burst %0d carries 0x%016h, which is no newer word of that burst",
                                 desc_addr, desc_wdata));
            end
            stored_serial[desc_addr] <= word_serial(desc_wdata);
            writes_applied <= writes_applied + 1;
        end
    end

    // Count burst starts, and check that none follows another at once
    logic burst_start_before;

    always @(posedge clk) begin
        burst_start_before <= rst_n & burst_start;
        if (rst_n && burst_start && burst_start_before) begin
            report("bursts started in two cycles running");
        end
        if (rst_n && burst_start) begin
            starts <= starts + 1;
        end
    end

    // Drive the sequencer: start tests, launch after each waiting burst, end or abort
    logic [31:0] sequencer_random;
    int          launch_countdown;
    int          end_countdown;
    int          restart_countdown;

    always @(posedge clk) begin
        logic [31:0] roll;
        logic [31:0] value;
        roll = scramble(sequencer_random);
        value = scramble(roll);
        sequencer_random <= value;
        launch <= 1'b0;
        stop <= 1'b0;
        if (!rst_n) begin
            running <= 1'b0;
            launch_burst <= '0;
            launch_resume <= 1'b0;
            launch_countdown <= -1;
            end_countdown <= -1;
            restart_countdown <= 4;
        end else if (!running) begin
            launch_countdown <= -1;
            end_countdown <= -1;
            if (stream_on && restart_countdown == 0) begin
                running <= 1'b1;
                launch <= 1'b1;
                launch_burst <= value[7:0];
                launch_resume <= 1'b0;
            end else if (restart_countdown > 0) begin
                restart_countdown <= restart_countdown - 1;
            end
        end else if (!stream_on || (end_countdown < 0 && int'(roll[9:0]) < abort_share)) begin
            // End the test at once, as an abort does
            stop <= 1'b1;
            running <= 1'b0;
            restart_countdown <= 2 + value[3:0];
        end else begin
            if (end_countdown == 0) begin
                running <= 1'b0;
                restart_countdown <= 2 + value[3:0];
            end else if (end_countdown > 0) begin
                end_countdown <= end_countdown - 1;
            end

            // Pick the next burst some cycles after a waiting burst closes
            if (launch_countdown == 0) begin
                launch <= 1'b1;
                launch_countdown <= -1;
                case (value[9:8])
                    2'd0: launch_burst <= next_burst;
                    2'd1: launch_burst <= skip_burst;
                    default: launch_burst <= value[7:0];
                endcase
                launch_resume <= value[10];
            end else if (launch_countdown > 0) begin
                launch_countdown <= launch_countdown - 1;
            end

            if (record_close && record_end) begin
                end_countdown <= 4 + value[4:0];
            end else if (record_close && record_wait) begin
                launch_countdown <= 5 + value[13:11];
            end
        end
    end

    // Answer tag lookups, and fill a demanded burst some cycles later
    logic [255:0] cached;
    logic [31:0]  tag_random;
    int           demand_countdown;
    logic [7:0]   demand_target;
    logic         tag_busy;
    logic         inval_ready;

    assign lookup_hit = cached[lookup_burst];
    assign lookup_block = lookup_burst[4:0] ^ lookup_index;

    always @(posedge clk) begin
        logic [31:0] roll;
        logic [31:0] value;
        roll = scramble(tag_random);
        value = scramble(roll);
        tag_random <= value;
        if (!rst_n) begin
            demand_countdown <= -1;
            tag_busy <= 1'b0;
            inval_ready <= 1'b0;
        end else begin
            tag_busy <= traffic_on && percent(roll, 0) < tag_busy_share;
            inval_ready <= !traffic_on || percent(roll, 1) < inval_share;
            if (demand_countdown == 0) begin
                cached[demand_target] <= 1'b1;
                demand_countdown <= -1;
            end else if (demand_countdown > 0) begin
                demand_countdown <= demand_countdown - 1;
            end else if (demand_valid && !cached[demand_burst]) begin
                demand_target <= demand_burst;
                demand_countdown <= 6 + value[5:0];
            end
            if (traffic_on && percent(roll, 2) < evict_share && value[15:8] != burst_now && value[15:8] != next_burst
                && !(demand_countdown >= 0 && value[15:8] == demand_target)) begin
                cached[value[15:8]] <= 1'b0;
            end
        end
    end

    // Grant a descriptor write only while the engine leaves the tag port
    // free, and count it as a tag port want, as the fill controller does
    assign inval_grant = inval_req & inval_ready & ~tag_busy & ~lookup_req;
    assign fill_tag_want = tag_busy | (inval_req & inval_ready);

    // Request fill reads, each held until granted
    logic [31:0] fill_random;
    int          fill_pause;
    logic [7:0]  fill_expected [0:7];
    int          fill_head;
    int          fill_count;

    always @(posedge clk) begin
        logic [31:0] roll;
        logic [31:0] value;
        int          count;
        roll = scramble(fill_random);
        value = scramble(roll);
        fill_random <= value;
        count = fill_count;
        if (!rst_n) begin
            fill_desc_req <= 1'b0;
            fill_desc_burst <= '0;
            fill_pause <= 0;
            fill_head <= 0;
            fill_count <= 0;
        end else begin
            // Check each returned length against the granted burst
            if (fill_desc_valid) begin
                if (count == 0) begin
                    report("fill_desc_valid without a granted fill read");
                end else begin
                    if (fill_desc_last_line !== layout_last[fill_expected[fill_head]]) begin
                        report($sformatf("fill read of burst %0d returned last line %0d, expected %0d",
                                         fill_expected[fill_head], fill_desc_last_line,
                                         layout_last[fill_expected[fill_head]]));
                    end
                    fill_head <= (fill_head + 1) % 8;
                    count = count - 1;
                end
            end

            if (fill_desc_req && fill_desc_grant) begin
                fill_expected[(fill_head + fill_count) % 8] <= fill_desc_burst;
                count = count + 1;
                fill_reads <= fill_reads + 1;
            end

            // A burst start sends the fill controller back through its idle
            // and check states, so a withdrawn request stays low two cycles
            if (fill_desc_req && (!traffic_on || (burst_start && percent(roll, 0) < fill_drop_share))) begin
                fill_desc_req <= 1'b0;
                fill_pause <= 1;
            end else if (fill_desc_req && fill_desc_grant) begin
                if (fill_gap_max == 0) begin
                    fill_desc_burst <= value[7:0];
                end else begin
                    fill_desc_req <= 1'b0;
                    fill_pause <= value[15:8] % fill_gap_max;
                end
            end else if (!fill_desc_req && fill_pause > 0) begin
                fill_pause <= fill_pause - 1;
            end else if (!fill_desc_req && traffic_on && fill_gap_max >= 0) begin
                fill_desc_req <= 1'b1;
                fill_desc_burst <= value[7:0];
            end
            fill_count <= count;
        end
    end

    // Request fill writes to the cache banks
    logic [31:0] bank_random;

    always @(posedge clk) begin
        logic [31:0] roll;
        roll = scramble(bank_random);
        bank_random <= roll;
        if (!rst_n) begin
            fill_wr_req <= 1'b0;
        end else if (!fill_wr_req || fill_wr_grant) begin
            fill_wr_req <= traffic_on && percent(roll, 0) < 40;
            fill_wr_bank <= roll[9:8];
            fill_wr_addr <= roll[24:16];
            fill_wr_data <= {2{roll}};
        end
    end

    // Vary the room in the record queue and the pattern FIFO
    logic [31:0] room_random;

    always @(posedge clk) begin
        logic [31:0] roll;
        roll = scramble(room_random);
        room_random <= roll;
        if (!rst_n) begin
            record_room <= 1'b1;
            pat_free <= 5'd16;
        end else begin
            record_room <= !traffic_on || percent(roll, 0) < room_share;
            pat_free <= (!traffic_on || percent(roll, 1) < pattern_share) ? 5'd16 : 5'(roll[19:16]);
            cache_rdata <= {8{roll}};
        end
    end

    // Drive the SPI side as the register file does, holding each access
    // until its acknowledge
    logic [1:0]  spi_mode;
    logic [31:0] spi_random;
    int          spi_pause;
    int          request_cycle;
    logic [19:0] request_serial;
    logic [19:0] write_serial;
    logic [7:0]  last_write_burst;
    int          preload_burst;
    logic        preload_done;
    logic        spi_stuck;
    int          align_since;
    logic        align_armed;
    int          align_countdown;
    int          align_offset;

    always @(posedge clk) begin
        logic [31:0] roll;
        logic [31:0] value;
        int          distance;
        int          waited;
        logic [7:0]  burst;
        logic [19:0] serial;
        logic        raise_read;
        roll = scramble(spi_random);
        raise_read = 1'b0;
        value = scramble(roll);
        spi_random <= value;
        distance = cycle - request_cycle;
        if (!rst_n) begin
            spi_desc_req <= 1'b0;
            spi_desc_write <= 1'b0;
            spi_desc_addr <= '0;
            spi_desc_wdata <= '0;
            spi_pause <= 0;
            write_serial <= 20'd1;
            last_write_burst <= '0;
            preload_burst <= 0;
            preload_done <= 1'b0;
            spi_stuck <= 1'b0;
            align_since <= 0;
            align_armed <= 1'b0;
            align_countdown <= -1;
            align_offset <= 0;
        end else if (spi_desc_req) begin
            if (spi_desc_ack) begin
                spi_desc_req <= 1'b0;
                spi_pause <= (spi_mode == SPI_TRAFFIC && spi_gap_max > 0) ? value[15:0] % spi_gap_max : 0;
                spi_stuck <= 1'b0;
                if (!spi_desc_write) begin
                    waited = distance - FIRST_ANSWER;
                    reads <= reads + 1;
                    case_reads <= case_reads + 1;
                    if (waited >= 0 && waited <= 15) begin
                        wait_counts[waited] <= wait_counts[waited] + 1;
                    end
                    if (waited > longest_wait) begin
                        longest_wait <= waited;
                    end
                    if (waited > case_longest_wait) begin
                        case_longest_wait <= waited;
                    end
                    if (waited >= LATE_WAIT) begin
                        late_reads <= late_reads + 1;
                        case_late_reads <= case_late_reads + 1;
                    end

                    // Check the edge that writes spi_rdata
                    if (distance > LAST_ANSWER) begin
                        report($sformatf("read of DESC[%0d] waited %0d cycles and was written at edge %0d, over the bound of edge %0d (%0d cycles)",
                                         spi_desc_addr, waited, REQUEST_EDGE + distance, REQUEST_EDGE + LAST_ANSWER,
                                         LONGEST_WAIT));
                    end else if (distance < FIRST_ANSWER) begin
                        report($sformatf("read of DESC[%0d] was written at edge %0d, before edge %0d",
                                         spi_desc_addr, REQUEST_EDGE + distance, REQUEST_EDGE + FIRST_ANSWER));
                    end

                    // Check the word: the one stored at the request, or one written while the read waited
                    burst = word_burst(spi_desc_rdata);
                    serial = word_serial(spi_desc_rdata);
                    if (burst !== spi_desc_addr || spi_desc_rdata !== descriptor_word(spi_desc_addr, serial)
                        || serial < request_serial || serial > stored_serial[spi_desc_addr]) begin
                        report($sformatf("read of DESC[%0d] returned 0x%016h, expected serial %0d to %0d of that burst (0x%016h)",
                                         spi_desc_addr, spi_desc_rdata, request_serial, stored_serial[spi_desc_addr],
                                         descriptor_word(spi_desc_addr, stored_serial[spi_desc_addr])));
                    end
                end
            end else if (distance == WATCHDOG_CYCLES) begin
                spi_stuck <= 1'b1;
                $display("desc read: case %s, the access of DESC[%0d] still waits after %0d cycles, so the case stops its traffic",
                         case_name, spi_desc_addr, WATCHDOG_CYCLES);
            end
        end else begin
            if (spi_desc_ack) begin
                report("spi_desc_ack without a request");
            end
            if (spi_pause > 0) begin
                spi_pause <= spi_pause - 1;
            end else if (spi_mode == SPI_PRELOAD && !preload_done && !desc_busy) begin
                // Write every descriptor, one at a time
                if (preload_burst == 256) begin
                    preload_done <= 1'b1;
                end else begin
                    spi_desc_req <= 1'b1;
                    spi_desc_write <= 1'b1;
                    spi_desc_addr <= 8'(preload_burst);
                    spi_desc_wdata <= descriptor_word(8'(preload_burst), write_serial);
                    write_serial <= write_serial + 1'b1;
                    request_cycle <= cycle;
                    preload_burst <= preload_burst + 1;
                end
            end else if (spi_mode == SPI_TRAFFIC && traffic_on) begin
                // Choose the burst: random, streaming, next, or the last written
                case (value[1:0])
                    2'd0: burst = burst_now;
                    2'd1: burst = next_burst;
                    2'd2: burst = last_write_burst;
                    default: burst = value[23:16];
                endcase
                if (percent(roll, 1) >= target_share) begin
                    burst = value[31:24];
                end

                if (align_armed) begin
                    // Read at the chosen offset from a burst start
                    if (align_countdown == 0 || cycle - align_since > 64) begin
                        raise_read = 1'b1;
                    end else if (align_countdown > 0) begin
                        align_countdown <= align_countdown - 1;
                    end else if (burst_start && align_offset == 0) begin
                        raise_read = 1'b1;
                    end else if (burst_start) begin
                        align_countdown <= align_offset - 1;
                    end
                end else if (percent(roll, 0) < write_share) begin
                    spi_desc_req <= 1'b1;
                    spi_desc_write <= 1'b1;
                    spi_desc_addr <= burst;
                    spi_desc_wdata <= descriptor_word(burst, write_serial);
                    write_serial <= write_serial + 1'b1;
                    last_write_burst <= burst;
                    request_cycle <= cycle;
                end else if (align_offsets == 0) begin
                    raise_read = 1'b1;
                end else begin
                    align_armed <= 1'b1;
                    align_since <= cycle;
                    align_countdown <= -1;
                    align_offset <= (align_offset + 1) % align_offsets;
                end

                if (raise_read) begin
                    spi_desc_req <= 1'b1;
                    spi_desc_write <= 1'b0;
                    spi_desc_addr <= burst;
                    request_cycle <= cycle;
                    request_serial <= stored_serial[burst];
                    align_armed <= 1'b0;
                    align_countdown <= -1;
                end
            end
        end
    end

    // Until a read has waited LATE_WAIT cycles, a burst start, the look-ahead,
    // a fill request and an applied write go first, and the read takes every
    // cycle that they leave idle. After that only a burst start goes first.
    logic [15:0] start_seen;
    logic [15:0] fill_seen;
    logic [15:0] write_seen;
    logic [15:0] access_seen;

    always @(posedge clk) begin
        int    position;
        int    waited;
        string users;
        logic  faulty;
        position = cycle - request_cycle - 1;

        // Record the other users in each cycle of a read's wait
        if (rst_n && spi_desc_req && !spi_desc_write && !spi_desc_ack) begin
            if (position >= 0 && position < 16) begin
                start_seen[position] <= record_open;
                fill_seen[position] <= fill_desc_req;
                write_seen[position] <= inval_grant;
            end
            if (position >= 1 && position <= 16) begin
                access_seen[position - 1] <= desc_req;
            end
        end

        // Check the cycle that took the read, then the cycles before it
        if (rst_n && spi_desc_req && !spi_desc_write && spi_desc_ack) begin
            waited = position + 1 - FIRST_ANSWER;
            if (waited >= 0 && waited < LATE_WAIT
                && (start_seen[waited] || fill_seen[waited] || write_seen[waited])) begin
                users = "";
                if (start_seen[waited]) begin
                    users = "burst start";
                end
                if (fill_seen[waited] && users != "") begin
                    users = {users, " and fill read"};
                end else if (fill_seen[waited]) begin
                    users = "fill read";
                end
                if (write_seen[waited] && users != "") begin
                    users = {users, " and descriptor write"};
                end else if (write_seen[waited]) begin
                    users = "descriptor write";
                end
                report($sformatf("read of DESC[%0d] took the SRAM after %0d cycles ahead of the %s, against the late read priority (other users first until a read has waited %0d cycles)",
                                 spi_desc_addr, waited, users, LATE_WAIT));
            end

            // An SRAM access stands for the look-ahead, which has no port
            faulty = 1'b0;
            for (int step = 0; step < waited && step < 16 && !faulty; step++) begin
                if (step < LATE_WAIT && !access_seen[step]) begin
                    faulty = 1'b1;
                    report($sformatf("read of DESC[%0d] left the SRAM idle in cycle %0d of its wait, against the late read priority (a read takes every cycle that the other users leave)",
                                     spi_desc_addr, step));
                end else if (step >= LATE_WAIT && !start_seen[step]) begin
                    faulty = 1'b1;
                    report($sformatf("read of DESC[%0d] still waited in cycle %0d with no burst start, against the late read priority (only a burst start goes first after %0d cycles)",
                                     spi_desc_addr, step, LATE_WAIT));
                end
            end
        end
    end

    // Count refused writes and SRAM accesses
    always @(posedge clk) begin
        if (rst_n && desc_rejected) begin
            writes_refused <= writes_refused + 1;
        end
        if (rst_n && desc_req) begin
            sram_accesses <= sram_accesses + 1;
        end
    end

    task automatic settle(input int count);
        repeat (count) @(posedge clk);
        @(negedge clk);
    endtask

    // Set the quiet defaults that every case starts from
    task automatic clear_settings(input string name);
        case_name = name;
        traffic_on = 1'b0;
        stream_on = 1'b0;
        engine_on = 1'b1;
        fill_gap_max = -1;
        fill_drop_share = 0;
        write_share = 0;
        target_share = 0;
        spi_gap_max = 8;
        align_offsets = 0;
        miss_share = 0;
        evict_share = 0;
        tag_busy_share = 0;
        inval_share = 100;
        room_share = 100;
        pattern_share = 100;
        abort_share = 0;
        long_share = 0;
        wait_share = 0;
        end_share = 0;
        case_cycles = 4000;
    endtask

    // Write the layout, then every descriptor over SPI
    logic [31:0] case_random;

    task automatic load_descriptors();
        logic [31:0] roll;
        for (int burst = 0; burst < 256; burst++) begin
            roll = scramble(case_random);
            case_random = scramble(roll);
            layout_last[burst] = (percent(roll, 0) < long_share) ? 11'(1 + case_random[6:0]) : 11'(case_random[7]);
            layout_next[burst] = case_random[15:8];
            layout_wait[burst] = percent(roll, 1) < wait_share;
            layout_end[burst] = percent(roll, 2) < end_share;
            cached[burst] = percent(roll, 3) >= miss_share;
        end
        spi_mode = SPI_PRELOAD;
        while (!preload_done) begin
            @(negedge clk);
        end
        while (desc_busy) begin
            @(negedge clk);
        end
        spi_mode = SPI_OFF;
    endtask

    // Run one case: load, run the traffic, then let every access finish
    task automatic run_case();
        int start_cycle;
        int start_starts;
        int start_fill_reads;
        int start_writes;
        int start_refused;
        int start_accesses;
        int start_errors;
        int stopped_cycle;

        $display("desc read: case %s", case_name);
        preload_burst = 0;
        preload_done = 1'b0;
        load_descriptors();
        case_reads = 0;
        case_longest_wait = 0;
        case_late_reads = 0;
        start_cycle = cycle;
        start_starts = starts;
        start_fill_reads = fill_reads;
        start_writes = writes_applied;
        start_refused = writes_refused;
        start_accesses = sram_accesses;
        start_errors = errors;
        case_errors = 0;

        spi_mode = SPI_TRAFFIC;
        traffic_on = 1'b1;
        stream_on = engine_on;
        while (cycle - start_cycle < case_cycles && !spi_stuck) begin
            @(negedge clk);
        end

        // Stop the traffic and wait for the last access
        traffic_on = 1'b0;
        stream_on = 1'b0;
        stopped_cycle = cycle;
        while ((spi_desc_req || fill_count != 0 || fill_desc_req || desc_busy || running)
               && cycle - stopped_cycle < WATCHDOG_CYCLES) begin
            @(negedge clk);
        end
        if (spi_desc_req || fill_count != 0 || desc_busy) begin
            report($sformatf("the access of DESC[%0d] was never answered, %0d fill reads outstanding, desc_busy %b",
                             spi_desc_addr, fill_count, desc_busy));
            $display("DESC READ WAIT FAIL: the testbench could not finish case %s", case_name);
            $fatal(1);
        end
        spi_mode = SPI_OFF;
        settle(4);

        $display("desc read: case %s, %0d reads, longest wait %0d cycles, %0d waited %0d or more, %0d starts, %0d fill reads, %0d writes applied, %0d refused, SRAM busy %0d%% of %0d cycles, %0d errors",
                 case_name, case_reads, case_longest_wait, case_late_reads, LATE_WAIT, starts - start_starts,
                 fill_reads - start_fill_reads, writes_applied - start_writes, writes_refused - start_refused,
                 (sram_accesses - start_accesses) * 100 / (cycle - start_cycle), cycle - start_cycle,
                 errors - start_errors);
    endtask

    // Draw every setting of a random case
    task automatic draw_settings(input string name);
        logic [31:0] roll;
        logic [31:0] value;
        clear_settings(name);
        roll = scramble(case_random);
        value = scramble(roll);
        case_random = scramble(value);
        fill_gap_max = (roll[1:0] == 2'd0) ? 0 : (roll[1:0] == 2'd1) ? -1 : int'(roll[5:2]);
        fill_drop_share = (roll[6]) ? 0 : percent(value, 0);
        write_share = percent(roll, 1) / 2;
        target_share = percent(roll, 2);
        spi_gap_max = int'(roll[29:26]);
        align_offsets = roll[30] ? 0 : 5 + int'(value[12:8]);
        miss_share = roll[31] ? 0 : percent(value, 2) / 4;
        evict_share = value[13] ? 0 : 2;
        tag_busy_share = percent(value, 3) / 3;
        inval_share = 30 + percent(case_random, 0) * 7 / 10;
        room_share = value[14] ? 100 : 60 + percent(case_random, 1) * 4 / 10;
        pattern_share = value[15] ? 100 : 50 + percent(case_random, 2) / 2;
        abort_share = value[22] ? 0 : int'(value[21:19]);
        long_share = percent(case_random, 3) / 2;
        wait_share = int'(value[27:23]);
        end_share = value[28] ? 0 : 2;
        case_cycles = 3000;
    endtask

    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        case_random = scramble(32'h5EED_0000 ^ 32'(seed));
        sequencer_random = scramble(case_random ^ 32'h0000_0001);
        tag_random = scramble(case_random ^ 32'h0000_0010);
        fill_random = scramble(case_random ^ 32'h0000_0100);
        bank_random = scramble(case_random ^ 32'h0000_1000);
        room_random = scramble(case_random ^ 32'h0001_0000);
        spi_random = scramble(case_random ^ 32'h0010_0000);
        cycle = 0;
        errors = 0;
        reads = 0;
        longest_wait = 0;
        late_reads = 0;
        starts = 0;
        fill_reads = 0;
        writes_applied = 0;
        writes_refused = 0;
        sram_accesses = 0;
        for (int count = 0; count < 16; count++) begin
            wait_counts[count] = 0;
        end
        for (int burst = 0; burst < 256; burst++) begin
            stored_serial[burst] = '0;
        end
        spi_mode = SPI_OFF;
        clear_settings("reset");
        $display("desc read: seed %0d, bound: spi_rdata written at edge %0d to %0d, a wait of at most %0d cycles",
                 seed, REQUEST_EDGE + FIRST_ANSWER, REQUEST_EDGE + LAST_ANSWER, LONGEST_WAIT);

        // Release the reset between clock edges
        settle(4);
        rst_n = 1'b1;
        settle(2);

        // Reads with nothing else on the SRAM
        clear_settings("idle");
        engine_on = 1'b0;
        case_cycles = 1000;
        run_case();

        // One-line bursts back to back, each with its start and look-ahead
        clear_settings("stream");
        run_case();

        // Descriptor writes pending behind the stream
        clear_settings("stream_writes");
        write_share = 40;
        target_share = 40;
        inval_share = 60;
        run_case();

        // Fill reads a few cycles apart, each withdrawn at a burst start
        clear_settings("fill_spaced");
        fill_gap_max = 12;
        fill_drop_share = 100;
        write_share = 30;
        target_share = 30;
        run_case();

        // Fill reads asked again at once, and withdrawn at each burst start as the fill controller does
        clear_settings("fill_restarts");
        fill_gap_max = 0;
        fill_drop_share = 100;
        write_share = 40;
        target_share = 20;
        run_case();

        // Fill reads asked again at once after each grant
        clear_settings("fill_back_to_back");
        fill_gap_max = 0;
        run_case();

        // Reads at every offset from a burst start, under all the traffic
        clear_settings("offset_sweep");
        fill_gap_max = 0;
        write_share = 25;
        target_share = 50;
        spi_gap_max = 0;
        align_offsets = 20;
        case_cycles = 8000;
        run_case();

        // Waiting bursts, picks and resumes
        clear_settings("picks");
        fill_gap_max = 0;
        write_share = 30;
        target_share = 50;
        wait_share = 25;
        end_share = 2;
        long_share = 20;
        align_offsets = 12;
        run_case();

        // Misses, retries, a full record queue and a busy tag port
        clear_settings("misses");
        fill_gap_max = 0;
        write_share = 30;
        target_share = 30;
        miss_share = 30;
        evict_share = 3;
        tag_busy_share = 30;
        inval_share = 50;
        room_share = 70;
        pattern_share = 60;
        long_share = 30;
        align_offsets = 9;
        run_case();

        // Aborts in mid-burst
        clear_settings("aborts");
        fill_gap_max = 2;
        write_share = 30;
        target_share = 40;
        abort_share = 4;
        wait_share = 10;
        long_share = 30;
        run_case();

        // Random settings from the seed
        for (int index = 0; index < RANDOM_CASES; index++) begin
            draw_settings($sformatf("random_%0d", index));
            run_case();
        end

        $display("desc read: waits over all reads (cycles: reads)");
        for (int count = 0; count < 16; count++) begin
            if (wait_counts[count] != 0) begin
                $display("desc read:   %2d: %0d", count, wait_counts[count]);
            end
        end

        // Require reads held to the late priority, or the bound went untested
        if (late_reads == 0) begin
            report($sformatf("no read waited %0d cycles, so the traffic never tested the bound", LATE_WAIT));
        end

        if (errors == 0) begin
            $display("DESC READ WAIT PASS: %0d reads, longest wait %0d cycles (bound %0d), %0d waited %0d or more",
                     reads, longest_wait, LONGEST_WAIT, late_reads, LATE_WAIT);
            $finish;
        end else begin
            $display("DESC READ WAIT FAIL: %0d errors, %0d reads, longest wait %0d cycles (bound %0d)",
                     errors, reads, longest_wait, LONGEST_WAIT);
            $fatal(1);
        end
    end

endmodule
