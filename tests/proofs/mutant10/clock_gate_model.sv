// Clock gate for the proofs

// Stands in for the RTL gate, whose kit cell has no model in these proofs

module ats_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);
    reg enable_latched;
    always @* if (!clk) enable_latched = enable | test_enable;
    assign gated_clk = clk & enable_latched;
endmodule
