// ============================================================================
// channelizer_lane.sv  mixer, decimator and requantizer for four channels
// ============================================================================

module channelizer_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        slot_valid,
    input  logic [1:0]  slot_channel,
    input  logic [3:0]  sample_i,
    input  logic [3:0]  sample_q,
    input  logic [10:0] threshold,
    input  logic        sample_cut,
    input  logic        sample_loss,
    output logic        marking,

    input  logic        epoch_apply,
    input  logic [10:0] epoch_ms,
    input  logic        epoch_time_valid,
    output logic [3:0]  loaded,

    input  logic        commit_valid,
    input  logic [1:0]  commit_channel,
    input  logic [31:0] commit_carrier,
    input  logic [31:0] commit_code,

    output logic        out_valid,
    output logic [1:0]  out_index,
    output logic [1:0]  out_i,
    output logic [1:0]  out_q,
    output logic        out_first,
    output logic        out_epoch,
    output logic [10:0] out_epoch_ms,
    output logic        out_epoch_time_valid
);

    // Code rate of a channel with zero code Doppler
    localparam logic [31:0] CODE_RATE = 32'd268173056;

    // ------------------------------------------------------------------------
    // Channel state
    // ------------------------------------------------------------------------

    logic [3:0][31:0] carrier_phase;
    logic [3:0][31:0] code_phase;
    logic [3:0][31:0] carrier_rate;
    logic [3:0][31:0] code_rate;
    logic [3:0][11:0] sum_i;
    logic [3:0][11:0] sum_q;
    logic [3:0]       first_pending;
    logic [3:0]       muted;
    logic [3:0]       mark_pending;

    logic [3:0]       pending_valid;

    assign loaded = epoch_apply ? pending_valid : 4'b0000;

    // ------------------------------------------------------------------------
    // Stage 0: select the channel, low halves of both NCO adds, mixer table
    // ------------------------------------------------------------------------

    logic [3:0]  select_table;
    logic [15:0] select_carrier;
    logic [15:0] select_carrier_rate;
    logic [15:0] select_code;
    logic [15:0] select_code_rate;
    logic [16:0] carrier_low;
    logic [16:0] code_low;
    logic [3:0]  table_cos;
    logic [3:0]  table_sin;

    assign select_table        = carrier_phase[slot_channel][31:28];
    assign select_carrier      = carrier_phase[slot_channel][15:0];
    assign select_carrier_rate = carrier_rate[slot_channel][15:0];
    assign select_code         = code_phase[slot_channel][15:0];
    assign select_code_rate    = code_rate[slot_channel][15:0];

    assign carrier_low = {1'b0, select_carrier} + {1'b0, select_carrier_rate};
    assign code_low    = {1'b0, select_code} + {1'b0, select_code_rate};

    // {round(7 cos), round(7 sin)} of 2 pi p / 16
    logic [7:0] table_entry;

    always_comb begin
        case (select_table)
            4'd0:     table_entry = {4'sd7, 4'sd0};
            4'd1:     table_entry = {4'sd6, 4'sd3};
            4'd2:     table_entry = {4'sd5, 4'sd5};
            4'd3:     table_entry = {4'sd3, 4'sd6};
            4'd4:     table_entry = {4'sd0, 4'sd7};
            4'd5:     table_entry = {-4'sd3, 4'sd6};
            4'd6:     table_entry = {-4'sd5, 4'sd5};
            4'd7:     table_entry = {-4'sd6, 4'sd3};
            4'd8:     table_entry = {-4'sd7, 4'sd0};
            4'd9:     table_entry = {-4'sd6, -4'sd3};
            4'd10:    table_entry = {-4'sd5, -4'sd5};
            4'd11:    table_entry = {-4'sd3, -4'sd6};
            4'd12:    table_entry = {4'sd0, -4'sd7};
            4'd13:    table_entry = {4'sd3, -4'sd6};
            4'd14:    table_entry = {4'sd5, -4'sd5};
            default:  table_entry = {4'sd6, -4'sd3};
        endcase
    end

    assign table_cos = table_entry[7:4];
    assign table_sin = table_entry[3:0];

    logic        stage1_valid;
    logic [1:0]  stage1_channel;
    logic [16:0] stage1_carrier_low;
    logic [16:0] stage1_code_low;
    logic [3:0]  stage1_cos;
    logic [3:0]  stage1_sin;
    logic [3:0]  stage1_i;
    logic [3:0]  stage1_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid       <= 1'b0;
            stage1_channel     <= 2'd0;
            stage1_carrier_low <= '0;
            stage1_code_low    <= '0;
            stage1_cos         <= '0;
            stage1_sin         <= '0;
            stage1_i           <= '0;
            stage1_q           <= '0;
        end else begin
            stage1_valid       <= slot_valid;
            stage1_channel     <= slot_channel;
            stage1_carrier_low <= carrier_low;
            stage1_code_low    <= code_low;
            stage1_cos         <= table_cos;
            stage1_sin         <= table_sin;
            stage1_i           <= sample_i;
            stage1_q           <= sample_q;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: high halves of the NCO adds, the four products
    // ------------------------------------------------------------------------

    logic [15:0] current_carrier_high;
    logic [15:0] current_carrier_rate_high;
    logic [15:0] current_code_high;
    logic [15:0] current_code_rate_high;
    logic [15:0] carrier_high;
    logic [16:0] code_high;
    logic [3:0]  stage1_select;

    assign current_carrier_high      = carrier_phase[stage1_channel][31:16];
    assign current_carrier_rate_high = carrier_rate[stage1_channel][31:16];
    assign current_code_high         = code_phase[stage1_channel][31:16];
    assign current_code_rate_high    = code_rate[stage1_channel][31:16];

    assign carrier_high = current_carrier_high + current_carrier_rate_high + {15'd0, stage1_carrier_low[16]};
    assign code_high    = {1'b0, current_code_high} + {1'b0, current_code_rate_high} + {16'd0, stage1_code_low[16]};
    assign stage1_select    = stage1_valid ? (4'b0001 << stage1_channel) : 4'b0000;

    logic [7:0] wide_i;
    logic [7:0] wide_q;
    logic [7:0] wide_cos;
    logic [7:0] wide_sin;

    assign wide_i   = {{4{stage1_i[3]}}, stage1_i};
    assign wide_q   = {{4{stage1_q[3]}}, stage1_q};
    assign wide_cos = {{4{stage1_cos[3]}}, stage1_cos};
    assign wide_sin = {{4{stage1_sin[3]}}, stage1_sin};

    logic       stage2_valid;
    logic       stage2_emit;
    logic [1:0] stage2_channel;
    logic [7:0] stage2_i_cos;
    logic [7:0] stage2_q_sin;
    logic [7:0] stage2_q_cos;
    logic [7:0] stage2_i_sin;

    // Eight-bit products are exact, because |x c| <= 56
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid   <= 1'b0;
            stage2_emit    <= 1'b0;
            stage2_channel <= 2'd0;
            stage2_i_cos   <= '0;
            stage2_q_sin   <= '0;
            stage2_q_cos   <= '0;
            stage2_i_sin   <= '0;
        end else begin
            stage2_valid   <= stage1_valid;
            stage2_emit    <= stage1_valid & code_high[16];
            stage2_channel <= stage1_channel;
            stage2_i_cos   <= wide_i * wide_cos;
            stage2_q_sin   <= wide_q * wide_sin;
            stage2_q_cos   <= wide_q * wide_cos;
            stage2_i_sin   <= wide_i * wide_sin;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: mixer outputs into the sums, dump on a code NCO carry
    // ------------------------------------------------------------------------

    logic [7:0]  mix_i;
    logic [7:0]  mix_q;
    logic [11:0] total_i;
    logic [11:0] total_q;
    logic [3:0]  stage2_select;

    assign mix_i     = stage2_i_cos + stage2_q_sin;
    assign mix_q     = stage2_q_cos - stage2_i_sin;
    assign total_i   = sum_i[stage2_channel] + {{4{mix_i[7]}}, mix_i};
    assign total_q   = sum_q[stage2_channel] + {{4{mix_q[7]}}, mix_q};
    assign stage2_select = stage2_valid ? (4'b0001 << stage2_channel) : 4'b0000;

    logic        stage3_valid;
    logic [1:0]  stage3_channel;
    logic [11:0] stage3_total_i;
    logic [11:0] stage3_total_q;
    logic        stage3_first;
    logic        stage2_sent;

    // A muted channel's samples are dropped here, its first-sample marker
    // included, which stays pending
    assign stage2_sent = stage2_emit & ~muted[stage2_channel];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_sent;
        end
    end

    // ------------------------------------------------------------------------
    // Sample loss marks
    // ------------------------------------------------------------------------

    // When the sample FIFO starts losing samples, each channel gets a marker
    // of its own in the next free output cycle, followed by no sample until
    // the first epoch after the loss has ended. The cluster's running
    // millisecond then closes short and the one after the marker holds one
    // sample, so both are invalid whatever the loss's length and place.
    logic       mark;
    logic [1:0] mark_channel;

    assign marking = |mark_pending;
    assign mark    = marking & ~stage3_valid;

    always_comb begin
        mark_channel = 2'd3;
        for (int channel = 2; channel >= 0; channel--) begin
            if (mark_pending[channel]) begin
                mark_channel = 2'(channel);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_pending <= '0;
            muted        <= '0;
        end else begin
            if (sample_cut) begin
                mark_pending <= 4'b1111;
                muted        <= 4'b1111;
            end else begin
                if (mark) begin
                    mark_pending[mark_channel] <= 1'b0;
                end
                if (epoch_apply) begin
                    muted <= {4{sample_loss}};
                end
            end
        end
    end

    // Output clock gate
    logic output_enable;
    logic output_clk;

    assign output_enable = stage2_emit | stage3_valid | epoch_apply | mark;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_channel <= 2'd0;
            stage3_total_i <= '0;
            stage3_total_q <= '0;
            stage3_first   <= 1'b0;
        end else if (stage2_emit) begin
            stage3_channel <= stage2_channel;
            stage3_total_i <= total_i;
            stage3_total_q <= total_q;
            stage3_first   <= first_pending[stage2_channel];
        end
    end

    // ------------------------------------------------------------------------
    // State updates
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pending <= '0;
            pending_valid <= '0;
        end else begin
            for (int channel = 0; channel < 4; channel++) begin
                if (epoch_apply) begin
                    first_pending[channel] <= 1'b1;
                end else if (stage2_select[channel] && stage2_sent) begin
                    first_pending[channel] <= 1'b0;
                end

                if (commit_valid && commit_channel == 2'(channel)) begin
                    pending_valid[channel] <= 1'b1;
                end else if (epoch_apply) begin
                    pending_valid[channel] <= 1'b0;
                end
            end
        end
    end

    // Each channel's registers sit behind three clock gates: the NCO phases
    // and the sums open once per input sample, the job settings once per job.
    // The epoch is applied only with the pipeline empty, so it never meets a
    // write-back from stage 1 or stage 2.
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
        logic reload;
        logic commit;
        logic phase_enable;
        logic sum_enable;
        logic job_enable;
        logic phase_clk;
        logic sum_clk;
        logic job_clk;

        logic [31:0] carrier_phase_register;
        logic [31:0] code_phase_register;
        logic [11:0] sum_i_register;
        logic [11:0] sum_q_register;
        logic [31:0] carrier_rate_register;
        logic [31:0] code_rate_register;
        logic [31:0] pending_carrier_register;
        logic [31:0] pending_code_register;

        assign reload       = epoch_apply & pending_valid[channel];
        assign commit       = commit_valid & (commit_channel == 2'(channel));
        assign phase_enable = stage1_select[channel] | reload;
        assign sum_enable   = stage2_select[channel] | reload;
        assign job_enable   = commit | reload;

        clock_gate u_phase_gate (
            .clk         (clk),
            .enable      (phase_enable),
            .test_enable (scan_en),
            .gated_clk   (phase_clk)
        );

        clock_gate u_sum_gate (
            .clk         (clk),
            .enable      (sum_enable),
            .test_enable (scan_en),
            .gated_clk   (sum_clk)
        );

        clock_gate u_job_gate (
            .clk         (clk),
            .enable      (job_enable),
            .test_enable (scan_en),
            .gated_clk   (job_clk)
        );

        // NCO phases
        always_ff @(posedge phase_clk or negedge rst_n) begin
            if (!rst_n) begin
                carrier_phase_register <= '0;
                code_phase_register    <= '0;
            end else if (reload) begin
                carrier_phase_register <= '0;
                code_phase_register    <= '0;
            end else if (stage1_select[channel]) begin
                carrier_phase_register <= {carrier_high, stage1_carrier_low[15:0]};
                code_phase_register    <= {code_high[15:0], stage1_code_low[15:0]};
            end
        end

        // Integrate-and-dump sums
        always_ff @(posedge sum_clk or negedge rst_n) begin
            if (!rst_n) begin
                sum_i_register <= '0;
                sum_q_register <= '0;
            end else if (reload) begin
                sum_i_register <= '0;
                sum_q_register <= '0;
            end else if (stage2_select[channel]) begin
                sum_i_register <= stage2_emit ? 12'd0 : total_i;
                sum_q_register <= stage2_emit ? 12'd0 : total_q;
            end
        end

        // Settings of dealt jobs, loaded at the next epoch
        always_ff @(posedge job_clk or negedge rst_n) begin
            if (!rst_n) begin
                carrier_rate_register    <= '0;
                code_rate_register       <= CODE_RATE;
                pending_carrier_register <= '0;
                pending_code_register    <= '0;
            end else begin
                if (reload) begin
                    carrier_rate_register <= pending_carrier_register;
                    code_rate_register    <= pending_code_register;
                end
                if (commit) begin
                    pending_carrier_register <= commit_carrier;
                    pending_code_register    <= commit_code;
                end
            end
        end

        assign carrier_phase[channel] = carrier_phase_register;
        assign code_phase[channel]    = code_phase_register;
        assign sum_i[channel]         = sum_i_register;
        assign sum_q[channel]         = sum_q_register;
        assign carrier_rate[channel]  = carrier_rate_register;
        assign code_rate[channel]     = code_rate_register;
    end

    // ------------------------------------------------------------------------
    // Stage 3: requantizer into the output register
    // ------------------------------------------------------------------------

    logic i_magnitude;
    logic q_magnitude;

    // For negative v, |v| > T is the same as ~v >= T, which needs no negation
    assign i_magnitude = stage3_total_i[11] ? (~stage3_total_i[10:0] >= threshold) : (stage3_total_i[10:0] > threshold);
    assign q_magnitude = stage3_total_q[11] ? (~stage3_total_q[10:0] >= threshold) : (stage3_total_q[10:0] > threshold);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_epoch <= 1'b0;
        end else begin
            out_valid <= stage3_valid | mark;
            out_epoch <= epoch_apply;
        end
    end

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_index            <= 2'd0;
            out_i                <= 2'd0;
            out_q                <= 2'd0;
            out_first            <= 1'b0;
            out_epoch_ms         <= 11'd0;
            out_epoch_time_valid <= 1'b0;
        end else begin
            if (stage3_valid) begin
                out_index <= stage3_channel;
                out_i     <= {stage3_total_i[11], i_magnitude};
                out_q     <= {stage3_total_q[11], q_magnitude};
                out_first <= stage3_first;
            end else if (mark) begin
                out_index <= mark_channel;
                out_i     <= 2'd0;
                out_q     <= 2'd0;
                out_first <= 1'b1;
            end
            if (epoch_apply) begin
                out_epoch_ms         <= epoch_ms;
                out_epoch_time_valid <= epoch_time_valid;
            end
        end
    end

endmodule
