// ==========================================================================
// clock_gate_enable.v : clock gate left as a box for the proof
// ==========================================================================

// The proof's model script takes each such box for the enable of the
// registers behind it.
(* blackbox *)
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);
endmodule
