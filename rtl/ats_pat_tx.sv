// Pattern DDR transmitter

module ats_pat_tx (
    input  wire         clk_link_root,
    input  wire         link_rst_n,
    input  wire         core_rst_link_n,
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         link_rst_core_n,
    input  wire         test_enable,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire  [3:0]  scan_out,

    // Core side
    output wire  [4:0]  pat_free,
    input  wire         pat_push,
    input  wire  [31:0] pat_wdata,

    // Vector on the port in this link cycle
    output wire         vector_sent,

    // Pattern pads
    output wire         pat_clk,
    output wire         pat_valid,
    output wire  [15:0] pat_data
);

    // Hold the outputs low while either domain is in reset
    wire tx_rst_n;

    assign tx_rst_n = link_rst_n & core_rst_link_n;

    // Cross the vectors into the link clock
    wire        pat_full_unused;
    wire        vector_empty;
    wire [31:0] vector_head;

    ats_async_fifo #(
        .WIDTH(32),
        .DEPTH(16)
    ) u_pat_fifo (
        .test_enable(test_enable),
        .wr_clk(clk_core),
        .wr_rst_n(core_rst_n),
        .wr_peer_rst_n(link_rst_core_n),
        .wr_push(pat_push),
        .wr_data(pat_wdata),
        .wr_full(pat_full_unused),
        .wr_free(pat_free),
        .rd_clk(clk_link_root),
        .rd_rst_n(link_rst_n),
        .rd_peer_rst_n(core_rst_link_n),
        .rd_pop(~vector_empty),
        .rd_data(vector_head),
        .rd_empty(vector_empty)
    );

    // Load each half register half a period ahead of its phase. The low
    // half is taken on the falling edge before the pop and the high half on
    // the rising edge that pops the same head entry, so that at every
    // clk_link edge only the output select moves.
    logic        low_valid;
    logic [15:0] low_word;
    logic        high_valid;
    logic [15:0] high_word;

    // Clock the low half on the falling edge through a kit cell, which
    // passes the rising edge instead while test_mode is high. The low half
    // then shifts like every other flop, and the scan stage finds its clock
    // root through the cell.
    wire low_clock;

    sg13g2_xnor2_1 u_low_clock (
        .A(clk_link_root),
        .B(test_mode),
        .Y(low_clock)
    );

    always_ff @(posedge low_clock or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            low_valid <= 1'b0;
            low_word <= '0;
        end else begin
            low_valid <= ~vector_empty;
            low_word <= vector_empty ? '0 : vector_head[15:0];
        end
    end

    always_ff @(posedge clk_link_root or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            high_valid <= 1'b0;
            high_word <= '0;
        end else begin
            high_valid <= ~vector_empty;
            high_word <= vector_empty ? '0 : vector_head[31:16];
        end
    end

    // A link reset inside the cycle clears high_valid, so a vector counts as
    // sent only if pat_valid stays high to the next edge
    assign vector_sent = high_valid;

    // Put the scan outputs on both halves of bits 3:0
    wire        shift;
    wire [3:0]  low_select;
    wire [3:0]  high_select;
    wire [15:0] low_half;
    wire [15:0] high_half;

    assign shift = test_mode & scan_en;

    // The selects are kit cells so that they survive synthesis while
    // scan_out is still tied low. The scan stage finds them by name and
    // moves the end of each chain onto their A1 pins.
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_scan_select
        sg13g2_mux2_1 u_low (
            .A0(low_word[bit_index]),
            .A1(scan_out[bit_index]),
            .S(shift),
            .X(low_select[bit_index])
        );

        sg13g2_mux2_1 u_high (
            .A0(high_word[bit_index]),
            .A1(scan_out[bit_index]),
            .S(shift),
            .X(high_select[bit_index])
        );
    end

    assign low_half = {low_word[15:4], low_select};
    assign high_half = {high_word[15:4], high_select};

    // Drive every output select from one gate, which the back end places
    // at the east pads. It holds the select low while test_mode is high, so
    // that in shift pat_clk stays low and every pattern pin shows the high
    // half, which a rising edge launches.
    wire pattern_select;

    sg13g2_nor2b_2 u_select_gate (
        .A(test_mode),
        .B_N(clk_link_root),
        .Y(pattern_select)
    );

    // Drive each half while its clock phase lasts
    sg13g2_mux2_2 u_clk_mux (
        .A0(1'b0),
        .A1(1'b1),
        .S(pattern_select),
        .X(pat_clk)
    );

    sg13g2_mux2_2 u_valid_mux (
        .A0(high_valid),
        .A1(low_valid),
        .S(pattern_select),
        .X(pat_valid)
    );

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_data_mux
        sg13g2_mux2_2 u_mux (
            .A0(high_half[bit_index]),
            .A1(low_half[bit_index]),
            .S(pattern_select),
            .X(pat_data[bit_index])
        );
    end

endmodule
