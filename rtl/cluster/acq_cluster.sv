// ============================================================================
// acq_cluster.sv  search cluster partition top
// ============================================================================

module acq_cluster #(
    parameter int TAPS = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        chan_valid,
    input  logic [1:0]  chan_index,
    input  logic [1:0]  chan_i,
    input  logic [1:0]  chan_q,
    input  logic        chan_first,

    input  logic        epoch_strobe,
    input  logic [10:0] epoch_ms,
    input  logic        epoch_time_valid,

    input  logic        job_valid,
    output logic        job_ready,
    input  logic [31:0] job_data,

    output logic        peak_valid,
    input  logic        peak_ready,
    output logic [63:0] peak_data,

    output logic        stat_pass,
    output logic        stat_chan_ms,
    output logic        stat_tail,
    output logic        stat_error,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int ACCUMULATOR_BITS = 4 * TAPS * 26;

    // ========================================================================
    // Reset and engine clock
    // ========================================================================

    logic reset_hold_n;
    logic reset_n;

    // rst_n arrives timed on clk. One more register keeps all four
    // instances leaving reset in the same cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_hold_n <= 1'b0;
        end else begin
            reset_hold_n <= 1'b1;
        end
    end

    assign reset_n = test_mode ? rst_n : reset_hold_n;

    // Assertions are judged only when both the port and the local register
    // are out of reset. From a random start state the local register can
    // hold a high value until the first clk edge while the port is already
    // low, because a register that powers up low sends no falling edge on.
    logic check_enable;

    assign check_enable = rst_n & reset_n;

    logic engine_enable;
    logic engine_clk;

    clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (engine_enable),
        .test_enable (test_mode),
        .gated_clk   (engine_clk)
    );

    assign scan_out = 8'd0;

    // ========================================================================
    // Input port registers
    // ========================================================================

    logic        stream_valid;
    logic [1:0]  stream_index;
    logic [1:0]  stream_i;
    logic [1:0]  stream_q;
    logic        stream_first;
    logic        epoch;
    logic [10:0] epoch_count;
    logic        epoch_time_ok;
    logic        job_offered;
    logic [31:0] job_word;
    logic        peak_taken_seen;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stream_valid    <= 1'b0;
            stream_index    <= 2'd0;
            stream_i        <= 2'd0;
            stream_q        <= 2'd0;
            stream_first    <= 1'b0;
            epoch           <= 1'b0;
            epoch_count     <= 11'd0;
            epoch_time_ok   <= 1'b0;
            job_offered     <= 1'b0;
            job_word        <= 32'd0;
            peak_taken_seen <= 1'b0;
        end else begin
            stream_valid    <= chan_valid;
            stream_index    <= chan_index;
            stream_i        <= chan_i;
            stream_q        <= chan_q;
            stream_first    <= chan_first;
            epoch           <= epoch_strobe;
            epoch_count     <= epoch_ms;
            epoch_time_ok   <= epoch_time_valid;
            job_offered     <= job_valid;
            job_word        <= job_data;
            peak_taken_seen <= peak_ready;
        end
    end

    // ========================================================================
    // Epoch and time
    // ========================================================================

    logic        time_lost;
    logic        settle;
    logic [10:0] closed_ms;
    logic        window_start;
    logic        window_last;
    logic        mark_negate;

    epoch_decoder u_epoch_decoder (
        .clk              (clk),
        .reset_n          (reset_n),
        .epoch_strobe     (epoch),
        .epoch_ms         (epoch_count),
        .epoch_time_valid (epoch_time_ok),
        .time_lost        (time_lost),
        .settle           (settle),
        .closed_ms        (closed_ms),
        .window_start     (window_start),
        .window_last      (window_last),
        .mark_negate      (mark_negate)
    );

    // ========================================================================
    // Sample buffer
    // ========================================================================

    logic         write_enable;
    logic [1:0]   write_bank;
    logic [7:0]   write_address;
    logic [31:0]  write_data;
    logic [3:0]   closed_ok;
    logic [3:0]   closed_short;
    logic [3:0]   closed_long;
    logic [3:0]   closed_half;
    logic         read_enable;
    logic [1:0]   read_bank;
    logic [7:0]   read_address;
    logic [127:0] bank_data;

    sample_writer u_sample_writer (
        .clk           (clk),
        .reset_n       (reset_n),
        .chan_valid    (stream_valid),
        .chan_index    (stream_index),
        .chan_i        (stream_i),
        .chan_q        (stream_q),
        .chan_first    (stream_first),
        .epoch         (epoch),
        .settle        (settle),
        .write_enable  (write_enable),
        .write_bank    (write_bank),
        .write_address (write_address),
        .write_data    (write_data),
        .closed_ok     (closed_ok),
        .closed_short  (closed_short),
        .closed_long   (closed_long),
        .closed_half   (closed_half)
    );

    sample_buffer u_sample_buffer (
        .clk           (clk),
        .check_enable  (check_enable),
        .write_enable  (write_enable),
        .write_bank    (write_bank),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_bank     (read_bank),
        .read_address  (read_address),
        .read_data     (bank_data)
    );

    // ========================================================================
    // Jobs and control
    // ========================================================================

    logic         job_take;
    logic         job_loaded;
    logic [1:0]   job_channel;
    logic [3:0]   job_slot;
    logic [7:0]   job_windows;
    logic [4:0]   job_shift;
    logic [9:0]   job_code_start;
    logic [9:0]   job_step;
    logic         code_ready;
    logic [8:0]   code_state;
    logic         intake_busy;
    logic [3:0]   channel_free;

    job_intake u_job_intake (
        .clk            (clk),
        .reset_n        (reset_n),
        .job_valid      (job_offered),
        .job_data       (job_word),
        .channel_free   (channel_free),
        .take           (job_take),
        .loaded         (job_loaded),
        .loaded_channel (job_channel),
        .loaded_slot       (job_slot),
        .loaded_windows    (job_windows),
        .loaded_shift      (job_shift),
        .loaded_code_start (job_code_start),
        .loaded_step       (job_step),
        .code_ready     (code_ready),
        .code_state     (code_state),
        .busy           (intake_busy)
    );

    logic         sequencer_running;
    logic         burst_start;
    logic [3:0]   plan;
    logic [35:0]  plan_code_state;
    logic [3:0]   plan_code_parity;
    logic [79:0]  plan_phase;
    logic [39:0]  plan_step;
    logic [3:0]   plan_half;
    logic [3:0]   plan_short;
    logic [3:0]   plan_coherent_first;
    logic [3:0]   plan_energy_add;
    logic [3:0]   plan_energy_first;
    logic [19:0]  plan_shift;
    logic         scan_start;
    logic [1:0]   scan_channel;
    logic         scan_running;
    logic         detector_busy;
    logic [7:0]   peak_index;
    logic [9:0]   largest_code;
    logic [8:0]   second_code;
    logic [8:0]   noise_code;
    logic         record_free;
    logic         record_load;
    logic [63:0]  record;
    logic         millisecond_error;

    cluster_control u_control (
        .clk                    (clk),
        .reset_n                (reset_n),
        .check_enable           (check_enable),
        .epoch                  (epoch),
        .time_lost              (time_lost),
        .settle                 (settle),
        .closed_ms              (closed_ms),
        .window_start           (window_start),
        .window_last            (window_last),
        .closed_ok              (closed_ok),
        .closed_short           (closed_short),
        .closed_long            (closed_long),
        .closed_half            (closed_half),
        .job_loaded             (job_loaded),
        .job_channel            (job_channel),
        .job_slot               (job_slot),
        .job_windows            (job_windows),
        .job_shift              (job_shift),
        .job_code_start         (job_code_start),
        .job_step               (job_step),
        .code_ready             (code_ready),
        .code_state             (code_state),
        .intake_busy            (intake_busy),
        .channel_free           (channel_free),
        .sequencer_running      (sequencer_running),
        .burst_start            (burst_start),
        .plan                (plan),
        .plan_code_state     (plan_code_state),
        .plan_code_parity    (plan_code_parity),
        .plan_phase          (plan_phase),
        .plan_step           (plan_step),
        .plan_half           (plan_half),
        .plan_short          (plan_short),
        .plan_coherent_first (plan_coherent_first),
        .plan_energy_add     (plan_energy_add),
        .plan_energy_first   (plan_energy_first),
        .plan_shift          (plan_shift),
        .scan_start             (scan_start),
        .scan_channel           (scan_channel),
        .scan_running           (scan_running),
        .detector_busy          (detector_busy),
        .peak_index             (peak_index),
        .largest_code           (largest_code),
        .second_code            (second_code),
        .noise_code             (noise_code),
        .record_free            (record_free),
        .record_load            (record_load),
        .record                 (record),
        .stat_error             (millisecond_error)
    );

    // ========================================================================
    // Pass sequencer
    // ========================================================================

    logic [9:0]   slot_cycle;
    logic         current_active;
    logic [1:0]   current_channel;
    logic [1:0]   current_pass;
    logic [8:0]   current_code_state;
    logic         current_code_parity;
    logic [19:0]  current_phase;
    logic [9:0]   current_step;
    logic         current_half;
    logic         current_short;
    logic         current_negate;
    logic         dump_active;
    logic [1:0]   dump_channel;
    logic [1:0]   dump_pass;
    logic         dump_coherent_first;
    logic         dump_energy_add;
    logic         dump_energy_first;
    logic [4:0]   dump_shift;
    logic         read_start;
    logic         feed_start;
    logic         code_load;
    logic [3:0]   phase_load;
    logic [3:0]   line_load;
    logic [3:0]   pass_first;
    logic         pass_running;
    logic         channel_ms_done;
    logic         dump_tail;

    pass_sequencer #(
        .TAPS (TAPS)
    ) u_sequencer (
        .clk                 (clk),
        .reset_n             (reset_n),
        .start               (burst_start),
        .plan             (plan),
        .code_state          (plan_code_state),
        .code_parity         (plan_code_parity),
        .phase               (plan_phase),
        .step                (plan_step),
        .half                (plan_half),
        .short_count         (plan_short),
        .coherent_first      (plan_coherent_first),
        .energy_add          (plan_energy_add),
        .energy_first        (plan_energy_first),
        .shift               (plan_shift),
        .negate              (mark_negate),
        .running             (sequencer_running),
        .slot_cycle          (slot_cycle),
        .current_active      (current_active),
        .current_channel     (current_channel),
        .current_pass        (current_pass),
        .current_code_state  (current_code_state),
        .current_code_parity (current_code_parity),
        .current_phase       (current_phase),
        .current_step        (current_step),
        .current_half        (current_half),
        .current_short       (current_short),
        .current_negate      (current_negate),
        .dump_active         (dump_active),
        .dump_channel        (dump_channel),
        .dump_pass           (dump_pass),
        .dump_coherent_first (dump_coherent_first),
        .dump_energy_add     (dump_energy_add),
        .dump_energy_first   (dump_energy_first),
        .dump_shift          (dump_shift),
        .read_start          (read_start),
        .feed_start          (feed_start),
        .code_load           (code_load),
        .phase_load          (phase_load),
        .line_load           (line_load),
        .pass_first          (pass_first),
        .pass_running        (pass_running),
        .channel_ms_done     (channel_ms_done),
        .dump_tail           (dump_tail)
    );

    assign engine_enable = sequencer_running | scan_running;

    // ========================================================================
    // Engine: sample feed, code, correlator, dump, peak scan
    // ========================================================================

    logic [3:0]                  sample;
    logic [TAPS-1:0]             line_preset;
    logic [3:0]                  code_stream;
    logic [ACCUMULATOR_BITS-1:0] accumulators;
    logic                        scan_read;
    logic [8:0]                  scan_address;
    logic [63:0]                 energy_data;

    sample_reader u_sample_reader (
        .clk           (engine_clk),
        .reset_n       (reset_n),
        .read_start    (read_start),
        .feed_start    (feed_start),
        .slot_active   (current_active),
        .slot_channel  (current_channel),
        .slot_half     (current_half),
        .bank_data     (bank_data),
        .read_enable   (read_enable),
        .read_bank     (read_bank),
        .read_address  (read_address),
        .sample        (sample)
    );

    code_generator #(
        .TAPS (TAPS)
    ) u_code_generator (
        .clk         (engine_clk),
        .code_load   (code_load),
        .job_state   (current_code_state),
        .job_parity  (current_code_parity),
        .pass        (current_pass),
        .line_preset (line_preset),
        .code_stream (code_stream)
    );

    correlator #(
        .TAPS (TAPS)
    ) u_correlator (
        .clk          (engine_clk),
        .check_enable (check_enable),
        .sample       (sample),
        .phase_load   (phase_load),
        .line_load    (line_load),
        .pass_first   (pass_first),
        .pass_active  (current_active),
        .pass_short   (current_short),
        .pass_negate  (current_negate),
        .phase_start  (current_phase),
        .phase_step   (current_step),
        .line_preset  (line_preset),
        .code_stream  (code_stream),
        .accumulators (accumulators)
    );

    dump_unit #(
        .TAPS (TAPS)
    ) u_dump_unit (
        .clk            (engine_clk),
        .reset_n        (reset_n),
        .check_enable   (check_enable),
        .running        (sequencer_running),
        .slot_cycle     (slot_cycle),
        .pass_first     (pass_first),
        .dump_active    (dump_active),
        .dump_channel   (dump_channel),
        .dump_pass      (dump_pass),
        .coherent_first (dump_coherent_first),
        .energy_add     (dump_energy_add),
        .energy_first   (dump_energy_first),
        .shift          (dump_shift),
        .accumulators   (accumulators),
        .scan_read      (scan_read),
        .scan_address   (scan_address),
        .energy_data    (energy_data)
    );

    peak_detector u_peak_detector (
        .clk          (engine_clk),
        .reset_n      (reset_n),
        .start        (scan_start),
        .channel      (scan_channel),
        .energy_data  (energy_data),
        .scan_read    (scan_read),
        .scan_address (scan_address),
        .busy         (detector_busy),
        .peak_index   (peak_index),
        .largest_code (largest_code),
        .second_code  (second_code),
        .noise_code   (noise_code)
    );

    // ========================================================================
    // Output port registers
    // ========================================================================

    logic       peak_offered;
    logic       peak_taken;
    logic [1:0] peak_holdoff;

    // peak_ready is seen one cycle late, so a transfer is taken from the
    // ready of the previous cycle together with the valid of that cycle
    assign peak_taken  = peak_taken_seen & peak_offered & peak_valid;
    assign record_free = ~peak_valid & (peak_holdoff == 2'd0);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            peak_valid   <= 1'b0;
            peak_data    <= 64'd0;
            peak_offered <= 1'b0;
            peak_holdoff <= 2'd0;
        end else begin
            peak_offered <= peak_valid;
            if (peak_taken) begin
                peak_valid   <= 1'b0;
                peak_holdoff <= 2'd2;
            end else if (record_load) begin
                peak_valid <= 1'b1;
                peak_data  <= record;
            end else if (peak_holdoff != 2'd0) begin
                peak_holdoff <= peak_holdoff - 2'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            job_ready    <= 1'b0;
            stat_pass    <= 1'b0;
            stat_chan_ms <= 1'b0;
            stat_tail    <= 1'b0;
            stat_error   <= 1'b0;
        end else begin
            job_ready    <= job_take;
            stat_pass    <= pass_running;
            stat_chan_ms <= channel_ms_done;
            stat_tail    <= ~pass_running & (dump_tail | scan_running);
            stat_error   <= millisecond_error;
        end
    end

endmodule
