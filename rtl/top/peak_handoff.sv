// ============================================================================
// peak_handoff.sv  skid buffer and output registers of trk_peak
// ============================================================================

module peak_handoff (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        push_valid,
    input  logic [63:0] push_data,
    output logic        room,

    output logic        trk_peak_valid,
    input  logic        trk_peak_ready,
    output logic [63:0] trk_peak_data
);

    logic        skid_valid;
    logic [63:0] skid_data;
    logic        output_free;

    // The queue reader holds one record at most, so room for one suffices
    assign room        = ~skid_valid;
    assign output_free = ~trk_peak_valid | trk_peak_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_peak_valid <= 1'b0;
            skid_valid     <= 1'b0;
        end else begin
            if (output_free) begin
                if (skid_valid) begin
                    trk_peak_valid <= 1'b1;
                    skid_valid     <= 1'b0;
                end else begin
                    trk_peak_valid <= push_valid;
                end
            end else if (push_valid) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // Record clock gate, open on a push or a move out of the skid register
    logic record_enable;
    logic record_clk;

    assign record_enable = push_valid | (output_free & skid_valid);

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_enable),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_peak_data <= 64'd0;
            skid_data     <= 64'd0;
        end else begin
            if (output_free) begin
                if (skid_valid) begin
                    trk_peak_data <= skid_data;
                end else if (push_valid) begin
                    trk_peak_data <= push_data;
                end
            end else if (push_valid) begin
                skid_data <= push_data;
            end
        end
    end

endmodule
