// ============================================================================
// epoch_monitor.sv  epoch checks and millisecond count
// ============================================================================

module epoch_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        trk_epoch,

    input  logic        time_write,
    input  logic [10:0] time_write_value,

    output logic        epoch_event,
    output logic [10:0] millisecond,
    output logic        time_valid,
    output logic        epoch_time_valid,
    output logic        time_pending,
    output logic        epoch_forward,
    output logic        epoch_early,
    output logic        epoch_late
);

    localparam logic [16:0] EARLY_LIMIT = 17'd32768;
    localparam logic [16:0] LATE_LIMIT  = 17'd128775;

    // ------------------------------------------------------------------------
    // Epoch spacing
    // ------------------------------------------------------------------------

    logic        epoch_input;
    logic        armed;
    logic [16:0] since_epoch;
    logic        early;
    logic        forward;
    logic        late;

    // The first epoch after reset has no predecessor and is always forwarded,
    // and the late check starts with it.
    assign early   = epoch_input & armed & (since_epoch < EARLY_LIMIT);
    assign forward = epoch_input & ~early;
    assign late    = armed & ~epoch_input & (since_epoch == LATE_LIMIT);

    // The forwarded epoch in the cycle that it takes a pending time, for the
    // register file's overwrite flag
    assign epoch_forward = forward;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_input <= 1'b0;
            armed       <= 1'b0;
            since_epoch <= 17'd0;
        end else begin
            epoch_input <= trk_epoch;
            if (forward) begin
                armed       <= 1'b1;
                since_epoch <= 17'd1;
            end else if (since_epoch <= LATE_LIMIT) begin
                since_epoch <= since_epoch + 17'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Millisecond count and time
    // ------------------------------------------------------------------------

    logic [10:0] pending_value;
    logic [10:0] written_value;
    logic [11:0] count_plus_one;
    logic [10:0] count_next;

    assign count_plus_one = {1'b0, millisecond} + 12'd1;
    assign count_next     = (count_plus_one >= 12'd2000) ? 11'(count_plus_one - 12'd2000) : count_plus_one[10:0];
    assign written_value  = (time_write_value >= 11'd2000) ? (time_write_value - 11'd2000) : time_write_value;

    // The first epoch after missing ones ends every running job, so the
    // clusters are given time invalid with it even when a time written in the
    // gap makes TIME_VALID rise at that epoch
    logic late_passed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_valid       <= 1'b0;
            time_pending     <= 1'b0;
            late_passed      <= 1'b0;
            epoch_time_valid <= 1'b0;
        end else begin
            if (forward) begin
                time_valid       <= time_pending | time_valid;
                time_pending     <= time_write;
                late_passed      <= 1'b0;
                epoch_time_valid <= (time_pending | time_valid) & ~late_passed;
            end else begin
                if (late) begin
                    time_valid  <= 1'b0;
                    late_passed <= 1'b1;
                end
                if (time_write) begin
                    time_pending <= 1'b1;
                end
            end
        end
    end

    // The count and the written time load only on an epoch or a time write
    logic time_enable;
    logic time_clk;

    assign time_enable = forward | time_write;

    clock_gate u_time_gate (
        .clk         (clk),
        .enable      (time_enable),
        .test_enable (scan_en),
        .gated_clk   (time_clk)
    );

    always_ff @(posedge time_clk or negedge rst_n) begin
        if (!rst_n) begin
            millisecond   <= 11'd0;
            pending_value <= 11'd0;
        end else begin
            if (time_write) begin
                pending_value <= written_value;
            end
            if (forward) begin
                millisecond <= time_pending ? pending_value : count_next;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_event <= 1'b0;
            epoch_early <= 1'b0;
            epoch_late  <= 1'b0;
        end else begin
            epoch_event <= forward;
            epoch_early <= early;
            epoch_late  <= late;
        end
    end

endmodule
