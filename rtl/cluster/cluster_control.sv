// ============================================================================
// cluster_control.sv  job progress, millisecond plan and peak records
// ============================================================================

module cluster_control (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         check_enable,

    input  logic         epoch,
    input  logic         time_lost,
    input  logic         settle,
    input  logic [10:0]  closed_ms,
    input  logic         window_start,
    input  logic         window_last,

    input  logic [3:0]   closed_ok,
    input  logic [3:0]   closed_short,
    input  logic [3:0]   closed_long,
    input  logic [3:0]   closed_half,

    input  logic         job_loaded,
    input  logic [1:0]   job_channel,
    input  logic [3:0]   job_slot,
    input  logic [7:0]   job_windows,
    input  logic [4:0]   job_shift,
    input  logic [9:0]   job_code_start,
    input  logic [9:0]   job_step,
    input  logic         code_ready,
    input  logic [8:0]   code_state,
    input  logic         intake_busy,
    output logic [3:0]   channel_free,

    input  logic         sequencer_running,
    output logic         burst_start,
    output logic [3:0]   plan,
    output logic [35:0]  plan_code_state,
    output logic [3:0]   plan_code_parity,
    output logic [79:0]  plan_phase,
    output logic [39:0]  plan_step,
    output logic [3:0]   plan_half,
    output logic [3:0]   plan_short,
    output logic [3:0]   plan_coherent_first,
    output logic [3:0]   plan_energy_add,
    output logic [3:0]   plan_energy_first,
    output logic [19:0]  plan_shift,

    output logic         scan_start,
    output logic [1:0]   scan_channel,
    output logic         scan_running,
    input  logic         detector_busy,
    input  logic [7:0]   peak_index,
    input  logic [9:0]   largest_code,
    input  logic [8:0]   second_code,
    input  logic [8:0]   noise_code,

    input  logic         record_free,
    output logic         record_load,
    output logic [63:0]  record,

    output logic         stat_error
);

    localparam logic [10:0] CODE_PERIOD = 11'd1022;
    localparam logic [9:0]  CODE_LAST   = 10'd1021;

    localparam logic [1:0] IDLE     = 2'd0;
    localparam logic [1:0] RECEIVED = 2'd1;
    localparam logic [1:0] RUNNING  = 2'd2;
    localparam logic [1:0] DONE     = 2'd3;

    typedef enum logic [1:0] {
        RECORD_IDLE,
        SCAN_START,
        SCAN_WAIT
    } record_state_t;

    // ========================================================================
    // Job table
    // ========================================================================

    logic [3:0][1:0]   job_state;
    logic [3:0][3:0]   slot;
    logic [3:0][7:0]   windows;
    logic [3:0][4:0]   shift;
    logic [3:0][9:0]   code_start;
    logic [3:0][9:0]   bin_step;
    logic [3:0][8:0]   start_state;
    logic [3:0][19:0]  phase;
    logic [3:0][7:0]   windows_done;
    logic [3:0][10:0]  time_tag;
    logic [3:0]        started;
    logic [3:0]        in_window;
    logic [3:0]        window_void;
    logic [3:0]        energy_written;
    logic [3:0]        void_seen;
    logic [3:0]        time_invalid;

    logic [3:0]        snapshot_ok;
    logic [3:0]        snapshot_short;
    logic [3:0]        snapshot_long;
    logic [3:0]        snapshot_half;
    logic [3:0]        step_pending;
    logic [3:0]        coherent_first;
    logic [3:0]        energy_add;
    logic [3:0]        energy_first;

    for (genvar channel = 0; channel < 4; channel++) begin : g_outputs
        assign channel_free[channel]             = job_state[channel] == IDLE;
        assign plan_code_state[9 * channel +: 9] = start_state[channel];
        assign plan_code_parity[channel]         = code_start[channel][0];
        assign plan_phase[20 * channel +: 20]    = phase[channel];
        assign plan_step[10 * channel +: 10]     = bin_step[channel];
        assign plan_shift[5 * channel +: 5]      = shift[channel];
    end

    assign plan_half           = snapshot_half;
    assign plan_short          = snapshot_short;
    assign plan_coherent_first = coherent_first;
    assign plan_energy_add     = energy_add;
    assign plan_energy_first   = energy_first;

    // ========================================================================
    // Millisecond evaluation
    // ========================================================================

    // At the settle point every channel has closed its millisecond or given
    // it up. Channels are then planned one per cycle.
    logic       evaluating;
    logic [1:0] evaluate_channel;
    logic       launch_pending;

    logic        job_running;
    logic        millisecond_good;
    logic        window_active;
    logic        void_before;
    logic        take_millisecond;
    logic        closes_window;
    logic        finishes_job;
    logic [19:0] millisecond_advance;
    logic [19:0] phase_next;

    assign job_running      = evaluating & (job_state[evaluate_channel] == RUNNING);
    assign millisecond_good = snapshot_ok[evaluate_channel];
    assign window_active    = window_start | in_window[evaluate_channel];
    assign void_before      = ~window_start & window_void[evaluate_channel];
    assign take_millisecond = window_active & ~void_before & millisecond_good;
    assign closes_window    = window_active & window_last;
    assign finishes_job     = closes_window
                            & (windows_done[evaluate_channel] + 8'd1 == windows[evaluate_channel]);

    // Millisecond m of the windows starts at phase m x 1,022 x s
    assign millisecond_advance = {bin_step[evaluate_channel], 10'd0}
                               - {9'd0, bin_step[evaluate_channel], 1'b0};
    assign phase_next = started[evaluate_channel] ? phase[evaluate_channel] + millisecond_advance
                                                  : 20'd0;

    // A valid millisecond of 1,021 or 1,023 samples moves the code start by
    // one half chip. None is needed after the job's last one.
    logic code_step;

    assign code_step = millisecond_good & ~finishes_job
                     & (snapshot_short[evaluate_channel] | snapshot_long[evaluate_channel]);

    // ========================================================================
    // Code start adjustment
    // ========================================================================

    // code_start and start_state hold h0 plus the running code offset. They
    // are moved only while no burst is planned or running, because the
    // sequencer reads them for each channel's first pass. The register's
    // backward step is {s[0] ^ s[5], s[8:1]}.
    logic       adjust_any;
    logic [1:0] adjust_channel;
    logic       adjust_back;
    logic [9:0] adjust_start;
    logic [8:0] adjust_state;
    logic [9:0] adjusted_start;
    logic [8:0] adjusted_state;

    always_comb begin
        adjust_channel = 2'd0;
        for (int channel = 3; channel >= 0; channel--) begin
            if (step_pending[channel]) begin
                adjust_channel = 2'(channel);
            end
        end
    end

    assign adjust_back  = snapshot_short[adjust_channel];
    assign adjust_start = code_start[adjust_channel];
    assign adjust_state = start_state[adjust_channel];

    always_comb begin
        if (adjust_back) begin
            adjusted_start = (adjust_start == 10'd0) ? CODE_LAST : adjust_start - 10'd1;
            adjusted_state = adjust_start[0] ? adjust_state
                                             : {adjust_state[0] ^ adjust_state[5], adjust_state[8:1]};
        end else begin
            adjusted_start = (adjust_start == CODE_LAST) ? 10'd0 : adjust_start + 10'd1;
            adjusted_state = adjust_start[0] ? {adjust_state[7:0], adjust_state[4] ^ adjust_state[8]}
                                             : adjust_state;
        end
    end

    // ========================================================================
    // Record selection
    // ========================================================================

    record_state_t record_state;
    logic          burst_busy;
    logic [1:0]    done_channel;
    logic          done_any;
    logic          done_scan;
    logic [1:0]    record_channel;
    logic [10:0]   phase_sum;
    logic [9:0]    code_phase;
    logic          scan_finished;
    logic          direct_record;

    assign burst_busy = evaluating | launch_pending | burst_start | sequencer_running;
    assign adjust_any = (step_pending != 4'd0) & ~burst_busy;

    always_comb begin
        done_channel = 2'd0;
        done_any     = 1'b0;
        for (int channel = 3; channel >= 0; channel--) begin
            if (job_state[channel] == DONE) begin
                done_channel = 2'(channel);
                done_any     = 1'b1;
            end
        end
    end

    assign done_scan     = energy_written[done_channel] & ~time_invalid[done_channel];
    assign direct_record = (record_state == RECORD_IDLE) & record_free & ~burst_busy & done_any
                         & ~done_scan;
    assign scan_finished = (record_state == SCAN_WAIT) & ~detector_busy;
    assign scan_running  = (record_state == SCAN_START) | (record_state == SCAN_WAIT);

    assign record_load    = direct_record | scan_finished;
    assign record_channel = scan_finished ? scan_channel : done_channel;

    // Raw code phase 4 x ((h0 + H + o) mod 1,022), o being the offset of
    // the job's last millisecond
    assign phase_sum  = {1'b0, code_start[record_channel]} + {5'd0, peak_index[5:0]};
    assign code_phase = (phase_sum >= CODE_PERIOD) ? 10'(phase_sum - CODE_PERIOD) : phase_sum[9:0];

    always_comb begin
        if (scan_finished) begin
            record = {2'b00, record_channel, slot[record_channel], code_phase, 2'b00,
                      peak_index[7:6], time_tag[record_channel], void_seen[record_channel],
                      1'b0, 1'b0, largest_code, second_code, noise_code};
        end else begin
            record = {2'b00, record_channel, slot[record_channel], 12'd0, 2'd0,
                      time_tag[record_channel], void_seen[record_channel],
                      1'b1, time_invalid[record_channel], 28'd0};
        end
    end

    // A plan must not change under running passes. At TAPS 32 the passes
    // end about 8,600 cycles after the epoch, well before the next one.
    assert property (@(posedge clk) disable iff (!check_enable) !(settle && sequencer_running));

    // Every code step is made before the next millisecond is planned
    assert property (@(posedge clk) disable iff (!check_enable) !(settle && step_pending != 4'd0));

    // ========================================================================
    // State updates
    // ========================================================================

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            job_state        <= '0;
            slot             <= '0;
            windows          <= '0;
            shift            <= '0;
            code_start       <= '0;
            bin_step         <= '0;
            start_state      <= '0;
            phase            <= '0;
            windows_done     <= '0;
            time_tag         <= '0;
            started          <= 4'd0;
            in_window        <= 4'd0;
            window_void      <= 4'd0;
            energy_written   <= 4'd0;
            void_seen        <= 4'd0;
            time_invalid     <= 4'd0;
            snapshot_ok      <= 4'd0;
            snapshot_short   <= 4'd0;
            snapshot_long    <= 4'd0;
            snapshot_half    <= 4'd0;
            step_pending     <= 4'd0;
            plan             <= 4'd0;
            coherent_first   <= 4'd0;
            energy_add       <= 4'd0;
            energy_first     <= 4'd0;
            evaluating       <= 1'b0;
            evaluate_channel <= 2'd0;
            launch_pending   <= 1'b0;
            burst_start      <= 1'b0;
            stat_error       <= 1'b0;
            record_state     <= RECORD_IDLE;
            scan_start       <= 1'b0;
            scan_channel     <= 2'd0;
        end else begin
            burst_start <= 1'b0;
            scan_start  <= 1'b0;
            stat_error  <= job_running & ~millisecond_good;

            // Code steps of the closed millisecond, before a new job's load
            if (adjust_any) begin
                code_start[adjust_channel]   <= adjusted_start;
                start_state[adjust_channel]  <= adjusted_state;
                step_pending[adjust_channel] <= 1'b0;
            end

            // New job
            if (job_loaded) begin
                job_state[job_channel]      <= RECEIVED;
                slot[job_channel]           <= job_slot;
                windows[job_channel]        <= job_windows;
                shift[job_channel]          <= job_shift;
                code_start[job_channel]     <= job_code_start;
                bin_step[job_channel]       <= job_step;
                phase[job_channel]          <= 20'd0;
                windows_done[job_channel]   <= 8'd0;
                time_tag[job_channel]       <= 11'd0;
                started[job_channel]        <= 1'b0;
                in_window[job_channel]      <= 1'b0;
                window_void[job_channel]    <= 1'b0;
                energy_written[job_channel] <= 1'b0;
                void_seen[job_channel]      <= 1'b0;
                time_invalid[job_channel]   <= 1'b0;
            end
            if (code_ready) begin
                start_state[job_channel] <= code_state;
            end

            // Epoch: a job received in the millisecond that just closed has it
            // as its first. Without valid time every running job ends at once.
            if (epoch) begin
                for (int channel = 0; channel < 4; channel++) begin
                    if (job_state[channel] == RECEIVED || job_state[channel] == RUNNING) begin
                        if (time_lost) begin
                            job_state[channel]    <= DONE;
                            time_invalid[channel] <= 1'b1;
                            time_tag[channel]     <= 11'd0;
                        end else begin
                            job_state[channel] <= RUNNING;
                        end
                    end
                end
            end

            // Plan of the closed millisecond
            if (settle) begin
                snapshot_ok      <= closed_ok;
                snapshot_short   <= closed_short;
                snapshot_long    <= closed_long;
                snapshot_half    <= closed_half;
                plan             <= 4'd0;
                evaluating       <= 1'b1;
                evaluate_channel <= 2'd0;
            end else if (evaluating) begin
                if (job_running) begin
                    phase[evaluate_channel]   <= phase_next;
                    started[evaluate_channel] <= started[evaluate_channel] | window_start;
                    if (window_active) begin
                        plan[evaluate_channel]           <= take_millisecond;
                        coherent_first[evaluate_channel] <= window_start;
                        energy_add[evaluate_channel]     <= window_last;
                        energy_first[evaluate_channel]   <= ~energy_written[evaluate_channel];
                        window_void[evaluate_channel]    <= void_before | ~millisecond_good;
                        in_window[evaluate_channel]      <= ~window_last;
                        step_pending[evaluate_channel]   <= code_step;
                        if (!void_before && !millisecond_good) begin
                            void_seen[evaluate_channel] <= 1'b1;
                        end
                        if (take_millisecond && window_last) begin
                            energy_written[evaluate_channel] <= 1'b1;
                        end
                        if (closes_window) begin
                            windows_done[evaluate_channel] <= windows_done[evaluate_channel] + 8'd1;
                        end
                        if (finishes_job) begin
                            job_state[evaluate_channel] <= DONE;
                            time_tag[evaluate_channel]  <= closed_ms;
                        end
                    end
                end
                evaluate_channel <= evaluate_channel + 2'd1;
                if (evaluate_channel == 2'd3) begin
                    evaluating     <= 1'b0;
                    launch_pending <= 1'b1;
                end
            end

            // Start the passes once every start state is known
            if (launch_pending && !evaluating) begin
                if (plan == 4'd0) begin
                    launch_pending <= 1'b0;
                end else if (!intake_busy && !sequencer_running) begin
                    launch_pending <= 1'b0;
                    burst_start    <= 1'b1;
                end
            end

            // Records leave one at a time through the port register, lowest
            // channel first. A scan waits for a free record and for the end
            // of the passes, so it never meets a dump on the energy grid.
            case (record_state)
                RECORD_IDLE: begin
                    if (direct_record) begin
                        job_state[done_channel] <= IDLE;
                    end else if (record_free && !burst_busy && done_any) begin
                        scan_start   <= 1'b1;
                        scan_channel <= done_channel;
                        record_state <= SCAN_START;
                    end
                end
                SCAN_START: begin
                    record_state <= SCAN_WAIT;
                end
                default: begin
                    if (scan_finished) begin
                        job_state[scan_channel] <= IDLE;
                        record_state            <= RECORD_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
