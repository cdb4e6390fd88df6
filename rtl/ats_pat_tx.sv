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

    // Take one vector a link cycle
    logic        vector_valid;
    logic [31:0] vector;

    always_ff @(posedge clk_link_root or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            vector_valid <= 1'b0;
            vector <= '0;
        end else begin
            vector_valid <= ~vector_empty;
            vector <= vector_empty ? '0 : vector_head;
        end
    end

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
            .A0(vector[bit_index]),
            .A1(scan_out[bit_index]),
            .S(shift),
            .X(low_select[bit_index])
        );

        sg13g2_mux2_1 u_high (
            .A0(vector[16 + bit_index]),
            .A1(scan_out[bit_index]),
            .S(shift),
            .X(high_select[bit_index])
        );
    end

    assign low_half = {vector[15:4], low_select};
    assign high_half = {vector[31:20], high_select};

    // Drive each half while its clock phase lasts. The clock leaves through
    // the same mux cell as the data, so both see one delay from the clock
    // root to the pad.
    sg13g2_mux2_2 u_clk_mux (
        .A0(1'b0),
        .A1(1'b1),
        .S(clk_link_root),
        .X(pat_clk)
    );

    sg13g2_mux2_2 u_valid_mux (
        .A0(vector_valid),
        .A1(vector_valid),
        .S(clk_link_root),
        .X(pat_valid)
    );

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_data_mux
        sg13g2_mux2_2 u_mux (
            .A0(high_half[bit_index]),
            .A1(low_half[bit_index]),
            .S(clk_link_root),
            .X(pat_data[bit_index])
        );
    end

endmodule
