// Link receiver

module ats_link_rx (
    input  wire         clk_link_root,
    input  wire         link_rst_n,
    input  wire         core_rst_link_n,
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         link_rst_core_n,
    input  wire         test_enable,

    // Link pads
    input  wire         pad_fail_valid,
    input  wire  [3:0]  pad_fail_site,
    input  wire         pad_meas_valid,
    input  wire         pad_meas_first,
    input  wire  [7:0]  pad_meas_data,
    input  wire         pad_fill_valid,
    input  wire  [15:0] pad_fill_data,

    // Vector on the pattern port
    input  wire         vector_sent,

    // Core side
    output wire         fail_empty,
    output wire  [8:0]  fail_data,
    input  wire         fail_pop,
    output wire         meas_empty,
    output wire  [24:0] meas_data,
    input  wire         meas_pop,
    output wire         fill_empty,
    output wire  [17:0] fill_data,
    input  wire         fill_pop
);

    // Drop beats while either domain is in reset
    wire rx_rst_n;

    assign rx_rst_n = link_rst_n & core_rst_link_n;

    // Register every input at the pad
    logic        fail_valid_q;
    logic [3:0]  fail_site_q;
    logic        meas_valid_q;
    logic        meas_first_q;
    logic [7:0]  meas_byte_q;
    logic        fill_valid_q;
    logic [15:0] fill_word_q;

    always_ff @(posedge clk_link_root or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            fail_valid_q <= 1'b0;
            meas_valid_q <= 1'b0;
            fill_valid_q <= 1'b0;
        end else begin
            fail_valid_q <= pad_fail_valid;
            meas_valid_q <= pad_meas_valid;
            fill_valid_q <= pad_fill_valid;
        end
    end

    always_ff @(posedge clk_link_root) begin
        fail_site_q <= pad_fail_site;
        meas_first_q <= pad_meas_first;
        meas_byte_q <= pad_meas_data;
        fill_word_q <= pad_fill_data;
    end

    // Track the measurement frame
    logic [1:0] frame_beats;
    wire        header_beat;
    wire        body_beat;
    wire        frame_open;
    wire        frame_done;
    wire        frame_error;

    assign header_beat = meas_valid_q & meas_first_q;
    assign body_beat = meas_valid_q & ~meas_first_q;
    assign frame_open = frame_beats != 2'd0;
    assign frame_done = body_beat & (frame_beats == 2'd2);
    assign frame_error = (header_beat & frame_open) | (body_beat & ~frame_open);

    always_ff @(posedge clk_link_root or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            frame_beats <= 2'd0;
        end else if (header_beat) begin
            frame_beats <= 2'd1;
        end else if (body_beat && frame_beats == 2'd1) begin
            frame_beats <= 2'd2;
        end else if (body_beat) begin
            frame_beats <= 2'd0;
        end
    end

    // Hold the frame header and high byte
    wire        header_clk;
    wire        high_clk;
    logic [7:0] frame_header;
    logic [7:0] frame_high;

    ats_clock_gate u_header_gate (
        .clk(clk_link_root),
        .enable(header_beat),
        .test_enable(test_enable),
        .gated_clk(header_clk)
    );

    ats_clock_gate u_high_gate (
        .clk(clk_link_root),
        .enable(body_beat & (frame_beats == 2'd1)),
        .test_enable(test_enable),
        .gated_clk(high_clk)
    );

    always_ff @(posedge header_clk) begin
        frame_header <= meas_byte_q;
    end

    always_ff @(posedge high_clk) begin
        frame_high <= meas_byte_q;
    end

    // Write measurements and drops. An error entry carries the last header
    // seen, which for a stray beat belongs to an earlier frame.
    wire        meas_full;
    wire        meas_push;
    wire        meas_written;
    wire [24:0] meas_wdata;

    assign meas_push = frame_done | frame_error;
    assign meas_written = frame_done & ~meas_full;
    assign meas_wdata = {frame_error, frame_header, frame_high, meas_byte_q};

    // Count completed measurements for the fail entries
    logic [3:0] meas_count;
    wire  [3:0] meas_count_next;

    assign meas_count_next = meas_count + {3'd0, meas_written};

    always_ff @(posedge clk_link_root or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            meas_count <= 4'd0;
        end else begin
            meas_count <= meas_count_next;
        end
    end

    // The counts of results owed are cleared only while the core and the
    // link reset are both active, as at power-up, and so are kept through
    // a reset of either alone
    wire count_rst_n;

    assign count_rst_n = link_rst_n | core_rst_link_n;

    // Sample the sent vector, the fail beat and both resets in flops that
    // only a reset of both the core and the link clears. Each of them alone
    // decides in which cycle an asynchronous reset is seen, so the counts
    // below never take a partly updated sum.
    logic vector_counted;
    logic result_seen;
    logic link_rst_sync_data;
    logic core_rst_sync_data;

    always_ff @(posedge clk_link_root or negedge count_rst_n) begin
        if (!count_rst_n) begin
            vector_counted <= 1'b0;
            result_seen <= 1'b0;
        end else begin
            vector_counted <= vector_sent;
            result_seen <= pad_fail_valid;
        end
    end

    always_ff @(posedge clk_link_root) begin
        link_rst_sync_data <= link_rst_n;
        core_rst_sync_data <= core_rst_link_n;
    end

    // Count the results owed for vectors sent, through resets of the core
    // or the link alone. While either is in reset, the count is copied to
    // the results still owed for vectors sent before the reset, and after
    // it that many beats are marked stale, because the tester still
    // returns them.
    logic [15:0] results_owed;
    logic [15:0] stale_results;
    wire  [15:0] owed_next;
    wire         stale;

    assign owed_next = results_owed + 16'(vector_counted) - 16'(result_seen & (results_owed != 16'd0));
    assign stale = stale_results != 16'd0;

    always_ff @(posedge clk_link_root or negedge count_rst_n) begin
        if (!count_rst_n) begin
            results_owed <= '0;
            stale_results <= '0;
        end else begin
            results_owed <= owed_next;
            if (!link_rst_sync_data || !core_rst_sync_data) begin
                stale_results <= owed_next;
            end else if (result_seen && stale) begin
                stale_results <= stale_results - 1'b1;
            end
        end
    end

    // Write fail results
    wire       fail_push;
    wire [8:0] fail_wdata;

    assign fail_push = fail_valid_q;
    assign fail_wdata = {stale, meas_count_next, fail_site_q};

    // Type fill beats by their neighbours
    logic        fill_valid_last;
    wire         fill_push;
    wire  [1:0]  fill_type;
    wire  [17:0] fill_wdata;

    always_ff @(posedge clk_link_root or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            fill_valid_last <= 1'b0;
        end else begin
            fill_valid_last <= fill_valid_q;
        end
    end

    assign fill_push = fill_valid_q | fill_valid_last;
    assign fill_type = {~fill_valid_q, fill_valid_q & ~fill_valid_last};
    assign fill_wdata = {fill_type, fill_word_q};

    // Cross into the core. A write into a full FIFO is dropped inside it.
    wire       fail_full_unused;
    wire       fill_full_unused;
    wire [3:0] fail_free_unused;
    wire [3:0] meas_free_unused;
    wire [4:0] fill_free_unused;

    ats_async_fifo #(
        .WIDTH(9),
        .DEPTH(8)
    ) u_fail_fifo (
        .test_enable(test_enable),
        .wr_clk(clk_link_root),
        .wr_rst_n(link_rst_n),
        .wr_peer_rst_n(core_rst_link_n),
        .wr_push(fail_push),
        .wr_data(fail_wdata),
        .wr_full(fail_full_unused),
        .wr_free(fail_free_unused),
        .rd_clk(clk_core),
        .rd_rst_n(core_rst_n),
        .rd_peer_rst_n(link_rst_core_n),
        .rd_pop(fail_pop),
        .rd_data(fail_data),
        .rd_empty(fail_empty)
    );

    ats_async_fifo #(
        .WIDTH(25),
        .DEPTH(8)
    ) u_meas_fifo (
        .test_enable(test_enable),
        .wr_clk(clk_link_root),
        .wr_rst_n(link_rst_n),
        .wr_peer_rst_n(core_rst_link_n),
        .wr_push(meas_push),
        .wr_data(meas_wdata),
        .wr_full(meas_full),
        .wr_free(meas_free_unused),
        .rd_clk(clk_core),
        .rd_rst_n(core_rst_n),
        .rd_peer_rst_n(link_rst_core_n),
        .rd_pop(meas_pop),
        .rd_data(meas_data),
        .rd_empty(meas_empty)
    );

    ats_async_fifo #(
        .WIDTH(18),
        .DEPTH(16)
    ) u_fill_fifo (
        .test_enable(test_enable),
        .wr_clk(clk_link_root),
        .wr_rst_n(link_rst_n),
        .wr_peer_rst_n(core_rst_link_n),
        .wr_push(fill_push),
        .wr_data(fill_wdata),
        .wr_full(fill_full_unused),
        .wr_free(fill_free_unused),
        .rd_clk(clk_core),
        .rd_rst_n(core_rst_n),
        .rd_peer_rst_n(link_rst_core_n),
        .rd_pop(fill_pop),
        .rd_data(fill_data),
        .rd_empty(fill_empty)
    );

endmodule
