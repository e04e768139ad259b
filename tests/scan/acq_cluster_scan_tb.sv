// ============================================================================
// acq_cluster_scan_tb.sv  scan shift of the cluster netlist
// ============================================================================

`timescale 1ns / 10ps

module acq_cluster_scan_tb;

    logic        clk;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic        job_ready;
    logic        peak_valid;
    logic [63:0] peak_data;
    logic        stat_pass;
    logic        stat_chan_ms;
    logic        stat_tail;
    logic        stat_error;

    scan_shifter #(
        .CHAINS     (8),
        .MAX_LENGTH (1024)
    ) u_shifter (
        .tester_clock (clk),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Shift: test_mode and scan_en high, reset released, function inputs low
    acq_cluster u_dut (
        .clk              (clk),
        .rst_n            (1'b1),
        .chan_valid       (1'b0),
        .chan_index       (2'b00),
        .chan_i           (2'b00),
        .chan_q           (2'b00),
        .chan_first       (1'b0),
        .epoch_strobe     (1'b0),
        .epoch_ms         (11'd0),
        .epoch_time_valid (1'b0),
        .job_valid        (1'b0),
        .job_ready        (job_ready),
        .job_data         (32'd0),
        .peak_valid       (peak_valid),
        .peak_ready       (1'b0),
        .peak_data        (peak_data),
        .stat_pass        (stat_pass),
        .stat_chan_ms     (stat_chan_ms),
        .stat_tail        (stat_tail),
        .stat_error       (stat_error),
        .test_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

endmodule
