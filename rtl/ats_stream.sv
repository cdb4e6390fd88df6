// Stream engine

module ats_stream (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_enable,
    input  wire          bist_active,

    // Sequencer
    input  wire          running,
    input  wire          stop,
    input  wire          launch,
    input  wire  [7:0]   launch_burst,
    input  wire          launch_resume,
    output logic         burst_start,
    output wire          first_push,
    output logic [7:0]   burst_now,
    output wire  [7:0]   next_burst,
    output logic [7:0]   skip_burst,
    output logic         set_ready,

    // Burst records
    input  wire          record_room,
    output wire          record_open,
    output wire  [7:0]   record_burst,
    output wire          record_close,
    output wire          record_wait,
    output wire          record_end,
    output wire  [25:0]  record_last_index,

    // Tag lookup
    output wire          lookup_req,
    output wire  [7:0]   lookup_burst,
    output wire  [4:0]   lookup_index,
    input  wire          lookup_hit,
    input  wire  [4:0]   lookup_block,

    // Fill controller
    output wire          demand_valid,
    output wire  [7:0]   demand_burst,
    input  wire          fill_wr_req,
    input  wire  [1:0]   fill_wr_bank,
    input  wire  [8:0]   fill_wr_addr,
    input  wire  [63:0]  fill_wr_data,
    output wire          fill_wr_grant,
    input  wire          fill_desc_req,
    input  wire  [7:0]   fill_desc_burst,
    output wire          fill_desc_grant,
    output wire          fill_desc_valid,
    output wire  [10:0]  fill_desc_last_line,
    output wire          inval_req,
    output wire  [7:0]   inval_burst,
    input  wire          inval_grant,
    input  wire          fill_tag_want,

    // Cache banks
    output logic [3:0]   cache_req,
    output logic [3:0]   cache_write,
    output logic [35:0]  cache_addr,
    output wire  [255:0] cache_wdata,
    input  wire  [255:0] cache_rdata,

    // Descriptor SRAM
    output logic         desc_req,
    output logic         desc_write,
    output logic [7:0]   desc_addr,
    output wire  [63:0]  desc_wdata,
    input  wire  [63:0]  desc_rdata,

    // Pattern FIFO
    input  wire  [4:0]   pat_free,
    output wire          pat_push,
    output wire  [31:0]  pat_wdata,

    // SPI descriptor access
    input  wire          spi_desc_req,
    input  wire          spi_desc_write,
    input  wire  [7:0]   spi_desc_addr,
    input  wire  [63:0]  spi_desc_wdata,
    output wire          spi_desc_ack,
    output wire  [63:0]  spi_desc_rdata,
    output wire          desc_busy,
    output logic         desc_rejected
);

    typedef enum logic [1:0] {
        IDLE,
        START,
        RUN
    } mode_t;

    typedef enum logic [1:0] {
        READ_CURRENT,
        READ_AHEAD,
        READ_FILL,
        READ_SPI
    } read_kind_t;

    mode_t       mode;
    logic [7:0]  start_key;
    logic        missed;
    logic        resume_valid;
    logic [7:0]  resume;

    // Descriptor of the streaming burst
    logic [10:0] last_line;
    logic [7:0]  next_field;
    logic        wait_flag;
    logic        end_flag;
    logic [6:0]  l1_start;
    logic [6:0]  l1_end;
    logic [2:0]  l1_count;
    logic [6:0]  l2_start;
    logic [6:0]  l2_end;
    logic [2:0]  l2_count;
    logic        desc_ready;
    wire         desc_clk;
    logic        ahead_busy;

    // Line walk
    logic [10:0] line;
    logic [4:0]  block;
    logic        block_ok;
    logic        issued;
    logic        first_line;
    logic [2:0]  l1_left;
    logic [2:0]  l2_left;
    logic [7:0]  repeat_left;
    logic [24:0] line_total;
    logic        total_low_full;
    logic [10:0] following_line;
    logic        burst_done;
    logic        l1_jump;
    logic        close_valid;
    logic        close_wait;
    logic        close_end;
    logic        l2_jump;
    logic        repeat_jump;

    // Bank reads in flight, from the registered request at the bank
    logic        present_valid;
    logic [1:0]  present_bank;
    logic        present_first;
    logic        read1_valid;
    logic [1:0]  read1_bank;
    logic        read1_first;
    logic        read2_valid;
    logic [1:0]  read2_bank;
    logic        read2_first;
    logic        high_valid;
    logic [1:0]  high_bank;
    logic        room;
    wire  [3:0]  in_flight;

    // Descriptor reads in flight
    logic        return0_valid;
    read_kind_t  return0_kind;
    logic        return1_valid;
    read_kind_t  return1_kind;
    logic        return2_valid;
    read_kind_t  return2_kind;

    // SPI
    logic        pending_valid;
    logic [7:0]  pending_addr;
    logic [63:0] pending_data;
    logic        spi_read_busy;
    logic [3:0]  spi_read_wait;
    logic        spi_write_ack;
    wire         spi_read_waiting;
    wire         spi_read_late;
    wire         spi_read_ack;
    wire         spi_idle;
    wire         spi_read_go;
    wire         spi_write_take;
    logic        pending_held;

    // Cycle decisions
    wire         attempt;
    wire  [7:0]  attempt_burst;
    wire         start_now;
    wire         need_block;
    wire  [4:0]  issue_block;
    wire  [1:0]  issue_bank;
    wire         issue;
    wire         advance;
    wire         ahead_want;
    wire         bank_clash;
    wire  [8:0]  issue_addr;
    logic        fill_want_seen;
    logic        retry_turn;
    wire         read_may;
    logic        desc_take;
    logic        desc_store;
    logic [7:0]  desc_key;
    read_kind_t  desc_kind;

    assign next_burst = resume_valid ? resume : next_field;

    // Start a burst when its first block is found. A retry after a miss runs
    // every other cycle and skips a cycle that follows one in which the fill
    // controller wanted the tag port, or the fill could never end. Both
    // conditions are registered, which keeps the tag port's arbitration out
    // of the lookup path.
    assign attempt = ((mode == IDLE) & launch) | ((mode == START) & retry_turn & ~fill_want_seen);
    assign attempt_burst = (mode == IDLE) ? launch_burst : start_key;
    assign start_now = attempt & lookup_hit & record_room & ~bist_active & ~stop;
    assign need_block = (mode == RUN) & ~block_ok & ~issued;

    // Take the lookup key from registers under the mode alone. While a retry
    // waits in START, burst_now equals start_key, and an attempt always
    // looks up position 0.
    assign lookup_req = attempt | need_block;
    assign lookup_burst = (mode == IDLE) ? launch_burst : burst_now;
    assign lookup_index = (mode == RUN) ? line[10:6] : 5'd0;

    assign demand_valid = (mode == START) & missed;
    assign demand_burst = start_key;

    // Issue a line read when the pattern FIFO has room for it. A read may
    // follow from registers alone, and the fill write yields to it on a bank
    // whether or not the lookup hits, so that the write grant does not wait
    // for the tag compare.
    assign issue_block = (block_ok & ~attempt) ? block : lookup_block;
    assign issue_bank = attempt ? 2'd0 : line[1:0];
    assign issue_addr = {issue_block, line[5:2] & {4{~attempt}}};
    assign bank_clash = read1_valid & (read1_bank == issue_bank);
    assign read_may = ~bist_active & room & ~bank_clash & (attempt | ((mode == RUN) & ~issued));
    assign issue = read_may & (start_now | ((mode == RUN) & ~issued & (block_ok | lookup_hit)));
    assign advance = (mode == RUN) & issued & desc_ready;

    // Pick the next line: inner loop, outer loop, repeat, end, or onwards
    always_comb begin
        l1_jump = (line == {l1_end, 4'hF}) & (l1_left != 3'd0);
        l2_jump = ~l1_jump & (line == {l2_end, 4'hF}) & (l2_left != 3'd0);
        repeat_jump = ~l1_jump & ~l2_jump & (line == last_line) & (repeat_left != 8'd0);
        burst_done = ~l1_jump & ~l2_jump & (line == last_line) & (repeat_left == 8'd0);
        if (l1_jump) begin
            following_line = {l1_start, 4'h0};
        end else if (l2_jump) begin
            following_line = {l2_start, 4'h0};
        end else if (repeat_jump) begin
            following_line = '0;
        end else begin
            following_line = line + 1'b1;
        end
    end

    // Burst records. The close goes out a cycle after the last line is
    // issued, because the line count takes each issue a cycle late to keep
    // the tag compare out of its enable. The burst's first result comes back
    // far later than that.
    assign record_open = start_now;
    assign record_burst = attempt_burst;
    assign record_close = close_valid;
    assign record_wait = close_wait;
    assign record_end = close_end;
    assign record_last_index = {line_total, 1'b1};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_valid <= 1'b0;
            close_wait <= 1'b0;
            close_end <= 1'b0;
        end else begin
            close_valid <= advance & burst_done & ~stop;
            close_wait <= wait_flag;
            close_end <= end_flag;
        end
    end

    // Stream control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= IDLE;
            start_key <= '0;
            missed <= 1'b0;
            burst_now <= '0;
            resume_valid <= 1'b0;
            resume <= '0;
            burst_start <= 1'b0;
            line <= '0;
            block <= '0;
            block_ok <= 1'b0;
            issued <= 1'b0;
            first_line <= 1'b0;
            fill_want_seen <= 1'b0;
            retry_turn <= 1'b1;
        end else begin
            burst_start <= start_now;
            fill_want_seen <= fill_tag_want;
            retry_turn <= (mode == START) ? ~retry_turn : 1'b1;

            if (stop) begin
                mode <= IDLE;
                missed <= 1'b0;
                issued <= 1'b0;
            end else if (start_now) begin
                mode <= RUN;
                missed <= 1'b0;
                burst_now <= attempt_burst;
                line <= '0;
                block <= lookup_block;
                block_ok <= 1'b1;
                issued <= issue;
                first_line <= ~issue;
            end else if (attempt) begin
                // Wait here on the tag state after a miss
                mode <= START;
                start_key <= attempt_burst;
                burst_now <= attempt_burst;
                missed <= missed | ~lookup_hit;
            end else if (mode == RUN) begin
                if (need_block && lookup_hit) begin
                    block <= lookup_block;
                    block_ok <= 1'b1;
                end
                if (issue) begin
                    issued <= 1'b1;
                    first_line <= 1'b0;
                end
                if (advance) begin
                    issued <= 1'b0;
                    if (burst_done) begin
                        if (wait_flag || end_flag) begin
                            mode <= IDLE;
                        end else begin
                            mode <= START;
                            start_key <= next_burst;
                            burst_now <= next_burst;
                            resume_valid <= 1'b0;
                        end
                    end else begin
                        line <= following_line;
                        block_ok <= following_line[10:6] == line[10:6];
                    end
                end
            end

            // A pick sets or clears the resume burst
            if (launch && mode == IDLE && !stop) begin
                resume_valid <= launch_resume;
                resume <= next_burst;
            end
        end
    end

    // Count the burst's lines less one from the registered read, in two
    // parts with a registered carry so that no 25-bit carry chain is needed.
    // A start without a read loads all ones, so that its first read makes
    // the count zero.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_total <= '0;
            total_low_full <= 1'b0;
        end else if (burst_start) begin
            line_total <= present_valid ? 25'd0 : {25{1'b1}};
            total_low_full <= ~present_valid;
        end else if (present_valid) begin
            line_total[7:0] <= line_total[7:0] + 1'b1;
            if (total_low_full) begin
                line_total[24:8] <= line_total[24:8] + 1'b1;
            end
            total_low_full <= line_total[7:0] == 8'hFE;
        end
    end

    // Loop passes and plays left
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_left <= '0;
            l2_left <= '0;
            repeat_left <= '0;
        end else if (return2_valid && return2_kind == READ_CURRENT) begin
            l1_left <= desc_rdata[45:43];
            l2_left <= desc_rdata[62:60];
            repeat_left <= desc_rdata[26:19];
        end else if (advance) begin
            if (l1_jump) begin
                l1_left <= l1_left - 1'b1;
            end else if (l2_jump) begin
                l2_left <= l2_left - 1'b1;
                l1_left <= l1_count;
            end else if (repeat_jump) begin
                repeat_left <= repeat_left - 1'b1;
                l1_left <= l1_count;
                l2_left <= l2_count;
            end
        end
    end

    // Descriptor of the streaming burst, two cycles after its start. The
    // gate also opens in reset, so that the clear needs no reset edge.
    ats_clock_gate u_desc_gate (
        .clk(clk),
        .enable((return2_valid & (return2_kind == READ_CURRENT)) | ~rst_n),
        .test_enable(test_enable),
        .gated_clk(desc_clk)
    );

    always_ff @(posedge desc_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_line <= '0;
            next_field <= '0;
            wait_flag <= 1'b0;
            end_flag <= 1'b0;
            l1_start <= '0;
            l1_end <= '0;
            l1_count <= '0;
            l2_start <= '0;
            l2_end <= '0;
            l2_count <= '0;
        end else begin
            last_line <= desc_rdata[10:0];
            next_field <= desc_rdata[18:11];
            wait_flag <= desc_rdata[27];
            end_flag <= desc_rdata[28];
            l1_start <= desc_rdata[35:29];
            l1_end <= desc_rdata[42:36];
            l1_count <= desc_rdata[45:43];
            l2_start <= desc_rdata[52:46];
            l2_end <= desc_rdata[59:53];
            l2_count <= desc_rdata[62:60];
        end
    end

    // Look-ahead of the next burst's descriptor, for the skip destination
    assign ahead_want = (mode == RUN) & desc_ready & ~set_ready & ~ahead_busy & ~spi_read_late;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_ready <= 1'b0;
            set_ready <= 1'b0;
            ahead_busy <= 1'b0;
            skip_burst <= '0;
        end else begin
            if (start_now) begin
                desc_ready <= 1'b0;
                set_ready <= 1'b0;
                ahead_busy <= 1'b0;
            end else begin
                if (return2_valid && return2_kind == READ_CURRENT) begin
                    desc_ready <= 1'b1;
                end
                if (ahead_want && !bist_active) begin
                    ahead_busy <= 1'b1;
                end
                if (return2_valid && return2_kind == READ_AHEAD && ahead_busy) begin
                    ahead_busy <= 1'b0;
                    set_ready <= 1'b1;
                    skip_burst <= desc_rdata[18:11];
                end
            end
            if (launch || (advance && burst_done && !wait_flag && !end_flag)) begin
                desc_ready <= 1'b0;
                set_ready <= 1'b0;
            end
        end
    end

    // Descriptor SRAM: stream, then fill controller, then SPI. An SPI read
    // that has waited eight cycles goes ahead of all but a burst start,
    // which never comes in two cycles running, so that its word is back
    // long before the SPI side loads it.
    assign fill_desc_grant = fill_desc_req & ~start_now & ~ahead_want & ~bist_active & ~spi_read_late;
    assign spi_idle = ~spi_read_busy & ~spi_desc_ack;
    assign inval_burst = pending_addr;
    assign spi_read_waiting = spi_desc_req & ~spi_desc_write & spi_idle;
    assign spi_read_late = spi_read_wait[3];
    assign spi_read_go = spi_read_waiting & ~inval_grant & ~start_now & ~ahead_want
                       & (~fill_desc_req | spi_read_late) & ~bist_active;
    assign spi_write_take = spi_desc_req & spi_desc_write & spi_idle;

    // Hold a write of the streaming or next burst. While the engine waits
    // in START, the waiting burst's next field is not read until it
    // starts, so only it and a pending resume burst are held. Elsewhere
    // every write waits until the started burst's descriptor is in.
    always_comb begin
        if (mode == START) begin
            pending_held = running & ((pending_addr == burst_now) | (resume_valid & (pending_addr == resume)));
        end else begin
            pending_held = running & ((pending_addr == burst_now) | (pending_addr == next_burst) | ~desc_ready);
        end
    end

    assign inval_req = pending_valid & ~pending_held & ~launch & ~ahead_want & ~fill_desc_req & ~bist_active & ~spi_read_late;

    // Choose the descriptor access of this cycle, presented from registers
    // in the next one
    always_comb begin
        desc_take = 1'b0;
        desc_store = 1'b0;
        desc_key = spi_desc_addr;
        desc_kind = READ_SPI;
        if (bist_active) begin
            desc_take = 1'b0;
        end else if (start_now) begin
            desc_take = 1'b1;
            desc_key = attempt_burst;
            desc_kind = READ_CURRENT;
        end else if (ahead_want) begin
            desc_take = 1'b1;
            desc_key = next_burst;
            desc_kind = READ_AHEAD;
        end else if (fill_desc_grant) begin
            desc_take = 1'b1;
            desc_key = fill_desc_burst;
            desc_kind = READ_FILL;
        end else if (inval_grant) begin
            desc_take = 1'b1;
            desc_store = 1'b1;
            desc_key = pending_addr;
        end else if (spi_read_go) begin
            desc_take = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_req <= 1'b0;
            desc_write <= 1'b0;
            desc_addr <= '0;
        end else begin
            desc_req <= desc_take;
            desc_write <= desc_store;
            if (desc_take) begin
                desc_addr <= desc_key;
            end
        end
    end

    // The pending word holds until the cycle after its write is presented
    assign desc_wdata = pending_data;

    // Route the read data three cycles on
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return0_valid <= 1'b0;
            return0_kind <= READ_CURRENT;
            return1_valid <= 1'b0;
            return1_kind <= READ_CURRENT;
            return2_valid <= 1'b0;
            return2_kind <= READ_CURRENT;
        end else begin
            return0_valid <= desc_take & ~desc_store;
            return0_kind <= desc_kind;
            return1_valid <= return0_valid;
            return1_kind <= return0_kind;
            return2_valid <= return1_valid;
            return2_kind <= return1_kind;
        end
    end

    assign fill_desc_valid = return2_valid & (return2_kind == READ_FILL);
    assign fill_desc_last_line = desc_rdata[10:0];

    // SPI writes go through the pending register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_addr <= '0;
            pending_data <= '0;
            spi_read_busy <= 1'b0;
            spi_read_wait <= '0;
            spi_write_ack <= 1'b0;
            desc_rejected <= 1'b0;
        end else begin
            spi_write_ack <= spi_write_take;
            desc_rejected <= spi_write_take & pending_valid;
            if (spi_write_take && !pending_valid) begin
                pending_valid <= 1'b1;
                pending_addr <= spi_desc_addr;
                pending_data <= spi_desc_wdata;
            end else if (inval_grant) begin
                pending_valid <= 1'b0;
            end
            if (spi_read_go) begin
                spi_read_busy <= 1'b1;
            end else if (spi_read_ack) begin
                spi_read_busy <= 1'b0;
            end

            // Count the cycles that a read waits for the SRAM
            if (!spi_read_waiting || spi_read_go) begin
                spi_read_wait <= '0;
            end else if (!spi_read_late) begin
                spi_read_wait <= spi_read_wait + 1'b1;
            end
        end
    end

    assign spi_read_ack = return2_valid & (return2_kind == READ_SPI);
    assign spi_desc_ack = spi_write_ack | spi_read_ack;
    assign spi_desc_rdata = desc_rdata;
    assign desc_busy = pending_valid;

    // Cache banks: a stream read goes first, a fill write waits
    assign fill_wr_grant = fill_wr_req & ~bist_active & ~(read_may & (issue_bank == fill_wr_bank));

    // Present each bank's request from registers. The write data comes
    // straight from the fill controller's line buffer, which holds until the
    // cycle after its grant.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cache_req <= '0;
            cache_write <= '0;
            cache_addr <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                logic read_here;
                logic write_here;
                read_here = issue & (issue_bank == 2'(bank));
                write_here = fill_wr_grant & (fill_wr_bank == 2'(bank));
                cache_req[bank] <= read_here | write_here;
                cache_write[bank] <= write_here;
                if (read_here) begin
                    cache_addr[9*bank +: 9] <= issue_addr;
                end else if (write_here) begin
                    cache_addr[9*bank +: 9] <= fill_wr_addr;
                end
            end
        end
    end

    assign cache_wdata = {4{fill_wr_data}};

    // Room in the pattern FIFO for one more line
    assign in_flight = {2'b00, present_valid, 1'b0} + {2'b00, read1_valid, 1'b0} + {2'b00, read2_valid, 1'b0}
                     + {3'b000, high_valid};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room <= 1'b0;
        end else begin
            room <= {1'b0, pat_free} >= ({2'b00, in_flight} + 6'd2);
        end
    end

    // Push the low vector with the bank data, the high one a cycle later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present_valid <= 1'b0;
            present_bank <= '0;
            present_first <= 1'b0;
            read1_valid <= 1'b0;
            read1_bank <= '0;
            read1_first <= 1'b0;
            read2_valid <= 1'b0;
            read2_bank <= '0;
            read2_first <= 1'b0;
            high_valid <= 1'b0;
            high_bank <= '0;
        end else if (stop) begin
            present_valid <= 1'b0;
            read1_valid <= 1'b0;
            read2_valid <= 1'b0;
            high_valid <= 1'b0;
        end else begin
            present_valid <= issue;
            present_bank <= issue_bank;
            present_first <= start_now | first_line;
            read1_valid <= present_valid;
            read1_bank <= present_bank;
            read1_first <= present_first;
            read2_valid <= read1_valid;
            read2_bank <= read1_bank;
            read2_first <= read1_first;
            high_valid <= read2_valid;
            high_bank <= read2_bank;
        end
    end

    assign pat_push = read2_valid | high_valid;
    assign pat_wdata = read2_valid ? cache_rdata[64*read2_bank +: 32] : cache_rdata[64*high_bank + 32 +: 32];
    assign first_push = read2_valid & read2_first;

endmodule
