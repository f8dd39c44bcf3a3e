// ==========================================================================
// clock_gate_open.v : clock gate held open, for the unit proof
// ==========================================================================

// Every register behind such a gate is clocked in every cycle, so its
// next state is its data logic alone.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    assign gated_clk = clk;

endmodule
