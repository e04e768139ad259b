// ============================================================================
// channelizer.sv  sample sequencer and four channelizer lanes
// ============================================================================

module channelizer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             sample_available,
    input  logic [7:0]       sample_data,
    output logic             sample_pop,
    input  logic             sample_loss,
    input  logic [10:0]      threshold,

    input  logic             epoch_event,
    input  logic [10:0]      epoch_ms,
    input  logic             epoch_time_valid,
    output logic             epoch_applied,
    output logic [15:0]      loaded,

    input  logic             commit_valid,
    input  logic [3:0]       commit_channel,
    input  logic [31:0]      commit_carrier,
    input  logic [31:0]      commit_code,

    output logic [3:0]       chan_valid,
    output logic [3:0][1:0]  chan_index,
    output logic [3:0][1:0]  chan_i,
    output logic [3:0][1:0]  chan_q,
    output logic [3:0]       chan_first,
    output logic [3:0]       epoch_strobe,
    output logic [3:0][10:0] epoch_strobe_ms,
    output logic [3:0]       epoch_strobe_time_valid
);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic        feeding;
    logic [1:0]  slot;
    logic [3:0]  sample_i;
    logic [3:0]  sample_q;
    logic [2:0]  occupancy;
    logic        epoch_pending;
    logic [10:0] pending_ms;
    logic        pending_time_valid;
    logic        last_slot;
    logic        apply;
    logic [1:0]  epoch_age;
    logic        loss_seen;
    logic        sample_cut;
    logic [3:0]  lane_marking;

    assign last_slot  = feeding & (slot == 2'd3);
    assign sample_cut = sample_loss & ~loss_seen;

    // An epoch waits until the sample in flight has left every stage, so
    // every channel sees it between the same two input samples. It also
    // waits two cycles, the sample loss synchronizer's delay, and for the
    // lanes' loss markers, so that a loss before the epoch marks the
    // millisecond before it.
    assign apply      = epoch_pending & (epoch_age == 2'd2) & ~feeding & (occupancy == 3'd0)
                      & ~sample_cut & (lane_marking == 4'd0);
    assign sample_pop = sample_available & ~epoch_pending & (~feeding | last_slot);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feeding   <= 1'b0;
            slot      <= 2'd0;
            occupancy <= 3'd0;
        end else begin
            occupancy <= {occupancy[1:0], feeding};
            if (sample_pop) begin
                feeding  <= 1'b1;
                slot     <= 2'd0;
            end else if (last_slot) begin
                feeding  <= 1'b0;
                slot     <= 2'd0;
            end else if (feeding) begin
                slot     <= slot + 2'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_pending <= 1'b0;
            epoch_age     <= 2'd0;
            loss_seen     <= 1'b1;
        end else begin
            loss_seen <= sample_loss;
            if (epoch_event) begin
                epoch_pending <= 1'b1;
                epoch_age     <= 2'd0;
            end else if (apply) begin
                epoch_pending <= 1'b0;
            end else if (epoch_pending && epoch_age != 2'd2) begin
                epoch_age <= epoch_age + 2'd1;
            end
        end
    end

    // Sample and epoch time registers
    logic input_enable;
    logic input_clk;

    assign input_enable = sample_pop | epoch_event;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (input_enable),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_i           <= 4'd0;
            sample_q           <= 4'd0;
            pending_ms         <= 11'd0;
            pending_time_valid <= 1'b0;
        end else begin
            if (sample_pop) begin
                sample_i <= sample_data[7:4];
                sample_q <= sample_data[3:0];
            end
            if (epoch_event) begin
                pending_ms         <= epoch_ms;
                pending_time_valid <= epoch_time_valid;
            end
        end
    end

    assign epoch_applied = apply;

    // ------------------------------------------------------------------------
    // Lanes, one per cluster
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic lane_commit;

        assign lane_commit = commit_valid & (commit_channel[3:2] == 2'(lane));

        channelizer_lane u_lane (
            .clk                  (clk),
            .rst_n                (rst_n),
            .scan_en              (scan_en),
            .slot_valid           (feeding),
            .slot_channel         (slot),
            .sample_i             (sample_i),
            .sample_q             (sample_q),
            .threshold            (threshold),
            .sample_cut           (sample_cut),
            .sample_loss          (sample_loss),
            .marking              (lane_marking[lane]),
            .epoch_apply          (apply),
            .epoch_ms             (pending_ms),
            .epoch_time_valid     (pending_time_valid),
            .loaded               (loaded[4*lane +: 4]),
            .commit_valid         (lane_commit),
            .commit_channel       (commit_channel[1:0]),
            .commit_carrier       (commit_carrier),
            .commit_code          (commit_code),
            .out_valid            (chan_valid[lane]),
            .out_index            (chan_index[lane]),
            .out_i                (chan_i[lane]),
            .out_q                (chan_q[lane]),
            .out_first            (chan_first[lane]),
            .out_epoch            (epoch_strobe[lane]),
            .out_epoch_ms         (epoch_strobe_ms[lane]),
            .out_epoch_time_valid (epoch_strobe_time_valid[lane])
        );
    end

endmodule
