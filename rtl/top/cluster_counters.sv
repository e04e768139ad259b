// ============================================================================
// cluster_counters.sv  throughput counters of one cluster
// ============================================================================

module cluster_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clear,

    input  logic        stat_pass,
    input  logic        stat_chan_ms,
    input  logic        stat_tail,
    input  logic        stat_error,

    output logic [31:0] pass_count,
    output logic [31:0] channel_ms_count,
    output logic [31:0] tail_count,
    output logic        ms_invalid
);

    logic pass;
    logic channel_ms;
    logic tail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass       <= 1'b0;
            channel_ms <= 1'b0;
            tail       <= 1'b0;
            ms_invalid <= 1'b0;
        end else begin
            pass       <= stat_pass;
            channel_ms <= stat_chan_ms;
            tail       <= stat_tail;
            ms_invalid <= stat_error;
        end
    end

    // Each count has its own clock gate, open on a clear or its event.
    // A clear in the same cycle as a count wins.
    logic pass_clk;
    logic channel_ms_clk;
    logic tail_clk;

    clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (clear | pass),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    clock_gate u_channel_ms_gate (
        .clk         (clk),
        .enable      (clear | channel_ms),
        .test_enable (scan_en),
        .gated_clk   (channel_ms_clk)
    );

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (clear | tail),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_count <= 32'd0;
        end else if (clear) begin
            pass_count <= 32'd0;
        end else begin
            pass_count <= pass_count + {31'd0, pass};
        end
    end

    always_ff @(posedge channel_ms_clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_ms_count <= 32'd0;
        end else if (clear) begin
            channel_ms_count <= 32'd0;
        end else begin
            channel_ms_count <= channel_ms_count + {31'd0, channel_ms};
        end
    end

    always_ff @(posedge tail_clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_count <= 32'd0;
        end else if (clear) begin
            tail_count <= 32'd0;
        end else begin
            tail_count <= tail_count + {31'd0, tail};
        end
    end

endmodule
