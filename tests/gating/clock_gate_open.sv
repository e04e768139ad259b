// ============================================================================
// clock_gate_open.sv  clock gate held open, for equivalence
// ============================================================================

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    assign gated_clk = clk;

endmodule
