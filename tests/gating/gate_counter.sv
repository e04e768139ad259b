// ============================================================================
// gate_counter.sv  open and total clock edges of one clock gate
// ============================================================================

module gate_counter (
    input logic clk,
    input logic enable,
    input logic test_enable
);

    longint unsigned open_edges = 0;
    longint unsigned total_edges = 0;

    // The enable is sampled at the rising edge, as the gate's latch holds it
    always @(posedge clk) begin
        total_edges <= total_edges + 1;
        if (enable && !test_enable) begin
            open_edges <= open_edges + 1;
        end
    end

    final begin
        if (total_edges == 0) begin
            $display("gate_counter: %m open %0d of %0d edges", open_edges, total_edges);
        end else begin
            $display("gate_counter: %m open %0d of %0d edges (%0.3f%%)", open_edges, total_edges,
                     100.0 * real'(open_edges) / real'(total_edges));
        end
    end

endmodule
