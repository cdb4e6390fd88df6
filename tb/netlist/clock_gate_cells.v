// Clock gate cells for netlist simulation

// Yosys leaves the kit's integrated clock gates out when it reads their
// Liberty, so these two stand in for them. The enable latch is transparent
// while CLK is low, as in the cell.

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK
);

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
