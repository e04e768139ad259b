// ============================================================================
// gate_bind.sv  edge counter on every clock gate
// ============================================================================

bind clock_gate gate_counter u_gate_counter (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable)
);
