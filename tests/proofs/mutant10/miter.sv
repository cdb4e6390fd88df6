// Fill FIFO against mutant 10

module miter (
    input wire wr_clk,
    input wire rd_clk,
    input wire wr_arst_n,
    input wire rd_arst_n,
    input wire wr_push,
    input wire [0:0] wr_data,
    input wire rd_pop
);
    // Each side's resets as the reset synchronizers give them: asserted at once, released on an edge
    reg wr_rst_q;
    reg wr_peer_q;
    reg rd_rst_q;
    reg rd_peer_q;
    always @(posedge wr_clk or negedge wr_arst_n) if (!wr_arst_n) wr_rst_q <= 1'b0; else wr_rst_q <= 1'b1;
    always @(posedge wr_clk or negedge rd_arst_n) if (!rd_arst_n) wr_peer_q <= 1'b0; else wr_peer_q <= 1'b1;
    always @(posedge rd_clk or negedge rd_arst_n) if (!rd_arst_n) rd_rst_q <= 1'b0; else rd_rst_q <= 1'b1;
    always @(posedge rd_clk or negedge wr_arst_n) if (!wr_arst_n) rd_peer_q <= 1'b0; else rd_peer_q <= 1'b1;

    wire wr_full_a, wr_full_b, rd_empty_a, rd_empty_b;
    wire [4:0] wr_free_a, wr_free_b;
    wire [0:0] rd_data_a, rd_data_b;

    ats_async_fifo #(.WIDTH(1), .DEPTH(16)) u_a (
        .test_enable(1'b0), .wr_clk(wr_clk), .wr_rst_n(wr_rst_q), .wr_peer_rst_n(wr_peer_q), .wr_push(wr_push),
        .wr_data(wr_data), .wr_full(wr_full_a), .wr_free(wr_free_a), .rd_clk(rd_clk), .rd_rst_n(rd_rst_q),
        .rd_peer_rst_n(rd_peer_q), .rd_pop(rd_pop), .rd_data(rd_data_a), .rd_empty(rd_empty_a));
    ats_async_fifo_mutant #(.WIDTH(1), .DEPTH(16)) u_b (
        .test_enable(1'b0), .wr_clk(wr_clk), .wr_rst_n(wr_rst_q), .wr_peer_rst_n(wr_peer_q), .wr_push(wr_push),
        .wr_data(wr_data), .wr_full(wr_full_b), .wr_free(wr_free_b), .rd_clk(rd_clk), .rd_rst_n(rd_rst_q),
        .rd_peer_rst_n(rd_peer_q), .rd_pop(rd_pop), .rd_data(rd_data_b), .rd_empty(rd_empty_b));

    // Start with both resets asserted
    reg started = 1'b0;
    always @($global_clock) started <= 1'b1;
    always @* if (!started) assume (!wr_arst_n && !rd_arst_n);

    // The reader pops and uses the data only while its side is out of reset
    always @* if (started && rd_rst_q && rd_peer_q) begin
        assert (rd_empty_a == rd_empty_b);
        if (!rd_empty_a) assert (rd_data_a == rd_data_b);
    end
    always @* if (started) begin
        assert (wr_full_a == wr_full_b);
        assert (wr_free_a == wr_free_b);
    end
endmodule
