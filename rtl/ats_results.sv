// Result counters

module ats_results (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         owed_rst_n,
    input  wire         test_enable,
    input  wire         bist_active,
    input  wire         flush,

    // Vectors written into the pattern FIFO
    input  wire         vector_push,

    // Fail FIFO
    input  wire         fail_empty,
    input  wire  [8:0]  fail_data,
    output logic        fail_pop,

    // Burst records from the stream engine
    input  wire         record_open,
    input  wire  [7:0]  record_burst,
    input  wire         record_close,
    input  wire         record_wait,
    input  wire         record_end,
    input  wire  [25:0] record_last_index,
    output logic        record_room,

    // Burst end
    output logic        burst_end,
    output logic        end_wait,
    output logic        end_last,
    output logic [3:0]  end_meas_count,
    output logic [3:0]  end_failed,
    output logic        freeze,
    output logic        dropped_event,

    // Metrics
    output logic [63:0] fail_count,
    output logic [63:0] first_fail,
    output logic [63:0] history,
    output logic [63:0] site_fails,

    // History SRAM
    output logic        hist_req,
    output logic        hist_write,
    output logic [7:0]  hist_addr,
    output logic [63:0] hist_wdata,
    input  wire  [63:0] hist_rdata,

    // SPI and clear access
    input  wire         spi_hist_req,
    input  wire         spi_hist_write,
    input  wire  [7:0]  spi_hist_addr,
    input  wire  [63:0] spi_hist_wdata,
    output wire         spi_hist_ack,
    output wire  [63:0] spi_hist_rdata,
    input  wire         clear_hist_req,
    input  wire  [7:0]  clear_hist_addr,
    output wire         clear_hist_ack
);

    localparam logic [15:0] NO_FAIL = 16'hFFFF;
    localparam logic [15:0] LAST_INDEX = 16'hFFFE;

    // Record queue
    logic [7:0]  queue_burst [4];
    logic        queue_closed [4];
    logic        queue_wait [4];
    logic        queue_end [4];
    logic [25:0] queue_last [4];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  count;

    // Head record progress
    logic [25:0] result_index;
    logic        index_low_full;
    logic        first_pending;
    logic        last_next;
    logic        freeze_next;
    wire         head_valid;
    wire         head_last;
    wire         pop_counted;
    wire         pop_stale;
    wire         pop_owed;
    wire         pop_last;
    wire         engine_read;
    logic        hold_first;
    logic        hold_second;
    wire  [1:0]  close_entry;
    wire         close_head;
    wire  [24:0] head_line;
    wire         line_match;
    wire         close_line_match;
    logic        last_after;
    logic        freeze_after;

    // Results owed, and those of an ended test still to drop
    logic [15:0] owed;
    logic [15:0] discard;
    logic        discarding;
    wire  [15:0] owed_next;

    // Popped result
    logic        taken;
    logic        taken_first;
    logic        taken_last;
    logic        taken_wait;
    logic        taken_end;
    logic [3:0]  taken_sites;
    logic [3:0]  taken_meas;
    logic [25:0] taken_index;
    logic [7:0]  taken_burst;

    // Metrics update
    logic [63:0] next_count;
    logic [63:0] next_first;
    logic [3:0]  next_failed;
    logic [7:0]  end_burst;
    logic        read_delay;
    logic        history_fresh;
    logic [63:0] history_word;
    logic [63:0] history_saved;
    logic [63:0] history_update;
    wire         metric_clk;
    wire         history_clk;
    wire         fails_clk;

    // Side access
    logic        side_first;
    logic        side_second;
    logic        side_spi;
    logic        side_read;
    wire         side_grant;
    wire         side_is_clear;

    assign head_valid = count != 3'd0;
    assign head_last = last_next;
    assign record_room = count != 3'd4;

    // Pop as soon as a result waits, two cycles apart after a burst's last
    assign fail_pop = ~fail_empty & ~hold_first & ~hold_second & ~bist_active;
    assign pop_stale = fail_pop & fail_data[8];
    assign pop_owed = fail_pop & ~fail_data[8];
    assign pop_counted = pop_owed & head_valid & ~flush & ~discarding;
    assign pop_last = pop_counted & head_last;
    assign engine_read = pop_counted & first_pending;

    // Nothing may be evicted from the last result of a waiting burst until the pick
    assign freeze = (pop_counted & freeze_next)
                  | (taken & taken_last & taken_wait & ~taken_end)
                  | (burst_end & end_wait & ~end_last);

    // Count the results owed for vectors sent. A flush ends the test that
    // every one of them belongs to, because no vector is pushed after it, so
    // exactly that many later results are dropped. The count is reset with
    // the core or the link, which empties both FIFOs, and the link receiver
    // then marks the results of vectors sent before the reset as stale.
    assign owed_next = owed + 16'(vector_push) - 16'(pop_owed & (owed != 16'd0));

    always_ff @(posedge clk or negedge owed_rst_n) begin
        if (!owed_rst_n) begin
            owed <= '0;
            discard <= '0;
            discarding <= 1'b0;
        end else begin
            owed <= owed_next;
            if (flush) begin
                discard <= owed_next;
                discarding <= owed_next != 16'd0;
            end else if (pop_owed && discarding) begin
                discard <= discard - 1'b1;
                discarding <= discard != 16'd1;
            end
        end
    end

    // Queue of burst records
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
            tail <= '0;
            count <= '0;
            for (int entry = 0; entry < 4; entry++) begin
                queue_burst[entry] <= '0;
                queue_closed[entry] <= 1'b0;
                queue_wait[entry] <= 1'b0;
                queue_end[entry] <= 1'b0;
                queue_last[entry] <= '0;
            end
        end else if (flush) begin
            head <= '0;
            tail <= '0;
            count <= '0;
        end else begin
            // Open at burst start
            if (record_open) begin
                queue_burst[tail] <= record_burst;
                queue_closed[tail] <= 1'b0;
                tail <= tail + 1'b1;
            end

            // Close the newest record when its burst has ended
            if (record_close) begin
                queue_closed[close_entry] <= 1'b1;
                queue_wait[close_entry] <= record_wait;
                queue_end[close_entry] <= record_end;
                queue_last[close_entry] <= record_last_index;
            end

            // Retire on the last result
            if (pop_last) begin
                head <= head + 1'b1;
            end

            count <= count + 3'(record_open) - 3'(pop_last);
        end
    end

    // Decide one cycle ahead whether the next pop is the head record's last.
    // A burst's last index is always odd, because a line holds two vectors,
    // so the index matches it after this pop only if the upper bits already
    // match and bit 0 is about to become 1.
    assign close_entry = tail - 1'b1;
    assign close_head = record_close & head_valid & (close_entry == head);
    assign head_line = queue_last[head][25:1];
    assign line_match = result_index[25:1] == head_line;
    assign close_line_match = result_index[25:1] == record_last_index[25:1];

    always_comb begin
        logic index_odd;
        index_odd = pop_counted ? ~result_index[0] : result_index[0];
        if (flush || pop_last || !head_valid) begin
            last_after = 1'b0;
            freeze_after = 1'b0;
        end else if (close_head) begin
            last_after = close_line_match & index_odd;
            freeze_after = close_line_match & index_odd & record_wait & ~record_end;
        end else begin
            last_after = queue_closed[head] & line_match & index_odd;
            freeze_after = queue_closed[head] & line_match & index_odd & queue_wait[head] & ~queue_end[head];
        end
    end

    // Index of the next result within the head record, in two parts with a
    // registered carry so that the pop needs no 26-bit carry chain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_index <= '0;
            index_low_full <= 1'b0;
            first_pending <= 1'b1;
            last_next <= 1'b0;
            freeze_next <= 1'b0;
            hold_first <= 1'b0;
            hold_second <= 1'b0;
        end else begin
            hold_first <= pop_last;
            hold_second <= hold_first;
            last_next <= last_after;
            freeze_next <= freeze_after;
            if (flush || pop_last) begin
                result_index <= '0;
                index_low_full <= 1'b0;
                first_pending <= 1'b1;
            end else if (pop_counted) begin
                result_index[7:0] <= result_index[7:0] + 1'b1;
                if (index_low_full) begin
                    result_index[25:8] <= result_index[25:8] + 1'b1;
                end
                index_low_full <= result_index[7:0] == 8'hFE;
                first_pending <= 1'b0;
            end
        end
    end

    // Take the popped result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 1'b0;
            taken_first <= 1'b0;
            taken_last <= 1'b0;
            taken_wait <= 1'b0;
            taken_end <= 1'b0;
            taken_sites <= '0;
            taken_meas <= '0;
            taken_index <= '0;
            taken_burst <= '0;
            dropped_event <= 1'b0;
        end else begin
            taken <= pop_counted;
            dropped_event <= pop_stale | (fail_pop & (~head_valid | flush | discarding));
            if (pop_counted) begin
                taken_first <= first_pending;
                taken_last <= head_last;
                taken_wait <= queue_wait[head];
                taken_end <= queue_end[head];
                taken_sites <= fail_data[3:0];
                taken_meas <= fail_data[7:4];
                taken_index <= result_index;
                taken_burst <= queue_burst[head];
            end
        end
    end

    // Fail count and first fail of each site
    always_comb begin
        logic [15:0] index;
        index = (taken_index > 26'(LAST_INDEX)) ? LAST_INDEX : taken_index[15:0];
        for (int site = 0; site < 4; site++) begin
            logic [15:0] old_count;
            logic [15:0] old_first;
            old_count = taken_first ? 16'd0 : fail_count[16*site +: 16];
            old_first = taken_first ? NO_FAIL : first_fail[16*site +: 16];
            if (taken_sites[site] && old_count != 16'hFFFF) begin
                next_count[16*site +: 16] = old_count + 1'b1;
            end else begin
                next_count[16*site +: 16] = old_count;
            end
            if (taken_sites[site] && old_first == NO_FAIL) begin
                next_first[16*site +: 16] = index;
            end else begin
                next_first[16*site +: 16] = old_first;
            end
            next_failed[site] = next_count[16*site +: 16] != 16'd0;
        end
    end

    // Each gate here also opens in reset, so that the clear needs no reset
    // edge
    ats_clock_gate u_metric_gate (
        .clk(clk),
        .enable(taken | ~rst_n),
        .test_enable(test_enable),
        .gated_clk(metric_clk)
    );

    always_ff @(posedge metric_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_count <= '0;
            first_fail <= {4{NO_FAIL}};
        end else begin
            fail_count <= next_count;
            first_fail <= next_first;
        end
    end

    // Flag the burst end
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_end <= 1'b0;
            end_wait <= 1'b0;
            end_last <= 1'b0;
            end_meas_count <= '0;
            end_failed <= '0;
            end_burst <= '0;
        end else begin
            burst_end <= taken & taken_last & ~flush;
            if (taken && taken_last) begin
                end_wait <= taken_wait;
                end_last <= taken_end;
                end_meas_count <= taken_meas;
                end_failed <= next_failed;
                end_burst <= taken_burst;
            end
        end
    end

    ats_clock_gate u_fails_gate (
        .clk(clk),
        .enable((taken & taken_last) | ~rst_n),
        .test_enable(test_enable),
        .gated_clk(fails_clk)
    );

    always_ff @(posedge fails_clk or negedge rst_n) begin
        if (!rst_n) begin
            site_fails <= '0;
        end else begin
            site_fails <= next_count;
        end
    end

    // History word of the head burst, read at its first result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= 1'b0;
            history_fresh <= 1'b0;
        end else begin
            read_delay <= engine_read & ~bist_active;
            history_fresh <= read_delay;
        end
    end

    ats_clock_gate u_history_gate (
        .clk(clk),
        .enable(history_fresh | ~rst_n),
        .test_enable(test_enable),
        .gated_clk(history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            history_saved <= '0;
        end else begin
            history_saved <= hist_rdata;
        end
    end

    // A burst of one vector compares against the word in its first cycle
    assign history_word = history_fresh ? hist_rdata : history_saved;
    assign history = history_word;

    // Count a failing run per site at the burst end
    always_comb begin
        for (int site = 0; site < 4; site++) begin
            logic [15:0] runs;
            runs = history_word[16*site +: 16];
            if (end_failed[site] && runs != 16'hFFFF) begin
                history_update[16*site +: 16] = runs + 1'b1;
            end else begin
                history_update[16*site +: 16] = runs;
            end
        end
    end

    // History SRAM: engine first, then SPI, then the clear. SPI goes ahead of
    // the clear because the clear holds the SRAM for microseconds and an SPI
    // read must return within eight SPI periods.
    assign side_is_clear = clear_hist_req & ~spi_hist_req;
    assign side_grant = ~side_first & ~side_second & (clear_hist_req | spi_hist_req)
                      & ~engine_read & ~burst_end & ~bist_active;

    always_comb begin
        hist_req = 1'b0;
        hist_write = 1'b0;
        hist_addr = '0;
        hist_wdata = '0;
        if (burst_end) begin
            hist_req = ~bist_active;
            hist_write = 1'b1;
            hist_addr = end_burst;
            hist_wdata = history_update;
        end else if (engine_read) begin
            hist_req = ~bist_active;
            hist_addr = queue_burst[head];
        end else if (side_grant) begin
            hist_req = 1'b1;
            hist_write = side_is_clear | spi_hist_write;
            hist_addr = side_is_clear ? clear_hist_addr : spi_hist_addr;
            hist_wdata = side_is_clear ? 64'd0 : spi_hist_wdata;
        end
    end

    // Acknowledge a write a cycle after it, and a read with its data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            side_first <= 1'b0;
            side_second <= 1'b0;
            side_spi <= 1'b0;
            side_read <= 1'b0;
        end else begin
            side_first <= side_grant;
            side_second <= side_first & side_read;
            if (side_grant) begin
                side_spi <= ~side_is_clear;
                side_read <= ~side_is_clear & ~spi_hist_write;
            end
        end
    end

    assign spi_hist_ack = side_spi & ((side_first & ~side_read) | side_second);
    assign clear_hist_ack = ~side_spi & side_first;
    assign spi_hist_rdata = hist_rdata;

endmodule
