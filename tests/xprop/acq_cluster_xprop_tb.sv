// ============================================================================
// acq_cluster_xprop_tb.sv  cluster outputs known after reset from all-X
// ============================================================================

`timescale 1ns / 10ps

module acq_cluster_xprop_tb;

    localparam real HALF_NS = 3.9215;
    localparam int  RESET_CYCLES = 8;
    localparam int  RUN_CYCLES = 400;
    localparam int  EPOCH_CYCLES = 128;
    localparam real POWER_UP_NS = 2.0;

    // Outputs checked at every falling edge of clk from 1 ns after reset assertion
    // to the end of the run:
    //   job_ready, peak_valid, stat_pass, stat_chan_ms, stat_tail, stat_error  always
    //   peak_data                                                              while peak_valid is high
    // scan_out is not checked in function mode, because each chain ends on a
    // register that may be a data register without reset.

    logic        clk;
    logic        rst_n;
    logic        chan_valid;
    logic [1:0]  chan_index;
    logic [1:0]  chan_i;
    logic [1:0]  chan_q;
    logic        chan_first;
    logic        epoch_strobe;
    logic [10:0] epoch_ms;
    logic        epoch_time_valid;
    logic        job_valid;
    logic        job_ready;
    logic [31:0] job_data;
    logic        peak_valid;
    logic        peak_ready;
    logic [63:0] peak_data;
    logic        stat_pass;
    logic        stat_chan_ms;
    logic        stat_tail;
    logic        stat_error;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    logic        checking;
    int          cycle;
    int          unknowns;
    int          samples;
    int          start_unknowns;
    logic [10:0] millisecond;

    acq_cluster u_dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .chan_valid       (chan_valid),
        .chan_index       (chan_index),
        .chan_i           (chan_i),
        .chan_q           (chan_q),
        .chan_first       (chan_first),
        .epoch_strobe     (epoch_strobe),
        .epoch_ms         (epoch_ms),
        .epoch_time_valid (epoch_time_valid),
        .job_valid        (job_valid),
        .job_ready        (job_ready),
        .job_data         (job_data),
        .peak_valid       (peak_valid),
        .peak_ready       (peak_ready),
        .peak_data        (peak_data),
        .stat_pass        (stat_pass),
        .stat_chan_ms     (stat_chan_ms),
        .stat_tail        (stat_tail),
        .stat_error       (stat_error),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever begin
            #(HALF_NS);
            clk = ~clk;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Every payload is X while its valid or strobe is low
    initial begin
        checking = 1'b0;
        rst_n = 1'bx;
        chan_valid = 1'b0;
        chan_index = 'x;
        chan_i = 'x;
        chan_q = 'x;
        chan_first = 'x;
        epoch_strobe = 1'b0;
        epoch_ms = 'x;
        epoch_time_valid = 'x;
        job_valid = 1'b0;
        job_data = 'x;
        peak_ready = 1'b0;
        scan_in = 'x;
        millisecond = 11'd0;

        // Power-up: the outputs must start unknown, or the run proves nothing
        #(POWER_UP_NS / 2.0);
        start_unknowns = $countbits({job_ready, peak_valid, stat_pass, stat_chan_ms, stat_tail, stat_error},
                                    1'bx, 1'bz);
        $display("acq_cluster_xprop_tb: %0d of 6 control outputs unknown at power-up", start_unknowns);
        if (start_unknowns == 0) begin
            $error("XPROP FAIL: the run did not start from an unknown state");
        end
        #(POWER_UP_NS / 2.0);

        // Reset for its minimum length, released between edges. The outputs
        // are checked from 1 ns after assertion, since the reset clears them at once.
        rst_n = 1'b0;
        #1.0;
        checking = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
        $display("acq_cluster_xprop_tb: rst_n released at %.1f ns", $realtime);

        // Epochs, a sample stream and a record taker
        for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
            @(negedge clk);
            epoch_strobe = (cycle % EPOCH_CYCLES) == 16;
            epoch_ms = epoch_strobe ? millisecond : 'x;
            epoch_time_valid = epoch_strobe ? 1'b1 : 1'bx;
            if (epoch_strobe) begin
                millisecond = millisecond + 11'd1;
            end
            chan_valid = (cycle % 8) == 3;
            chan_index = chan_valid ? 2'(cycle / 8) : 'x;
            chan_i = chan_valid ? 2'($urandom) : 'x;
            chan_q = chan_valid ? 2'($urandom) : 'x;
            chan_first = chan_valid ? ((cycle % EPOCH_CYCLES) < 8) : 1'bx;
            peak_ready = (cycle % 4) == 0;
        end

        if (unknowns != 0) begin
            $error("XPROP FAIL: %0d unknown output samples in %0d", unknowns, samples);
        end else begin
            $display("XPROP CHECKED: %0d samples in %0d cycles, no unknown output", samples, RUN_CYCLES);
        end
        $finish;
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    task automatic check(input string name, input logic [63:0] value, input int width);
        samples++;
        if ($isunknown(value)) begin
            if (unknowns < 10) begin
                $display("acq_cluster_xprop_tb: %.1f ns %s = %s", $realtime, name, bits(value, width));
            end
            unknowns++;
        end
    endtask

    function automatic string bits(input logic [63:0] value, input int width);
        string text;
        text = "";
        for (int index = width - 1; index >= 0; index--) begin
            text = {text, value[index] === 1'bx ? "x" : value[index] === 1'bz ? "z" : value[index] ? "1" : "0"};
        end
        return text;
    endfunction

    initial begin
        unknowns = 0;
        samples = 0;
    end

    always @(negedge clk) begin
        if (checking) begin
            check("job_ready", 64'(job_ready), 1);
            check("peak_valid", 64'(peak_valid), 1);
            check("stat_pass", 64'(stat_pass), 1);
            check("stat_chan_ms", 64'(stat_chan_ms), 1);
            check("stat_tail", 64'(stat_tail), 1);
            check("stat_error", 64'(stat_error), 1);
            if (peak_valid === 1'b1) begin
                check("peak_data", peak_data, 64);
            end
        end
    end

endmodule
