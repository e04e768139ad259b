// ============================================================================
// held_gate_tb.sv  bench of the gate tied open
// ============================================================================

`timescale 1ns / 1ps

module held_gate_tb;

    localparam int CYCLES = 1000;

    logic       clk;
    logic       rst_n;
    logic [7:0] count;
    real        period_ns;
    longint     cycle;

    held_gate dut (
        .clk   (clk),
        .rst_n (rst_n),
        .count (count)
    );

    initial begin
        clk = 1'b0;
        period_ns = 7.843;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        cycle = 0;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #(1.0);
        rst_n = 1'b1;
        repeat (CYCLES) @(posedge clk);
        #(1.0);
        if (count != 8'(CYCLES)) begin
            $display("BENCH FAIL workload: counted %0d of %0d cycles", count, CYCLES);
        end else begin
            $display("workload: %0d cycles", cycle);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
