// ============================================================================
// held_gate.sv  counter behind a clock gate tied open
// ============================================================================

module held_gate (
    input  logic       clk,
    input  logic       rst_n,
    output logic [7:0] count
);

    logic gated_clk;

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (1'b0),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 8'd0;
        end else begin
            count <= count + 8'd1;
        end
    end

endmodule
