// ============================================================================
// acq_top.sv  Topshell-ACQ acquisition engine top level
// ============================================================================

module acq_top (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        axi_clk,
    input  logic        axi_rst_n,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    input  logic        smp_clk,
    input  logic        smp_rst_n,
    input  logic [7:0]  smp_data,
    input  logic        smp_valid,

    output logic [63:0] trk_peak_data,
    output logic        trk_peak_valid,
    input  logic        trk_peak_ready,
    input  logic        trk_epoch,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [35:0] scan_in,
    output logic [35:0] scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The core and host resets are asserted and released on their own clock's
    // edges, so every register that they clear changes just after an edge and
    // every path from them is timed. Their clocks must run while they are low.
    // In test_mode the pins act directly.
    logic core_reset_synced_n;
    logic axi_reset_synced_n;
    logic core_rst_n;
    logic axi_reset_n;

    sync_bit u_core_reset (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (rst_n),
        .data_out (core_reset_synced_n)
    );

    // The slave stops taking transfers on the synchronized reset, and the core
    // follows two clk cycles later. A ready raised before the slave sees the
    // reset then completes its handshake no later than the core's entry edge.
    logic [1:0] core_reset_delay_n;

    always_ff @(posedge clk) begin
        core_reset_delay_n <= {core_reset_delay_n[0], core_reset_synced_n};
    end

    sync_bit u_axi_reset (
        .clk      (axi_clk),
        .rst_n    (1'b1),
        .data_in  (axi_rst_n),
        .data_out (axi_reset_synced_n)
    );

    assign core_rst_n  = test_mode ? rst_n : core_reset_delay_n[1];
    assign axi_reset_n = test_mode ? axi_rst_n : axi_reset_synced_n;

    // ------------------------------------------------------------------------
    // Host interface
    // ------------------------------------------------------------------------

    logic             request;
    logic             request_write;
    logic [9:0]       request_address;
    logic [31:0]      request_data;
    logic             acknowledge;
    logic             response_error;
    logic [31:0]      response_data;
    logic             core_running;

    logic             deal_enable;
    logic             counter_clear;
    logic [10:0]      threshold;
    logic [13:0][7:0] bias;
    logic             time_write;
    logic [10:0]      time_write_value;
    logic             job_push;
    logic [31:0]      job_push_data;

    axi_slave u_axi_slave (
        .axi_clk         (axi_clk),
        .axi_rst_n       (axi_reset_n),
        .core_reset_n    (core_reset_synced_n),
        .core_running    (core_running),
        .scan_en         (scan_en),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .response_error  (response_error),
        .response_data   (response_data)
    );

    logic             time_valid;
    logic             epoch_time_valid;
    logic             time_pending;
    logic             epoch_forward;
    logic [10:0]      millisecond;
    logic [8:0]       job_level;
    logic [8:0]       peak_level;
    logic [15:0]      channel_busy;
    logic             epoch_early;
    logic             epoch_late;
    logic [3:0]       ms_invalid;
    logic [3:0][31:0] pass_count;
    logic [3:0][31:0] channel_ms_count;
    logic [3:0][31:0] tail_count;

    register_file u_register_file (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .request          (request),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_data     (request_data),
        .acknowledge      (acknowledge),
        .response_error   (response_error),
        .read_data        (response_data),
        .running          (core_running),
        .deal_enable      (deal_enable),
        .counter_clear    (counter_clear),
        .threshold        (threshold),
        .bias             (bias),
        .time_write       (time_write),
        .time_write_value (time_write_value),
        .job_push         (job_push),
        .job_push_data    (job_push_data),
        .time_valid       (time_valid),
        .time_pending     (time_pending),
        .epoch_forward    (epoch_forward),
        .millisecond      (millisecond),
        .job_level        (job_level),
        .peak_level       (peak_level),
        .channel_busy     (channel_busy),
        .epoch_early      (epoch_early),
        .epoch_late       (epoch_late),
        .ms_invalid       (ms_invalid),
        .pass_count       (pass_count),
        .channel_ms_count (channel_ms_count),
        .tail_count       (tail_count)
    );

    // ------------------------------------------------------------------------
    // Sample path
    // ------------------------------------------------------------------------

    logic       sample_available;
    logic [7:0] sample_data;
    logic       sample_pop;
    logic       sample_loss;

    sample_fifo u_sample_fifo (
        .smp_clk          (smp_clk),
        .smp_rst_n        (smp_rst_n),
        .smp_data         (smp_data),
        .smp_valid        (smp_valid),
        .clk              (clk),
        .rst_n            (rst_n),
        .core_rst_n       (core_rst_n),
        .test_mode        (test_mode),
        .sample_available (sample_available),
        .sample_data      (sample_data),
        .sample_pop       (sample_pop),
        .sample_loss      (sample_loss)
    );

    logic        epoch_event;
    logic        epoch_applied;
    logic [15:0] loaded;

    epoch_monitor u_epoch_monitor (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .trk_epoch        (trk_epoch),
        .time_write       (time_write),
        .time_write_value (time_write_value),
        .epoch_event      (epoch_event),
        .millisecond      (millisecond),
        .time_valid       (time_valid),
        .epoch_time_valid (epoch_time_valid),
        .time_pending     (time_pending),
        .epoch_forward    (epoch_forward),
        .epoch_early      (epoch_early),
        .epoch_late       (epoch_late)
    );

    logic             commit_valid;
    logic [3:0]       commit_channel;
    logic [31:0]      commit_carrier;
    logic [31:0]      commit_code;
    logic [3:0]       lane_valid;
    logic [3:0][1:0]  lane_index;
    logic [3:0][1:0]  lane_i;
    logic [3:0][1:0]  lane_q;
    logic [3:0]       lane_first;
    logic [3:0]       lane_epoch;
    logic [3:0][10:0] lane_epoch_ms;
    logic [3:0]       lane_epoch_time_valid;

    channelizer u_channelizer (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .scan_en                 (scan_en),
        .sample_available        (sample_available),
        .sample_data             (sample_data),
        .sample_pop              (sample_pop),
        .sample_loss             (sample_loss),
        .threshold               (threshold),
        .epoch_event             (epoch_event),
        .epoch_ms                (millisecond),
        .epoch_time_valid        (epoch_time_valid),
        .epoch_applied           (epoch_applied),
        .loaded                  (loaded),
        .commit_valid            (commit_valid),
        .commit_channel          (commit_channel),
        .commit_carrier          (commit_carrier),
        .commit_code             (commit_code),
        .chan_valid              (lane_valid),
        .chan_index              (lane_index),
        .chan_i                  (lane_i),
        .chan_q                  (lane_q),
        .chan_first              (lane_first),
        .epoch_strobe            (lane_epoch),
        .epoch_strobe_ms         (lane_epoch_ms),
        .epoch_strobe_time_valid (lane_epoch_time_valid)
    );

    // ------------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------------

    logic             release_valid;
    logic [3:0]       release_channel;
    logic [3:0]       job_valid;
    logic [3:0]       job_ready;
    logic [3:0][31:0] job_data;

    scheduler u_scheduler (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .push_valid      (job_push),
        .push_data       (job_push_data),
        .queue_level     (job_level),
        .deal_enable     (deal_enable),
        .time_valid      (time_valid),
        .channel_busy    (channel_busy),
        .release_valid   (release_valid),
        .release_channel (release_channel),
        .commit_valid    (commit_valid),
        .commit_channel  (commit_channel),
        .commit_carrier  (commit_carrier),
        .commit_code     (commit_code),
        .epoch_applied   (epoch_applied),
        .loaded          (loaded),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_data        (job_data)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    logic [3:0]       peak_valid;
    logic [3:0]       peak_ready;
    logic [3:0][63:0] peak_data;
    logic [3:0]       record_valid;
    logic [3:0][63:0] record;
    logic [3:0]       record_take;
    logic [3:0]       stat_pass;
    logic [3:0]       stat_chan_ms;
    logic [3:0]       stat_tail;
    logic [3:0]       stat_error;

    for (genvar cluster = 0; cluster < 4; cluster++) begin : g_port
        peak_capture u_peak_capture (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .peak_valid   (peak_valid[cluster]),
            .peak_ready   (peak_ready[cluster]),
            .peak_data    (peak_data[cluster]),
            .record_valid (record_valid[cluster]),
            .record       (record[cluster]),
            .record_take  (record_take[cluster])
        );

        cluster_counters u_counters (
            .clk              (clk),
            .rst_n            (core_rst_n),
            .scan_en          (scan_en),
            .clear            (counter_clear),
            .stat_pass        (stat_pass[cluster]),
            .stat_chan_ms     (stat_chan_ms[cluster]),
            .stat_tail        (stat_tail[cluster]),
            .stat_error       (stat_error[cluster]),
            .pass_count       (pass_count[cluster]),
            .channel_ms_count (channel_ms_count[cluster]),
            .tail_count       (tail_count[cluster]),
            .ms_invalid       (ms_invalid[cluster])
        );
    end

    logic        handoff_push;
    logic [63:0] handoff_data;
    logic        handoff_room;

    result_unit u_result_unit (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .record_valid    (record_valid),
        .record          (record),
        .record_take     (record_take),
        .bias            (bias),
        .release_valid   (release_valid),
        .release_channel (release_channel),
        .queue_level     (peak_level),
        .handoff_push    (handoff_push),
        .handoff_data    (handoff_data),
        .handoff_room    (handoff_room)
    );

    peak_handoff u_peak_handoff (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .push_valid     (handoff_push),
        .push_data      (handoff_data),
        .room           (handoff_room),
        .trk_peak_valid (trk_peak_valid),
        .trk_peak_ready (trk_peak_ready),
        .trk_peak_data  (trk_peak_data)
    );

    // ------------------------------------------------------------------------
    // Clusters
    // ------------------------------------------------------------------------

    // Chains 0 to 3 belong to the top's own logic and are stitched in the
    // layout flow, so their outputs stay low here.
    logic unused_scan_in;

    assign unused_scan_in = ^scan_in[3:0];
    assign scan_out[3:0]  = 4'd0;

    logic        relay_valid_0;
    logic [1:0]  relay_index_0;
    logic [1:0]  relay_i_0;
    logic [1:0]  relay_q_0;
    logic        relay_first_0;
    logic        relay_epoch_0;
    logic [10:0] relay_epoch_ms_0;
    logic        relay_epoch_time_valid_0;
    logic        cluster_rst_n_0;

    stream_relay u_relay_0 (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .core_pin_rst_n      (rst_n),
        .test_mode           (test_mode),
        .in_valid            (lane_valid[0]),
        .in_index            (lane_index[0]),
        .in_i                (lane_i[0]),
        .in_q                (lane_q[0]),
        .in_first            (lane_first[0]),
        .in_epoch            (lane_epoch[0]),
        .in_epoch_ms         (lane_epoch_ms[0]),
        .in_epoch_time_valid (lane_epoch_time_valid[0]),
        .chan_valid          (relay_valid_0),
        .chan_index          (relay_index_0),
        .chan_i              (relay_i_0),
        .chan_q              (relay_q_0),
        .chan_first          (relay_first_0),
        .epoch_strobe        (relay_epoch_0),
        .epoch_ms            (relay_epoch_ms_0),
        .epoch_time_valid    (relay_epoch_time_valid_0),
        .cluster_rst_n       (cluster_rst_n_0)
    );

    acq_cluster u_cluster_0 (
        .clk              (clk),
        .rst_n            (cluster_rst_n_0),
        .chan_valid       (relay_valid_0),
        .chan_index       (relay_index_0),
        .chan_i           (relay_i_0),
        .chan_q           (relay_q_0),
        .chan_first       (relay_first_0),
        .epoch_strobe     (relay_epoch_0),
        .epoch_ms         (relay_epoch_ms_0),
        .epoch_time_valid (relay_epoch_time_valid_0),
        .job_valid        (job_valid[0]),
        .job_ready        (job_ready[0]),
        .job_data         (job_data[0]),
        .peak_valid       (peak_valid[0]),
        .peak_ready       (peak_ready[0]),
        .peak_data        (peak_data[0]),
        .stat_pass        (stat_pass[0]),
        .stat_chan_ms     (stat_chan_ms[0]),
        .stat_tail        (stat_tail[0]),
        .stat_error       (stat_error[0]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:4]),
        .scan_out         (scan_out[11:4])
    );

    logic        relay_valid_1;
    logic [1:0]  relay_index_1;
    logic [1:0]  relay_i_1;
    logic [1:0]  relay_q_1;
    logic        relay_first_1;
    logic        relay_epoch_1;
    logic [10:0] relay_epoch_ms_1;
    logic        relay_epoch_time_valid_1;
    logic        cluster_rst_n_1;

    stream_relay u_relay_1 (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .core_pin_rst_n      (rst_n),
        .test_mode           (test_mode),
        .in_valid            (lane_valid[1]),
        .in_index            (lane_index[1]),
        .in_i                (lane_i[1]),
        .in_q                (lane_q[1]),
        .in_first            (lane_first[1]),
        .in_epoch            (lane_epoch[1]),
        .in_epoch_ms         (lane_epoch_ms[1]),
        .in_epoch_time_valid (lane_epoch_time_valid[1]),
        .chan_valid          (relay_valid_1),
        .chan_index          (relay_index_1),
        .chan_i              (relay_i_1),
        .chan_q              (relay_q_1),
        .chan_first          (relay_first_1),
        .epoch_strobe        (relay_epoch_1),
        .epoch_ms            (relay_epoch_ms_1),
        .epoch_time_valid    (relay_epoch_time_valid_1),
        .cluster_rst_n       (cluster_rst_n_1)
    );

    acq_cluster u_cluster_1 (
        .clk              (clk),
        .rst_n            (cluster_rst_n_1),
        .chan_valid       (relay_valid_1),
        .chan_index       (relay_index_1),
        .chan_i           (relay_i_1),
        .chan_q           (relay_q_1),
        .chan_first       (relay_first_1),
        .epoch_strobe     (relay_epoch_1),
        .epoch_ms         (relay_epoch_ms_1),
        .epoch_time_valid (relay_epoch_time_valid_1),
        .job_valid        (job_valid[1]),
        .job_ready        (job_ready[1]),
        .job_data         (job_data[1]),
        .peak_valid       (peak_valid[1]),
        .peak_ready       (peak_ready[1]),
        .peak_data        (peak_data[1]),
        .stat_pass        (stat_pass[1]),
        .stat_chan_ms     (stat_chan_ms[1]),
        .stat_tail        (stat_tail[1]),
        .stat_error       (stat_error[1]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[19:12]),
        .scan_out         (scan_out[19:12])
    );

    logic        relay_valid_2;
    logic [1:0]  relay_index_2;
    logic [1:0]  relay_i_2;
    logic [1:0]  relay_q_2;
    logic        relay_first_2;
    logic        relay_epoch_2;
    logic [10:0] relay_epoch_ms_2;
    logic        relay_epoch_time_valid_2;
    logic        cluster_rst_n_2;

    stream_relay u_relay_2 (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .core_pin_rst_n      (rst_n),
        .test_mode           (test_mode),
        .in_valid            (lane_valid[2]),
        .in_index            (lane_index[2]),
        .in_i                (lane_i[2]),
        .in_q                (lane_q[2]),
        .in_first            (lane_first[2]),
        .in_epoch            (lane_epoch[2]),
        .in_epoch_ms         (lane_epoch_ms[2]),
        .in_epoch_time_valid (lane_epoch_time_valid[2]),
        .chan_valid          (relay_valid_2),
        .chan_index          (relay_index_2),
        .chan_i              (relay_i_2),
        .chan_q              (relay_q_2),
        .chan_first          (relay_first_2),
        .epoch_strobe        (relay_epoch_2),
        .epoch_ms            (relay_epoch_ms_2),
        .epoch_time_valid    (relay_epoch_time_valid_2),
        .cluster_rst_n       (cluster_rst_n_2)
    );

    acq_cluster u_cluster_2 (
        .clk              (clk),
        .rst_n            (cluster_rst_n_2),
        .chan_valid       (relay_valid_2),
        .chan_index       (relay_index_2),
        .chan_i           (relay_i_2),
        .chan_q           (relay_q_2),
        .chan_first       (relay_first_2),
        .epoch_strobe     (relay_epoch_2),
        .epoch_ms         (relay_epoch_ms_2),
        .epoch_time_valid (relay_epoch_time_valid_2),
        .job_valid        (job_valid[2]),
        .job_ready        (job_ready[2]),
        .job_data         (job_data[2]),
        .peak_valid       (peak_valid[2]),
        .peak_ready       (peak_ready[2]),
        .peak_data        (peak_data[2]),
        .stat_pass        (stat_pass[2]),
        .stat_chan_ms     (stat_chan_ms[2]),
        .stat_tail        (stat_tail[2]),
        .stat_error       (stat_error[2]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[27:20]),
        .scan_out         (scan_out[27:20])
    );

    logic        relay_valid_3;
    logic [1:0]  relay_index_3;
    logic [1:0]  relay_i_3;
    logic [1:0]  relay_q_3;
    logic        relay_first_3;
    logic        relay_epoch_3;
    logic [10:0] relay_epoch_ms_3;
    logic        relay_epoch_time_valid_3;
    logic        cluster_rst_n_3;

    stream_relay u_relay_3 (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .core_pin_rst_n      (rst_n),
        .test_mode           (test_mode),
        .in_valid            (lane_valid[3]),
        .in_index            (lane_index[3]),
        .in_i                (lane_i[3]),
        .in_q                (lane_q[3]),
        .in_first            (lane_first[3]),
        .in_epoch            (lane_epoch[3]),
        .in_epoch_ms         (lane_epoch_ms[3]),
        .in_epoch_time_valid (lane_epoch_time_valid[3]),
        .chan_valid          (relay_valid_3),
        .chan_index          (relay_index_3),
        .chan_i              (relay_i_3),
        .chan_q              (relay_q_3),
        .chan_first          (relay_first_3),
        .epoch_strobe        (relay_epoch_3),
        .epoch_ms            (relay_epoch_ms_3),
        .epoch_time_valid    (relay_epoch_time_valid_3),
        .cluster_rst_n       (cluster_rst_n_3)
    );

    acq_cluster u_cluster_3 (
        .clk              (clk),
        .rst_n            (cluster_rst_n_3),
        .chan_valid       (relay_valid_3),
        .chan_index       (relay_index_3),
        .chan_i           (relay_i_3),
        .chan_q           (relay_q_3),
        .chan_first       (relay_first_3),
        .epoch_strobe     (relay_epoch_3),
        .epoch_ms         (relay_epoch_ms_3),
        .epoch_time_valid (relay_epoch_time_valid_3),
        .job_valid        (job_valid[3]),
        .job_ready        (job_ready[3]),
        .job_data         (job_data[3]),
        .peak_valid       (peak_valid[3]),
        .peak_ready       (peak_ready[3]),
        .peak_data        (peak_data[3]),
        .stat_pass        (stat_pass[3]),
        .stat_chan_ms     (stat_chan_ms[3]),
        .stat_tail        (stat_tail[3]),
        .stat_error       (stat_error[3]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[35:28]),
        .scan_out         (scan_out[35:28])
    );

endmodule
