// ============================================================================
// acq_tb.sv  self-checking testbench of acq_top
// ============================================================================

`timescale 1ns / 1ps

// Bench outputs are driven half a nanosecond after the edge that samples them, and every
// delay is computed from the clock period, so these two warnings are expected here.
/* verilator lint_off INITIALDLY */
/* verilator lint_off ZERODLY */

module acq_tb;

    localparam int CASE_WORDS = 1 << 18;
    localparam int MAX_GROUPS = 4096;
    localparam int AXI_TIMEOUT = 4000;
    localparam real SMP_HALF_NS = 30.547;

    // Bench outputs change this long after the sampling edge
    localparam real DRIVE_NS = 0.5;

    // The host and the tracking engine see the core's outputs through this much board delay
    localparam real BOARD_NS = 2.0;

    // axi_clk cycles within which a transfer caught by the core reset must end
    localparam int CAUGHT_RESPONSE_CYCLES = 100;

    // rst_n and axi_rst_n are taken on their clocks' edges. The core enters reset at the
    // fourth clk edge after rst_n falls and leaves it at the fourth after rst_n rises. The
    // slave's ready is low from the third axi_clk edge after rst_n falls and from the second
    // after axi_rst_n falls, so each may still show its last value at the edges before. A
    // response not yet valid at the second axi_clk edge after rst_n falls ends with SLVERR.
    localparam int CORE_RESET_CLK_EDGES = 4;
    localparam int CORE_RESET_AXI_EDGES = 2;
    localparam int AXI_RESET_AXI_EDGES = 2;

    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_ERROR = 12'h00C;
    localparam logic [11:0] REG_JOB = 12'h014;
    localparam logic [11:0] REG_LEVELS = 12'h018;
    localparam logic [11:0] REG_QUANT = 12'h01C;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic        axi_clk;
    logic        axi_rst_n;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [11:0] s_axi_araddr;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic        smp_clk;
    logic        smp_rst_n;
    logic [7:0]  smp_data;
    logic        smp_valid;
    logic [63:0] trk_peak_data;
    logic        trk_peak_valid;
    logic        trk_peak_ready;
    logic        trk_epoch;
    logic        test_mode;
    logic        scan_en;
    logic [35:0] scan_in;
    logic [35:0] scan_out;

    acq_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axi_clk        (axi_clk),
        .axi_rst_n      (axi_rst_n),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .smp_clk        (smp_clk),
        .smp_rst_n      (smp_rst_n),
        .smp_data       (smp_data),
        .smp_valid      (smp_valid),
        .trk_peak_data  (trk_peak_data),
        .trk_peak_valid (trk_peak_valid),
        .trk_peak_ready (trk_peak_ready),
        .trk_epoch      (trk_epoch),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Case file
    // ========================================================================

    logic [31:0] case_words [0:CASE_WORDS-1];
    string       test_name;
    string       case_folder;
    string       step_label;
    int          failures;
    int          failure_limit;
    int          power_ms;
    logic        sustained_ended;
    int          satellite_count;
    int          event_count;
    int          program_length;
    int          expect_count;
    int          check_count;
    int          first_valid_slot;
    int          satellite_base;
    int          event_base;
    int          program_base;
    int          expect_base;
    int          check_base;

    function automatic void fail(input string message);
        $display("BENCH FAIL %s [%s] at %0t: %s", test_name, step_label, $realtime, message);
        failures = failures + 1;
        if (failures >= failure_limit) begin
            $display("BENCH FAIL %s: too many failures", test_name);
            $finish;
        end
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    real clk_high_ns;
    real clk_low_ns;
    real period_ns;
    longint cycle;
    logic clock_held;

    // clk and axi_clk rise in the same time step, as the divided clock does. A held clock
    // stops low after its current period, and axi_clk stops with it.
    initial begin
        clk = 1'b0;
        axi_clk = 1'b0;
        clock_held = 1'b0;
        period_ns = 7.843;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        clk_high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
        clk_low_ns = period_ns - clk_high_ns;
        #(3.0);
        forever begin
            wait (!clock_held);
            clk = 1'b1;
            axi_clk = ~axi_clk;
            #(clk_high_ns);
            clk = 1'b0;
            #(clk_low_ns);
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ========================================================================
    // Stimulus generator, same recipe as model/stimulus.py
    // ========================================================================

    localparam int MAX_SATELLITES = 8;
    localparam logic [29:0] TIME_MARK_BITS = 30'b011010010000101011101100011111;

    logic [31:0] sat_carrier_step [0:MAX_SATELLITES-1];
    logic [31:0] sat_carrier [0:MAX_SATELLITES-1];
    logic [31:0] sat_chip_step [0:MAX_SATELLITES-1];
    logic [31:0] sat_fraction [0:MAX_SATELLITES-1];
    int          sat_chip [0:MAX_SATELLITES-1];
    int          sat_period [0:MAX_SATELLITES-1];
    int          sat_amplitude [0:MAX_SATELLITES-1];
    logic        sat_data [0:MAX_SATELLITES-1];
    logic        code_bits [0:510];
    int          noise_amplitude;
    logic [31:0] noise_seed;

    localparam int CARRIER_COS [0:63] = '{
        32, 32, 31, 31, 30, 28, 27, 25, 23, 20, 18, 15, 12, 9, 6, 3,
        0, -3, -6, -9, -12, -15, -18, -20, -23, -25, -27, -28, -30, -31, -31, -32,
        -32, -32, -31, -31, -30, -28, -27, -25, -23, -20, -18, -15, -12, -9, -6, -3,
        0, 3, 6, 9, 12, 15, 18, 20, 23, 25, 27, 28, 30, 31, 31, 32};

    function automatic logic [31:0] mix32(input logic [31:0] value);
        logic [31:0] hashed;
        hashed = value;
        hashed = hashed ^ (hashed >> 16);
        hashed = hashed * 32'h85EBCA6B;
        hashed = hashed ^ (hashed >> 13);
        hashed = hashed * 32'hC2B2AE35;
        hashed = hashed ^ (hashed >> 16);
        return hashed;
    endfunction

    function automatic logic symbol_bit(input int period, input logic with_data);
        logic [31:0] scattered;
        if (period >= 1700) begin
            return TIME_MARK_BITS[(period - 1700) / 10];
        end
        if (!with_data) begin
            return 1'b0;
        end
        scattered = 32'(period / 20) * 32'h9E3779B1;
        return scattered[31] ^ 1'(period / 10);
    endfunction

    function automatic int clamp4(input int value);
        if (value > 7) begin
            return 7;
        end
        if (value < -8) begin
            return -8;
        end
        return value;
    endfunction

    // One sent sample: returns {I, Q} and advances every satellite
    function automatic logic [7:0] generate_slot(input int sample_index);
        int          total_i;
        int          total_q;
        int          phase;
        int          sign;
        logic [31:0] hashed;
        logic [32:0] fraction_sum;
        int          sample_i;
        int          sample_q;
        total_i = 0;
        total_q = 0;
        for (int index = 0; index < satellite_count; index++) begin
            phase = int'(sat_carrier[index][31:26]);
            sign = code_bits[sat_chip[index]] ? -1 : 1;
            if (symbol_bit(sat_period[index], sat_data[index])) begin
                sign = -sign;
            end
            total_i = total_i + sat_amplitude[index] * sign * CARRIER_COS[phase];
            total_q = total_q + sat_amplitude[index] * sign * CARRIER_COS[(phase - 16) & 63];
            sat_carrier[index] = sat_carrier[index] + sat_carrier_step[index];
            fraction_sum = {1'b0, sat_fraction[index]} + {1'b0, sat_chip_step[index]};
            sat_fraction[index] = fraction_sum[31:0];
            if (fraction_sum[32]) begin
                sat_chip[index] = sat_chip[index] + 1;
                if (sat_chip[index] == 511) begin
                    sat_chip[index] = 0;
                    sat_period[index] = (sat_period[index] + 1) % 2000;
                end
            end
        end
        hashed = mix32(32'(sample_index) * 32'h9E3779B1 + noise_seed);
        total_i = total_i + noise_amplitude * ($countones(hashed[15:0]) - 8);
        total_q = total_q + noise_amplitude * ($countones(hashed[31:16]) - 8);
        sample_i = clamp4((total_i + 128) >>> 8);
        sample_q = clamp4((total_q + 128) >>> 8);
        return {4'(sample_i), 4'(sample_q)};
    endfunction

    task automatic build_code();
        logic [8:0] stages;
        logic       feedback;
        stages = 9'h1FF;
        for (int chip = 0; chip < 511; chip++) begin
            code_bits[chip] = stages[6];
            feedback = stages[4] ^ stages[8];
            stages = {stages[7:0], feedback};
        end
    endtask

    // ========================================================================
    // Sample stream, epochs and stream-timed resets
    // ========================================================================

    localparam int EV_EPOCH = 1;
    localparam int EV_INVALID = 2;
    localparam int EV_STOP = 3;
    localparam int EV_STOP_EPOCH = 4;
    localparam int EV_RESET = 5;
    localparam int EV_CLOCK_STOP = 6;

    // A 32-bit token rather than a flag, since a random start state may set any flag
    localparam logic [31:0] RUN_TOKEN = 32'h5A17_C0DE;
    logic [31:0] run_token;
    wire         stream_start = (run_token == RUN_TOKEN);
    logic        epoch_request;
    logic        epoch_seen;
    int          epoch_pulses;
    int          requested_epochs;
    int          slot;
    int          sent_samples;
    int          invalid_until;
    int          slot_valid_count;
    logic [31:0] slot_checksum;

    function automatic int event_word(input int index, input int position);
        return int'(case_words[event_base + 5 * index + position]);
    endfunction

    task automatic request_epoch();
        int expected_count;
        logic [31:0] expected_sum;
        if (requested_epochs < check_count) begin
            expected_count = int'(case_words[check_base + 2 * requested_epochs]);
            expected_sum = case_words[check_base + 2 * requested_epochs + 1];
            if (expected_count != slot_valid_count || expected_sum != slot_checksum) begin
                fail($sformatf("stimulus of epoch %0d differs from the model: %0d samples sum %08x, model %0d sum %08x",
                               requested_epochs + 1, slot_valid_count, slot_checksum, expected_count, expected_sum));
            end
        end
        requested_epochs = requested_epochs + 1;
        slot_valid_count = 0;
        slot_checksum = 32'd0;
        epoch_request = ~epoch_request;
    endtask

    task automatic hold_clock(input int length_ps);
        fork
            begin
                clock_held = 1'b1;
                #(real'(length_ps) / 1000.0);
                clock_held = 1'b0;
            end
        join_none
    endtask

    task automatic stream_reset(input int delay_ps, input int length_ps, input int mask);
        fork
            begin
                #(real'(delay_ps) / 1000.0);
                drive_reset(mask, 1'b0);
                #(real'(length_ps) / 1000.0);
                drive_reset(mask, 1'b1);
            end
        join_none
    endtask

    initial begin
        int next_event;
        int stop_ps;
        int elapsed_ps;
        int offset_ps;
        logic [7:0] sample;
        logic valid;
        smp_clk = 1'b0;
        smp_valid = 1'b0;
        smp_data = 8'd0;
        epoch_request = 1'b0;
        requested_epochs = 0;
        slot_valid_count = 0;
        slot_checksum = 32'd0;
        invalid_until = 0;
        next_event = 0;
        slot = 0;
        sent_samples = 0;
        wait (stream_start);
        forever begin
            // Data for this slot, stable at its rising edge
            valid = (slot >= first_valid_slot);
            while (next_event < event_count && event_word(next_event, 0) == slot && event_word(next_event, 1) == EV_INVALID) begin
                invalid_until = slot + event_word(next_event, 2);
                next_event = next_event + 1;
            end
            if (slot < invalid_until) begin
                valid = 1'b0;
            end
            sample = 8'd0;
            if (valid) begin
                sample = generate_slot(sent_samples);
                sent_samples = sent_samples + 1;
            end
            smp_data = sample;
            smp_valid = valid;
            #(SMP_HALF_NS);
            smp_clk = 1'b1;
            if (valid) begin
                slot_valid_count = slot_valid_count + 1;
                slot_checksum = slot_checksum + (32'(sample) + 32'd1) * (32'(slot) & 32'hFFFF);
            end
            stop_ps = 0;
            while (next_event < event_count && event_word(next_event, 0) == slot) begin
                case (event_word(next_event, 1))
                    EV_EPOCH: request_epoch();
                    EV_RESET: stream_reset(event_word(next_event, 2), event_word(next_event, 3), event_word(next_event, 4));
                    EV_CLOCK_STOP: hold_clock(event_word(next_event, 2));
                    EV_STOP: stop_ps = event_word(next_event, 2);
                    default: ;
                endcase
                if (event_word(next_event, 1) == EV_STOP) begin
                    next_event = next_event + 1;
                    break;
                end
                next_event = next_event + 1;
            end
            #(SMP_HALF_NS);
            smp_clk = 1'b0;
            if (stop_ps > 0) begin
                // Clock held low; the epochs of the stop come from here
                elapsed_ps = 0;
                while (next_event < event_count && event_word(next_event, 0) == slot && event_word(next_event, 1) == EV_STOP_EPOCH) begin
                    offset_ps = event_word(next_event, 2);
                    #(real'(offset_ps - elapsed_ps) / 1000.0);
                    elapsed_ps = offset_ps;
                    request_epoch();
                    next_event = next_event + 1;
                end
                #(real'(stop_ps - elapsed_ps) / 1000.0);
            end
            slot = slot + 1;
        end
    end

    // Epochs placed by the program count from the last pulse that is not dropped
    longint      epoch_cycle;
    longint      placed_epoch_cycle;
    logic        placed_epoch_kept;

    always @(posedge clk) begin
        trk_epoch <= 1'b0;
        if (epoch_request != epoch_seen) begin
            epoch_seen <= epoch_request;
            trk_epoch <= 1'b1;
            epoch_pulses <= epoch_pulses + 1;
            epoch_cycle <= cycle;
        end else if (cycle == placed_epoch_cycle) begin
            trk_epoch <= 1'b1;
            epoch_pulses <= epoch_pulses + 1;
            if (placed_epoch_kept) begin
                epoch_cycle <= cycle;
            end
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================

    localparam int RESET_CORE = 1;
    localparam int RESET_AXI = 2;
    localparam int RESET_SMP = 4;

    task automatic drive_reset(input int mask, input logic level);
        if ((mask & RESET_CORE) != 0) begin
            rst_n = level;
        end
        if ((mask & RESET_AXI) != 0) begin
            axi_rst_n = level;
            if (!level) begin
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
                s_axi_arvalid = 1'b0;
            end
        end
        if ((mask & RESET_SMP) != 0) begin
            smp_rst_n = level;
        end
    endtask

    // Asserted a quarter period after a clk edge, away from every edge
    task automatic pulse_reset(input int mask, input int length_ps);
        @(posedge clk);
        #(period_ns / 4.0);
        drive_reset(mask, 1'b0);
        #(real'(length_ps) / 1000.0);
        drive_reset(mask, 1'b1);
    endtask

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================

    longint response_cycle;
    longint raise_cycle;
    longint accept_cycle;

    // QUANT as last written, back to its reset value at every core reset
    logic [10:0] quant_written;
    int          core_resets;

    always @(negedge rst_n) begin
        quant_written = 11'd64;
        core_resets = core_resets + 1;
    end

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output logic done);
        int waited;
        int resets_before;
        done = 1'b0;
        response = 2'b11;
        resets_before = core_resets;
        @(posedge axi_clk);
        raise_cycle = cycle;
        s_axi_awaddr <= #(DRIVE_NS) address;
        s_axi_wdata <= #(DRIVE_NS) data;
        s_axi_wstrb <= #(DRIVE_NS) strobe;
        s_axi_awvalid <= #(DRIVE_NS) 1'b1;
        s_axi_wvalid <= #(DRIVE_NS) 1'b1;
        waited = 0;
        do begin
            @(posedge axi_clk);
            waited = waited + 1;
        end while (!(s_axi_awready && s_axi_awvalid) && waited < AXI_TIMEOUT && axi_rst_n);
        accept_cycle = cycle;
        s_axi_awvalid <= #(DRIVE_NS) 1'b0;
        s_axi_wvalid <= #(DRIVE_NS) 1'b0;
        if (!axi_rst_n) begin
            return;
        end
        if (waited >= AXI_TIMEOUT) begin
            fail($sformatf("write to %03x never accepted", address));
            return;
        end
        waited = 0;
        while (!s_axi_bvalid && waited < AXI_TIMEOUT && axi_rst_n) begin
            @(posedge axi_clk);
            waited = waited + 1;
        end
        if (!axi_rst_n) begin
            return;
        end
        if (waited >= AXI_TIMEOUT) begin
            fail($sformatf("write to %03x never answered", address));
            return;
        end
        response = s_axi_bresp;
        response_cycle = cycle;
        done = 1'b1;
        if (address[11:2] == REG_QUANT[11:2] && strobe == 4'hF && response == 2'b00 && core_resets == resets_before) begin
            quant_written = data[10:0];
        end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output logic done);
        int waited;
        done = 1'b0;
        response = 2'b11;
        data = 32'hDEADBEEF;
        @(posedge axi_clk);
        s_axi_araddr <= #(DRIVE_NS) address;
        s_axi_arvalid <= #(DRIVE_NS) 1'b1;
        waited = 0;
        do begin
            @(posedge axi_clk);
            waited = waited + 1;
        end while (!(s_axi_arready && s_axi_arvalid) && waited < AXI_TIMEOUT && axi_rst_n);
        s_axi_arvalid <= #(DRIVE_NS) 1'b0;
        if (!axi_rst_n) begin
            return;
        end
        if (waited >= AXI_TIMEOUT) begin
            fail($sformatf("read of %03x never accepted", address));
            return;
        end
        waited = 0;
        while (!s_axi_rvalid && waited < AXI_TIMEOUT && axi_rst_n) begin
            @(posedge axi_clk);
            waited = waited + 1;
        end
        if (!axi_rst_n) begin
            return;
        end
        if (waited >= AXI_TIMEOUT) begin
            fail($sformatf("read of %03x never answered", address));
            return;
        end
        data = s_axi_rdata;
        response = s_axi_rresp;
        response_cycle = cycle;
        done = 1'b1;
    endtask

    task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input logic [1:0] expected);
        logic [1:0] response;
        logic done;
        axi_write(address, data, strobe, response, done);
        if (done && response != expected) begin
            fail($sformatf("write %08x strobe %1x to %03x answered %0d, expected %0d", data, strobe, address, response, expected));
        end
    endtask

    task automatic read_value(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        logic done;
        axi_read(address, data, response, done);
        if (done && response != 2'b00) begin
            fail($sformatf("read of %03x answered %0d", address, response));
        end
    endtask

    task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input logic [1:0] expected_response);
        logic [31:0] data;
        logic [1:0] response;
        logic done;
        axi_read(address, data, response, done);
        if (!done) begin
            fail($sformatf("read of %03x not completed", address));
        end else if (response != expected_response) begin
            fail($sformatf("read of %03x answered %0d, expected %0d", address, response, expected_response));
        end else if ((data & mask) != (expected & mask)) begin
            fail($sformatf("read of %03x gave %08x, expected %08x under mask %08x", address, data, expected, mask));
        end
    endtask

    task automatic read_range(input logic [11:0] address, input int low, input int width,
                              input logic [31:0] minimum, input logic [31:0] maximum);
        logic [31:0] data;
        logic [31:0] field_value;
        read_value(address, data);
        field_value = (data >> low) & ((32'd1 << width) - 32'd1);
        if (field_value < minimum || field_value > maximum) begin
            fail($sformatf("read of %03x gave field [%0d +: %0d] = %0d, outside %0d to %0d", address, low, width,
                           field_value, minimum, maximum));
        end
    endtask

    // ========================================================================
    // Port monitors
    // ========================================================================

    logic   write_outstanding;
    logic   read_outstanding;
    int     core_reset_axi_edges;
    int     axi_reset_axi_edges;
    longint core_release_cycle;

    always @(posedge rst_n) begin
        core_release_cycle = cycle;
    end

    // clk edges since rst_n rose, up to and including the current edge of either clock.
    // The core stays in reset until the CORE_RESET_CLK_EDGES-th of them.
    function automatic longint release_clk_edges();
        return cycle - core_release_cycle + 1;
    endfunction

    always @(posedge axi_clk) begin
        core_reset_axi_edges = rst_n ? 0 : core_reset_axi_edges + 1;
        axi_reset_axi_edges = axi_rst_n ? 0 : axi_reset_axi_edges + 1;
        if (stream_start) begin
            if ((axi_reset_axi_edges > AXI_RESET_AXI_EDGES || core_reset_axi_edges > CORE_RESET_AXI_EDGES) &&
                (s_axi_awready || s_axi_wready || s_axi_arready)) begin
                fail("AXI4-Lite ready high while a reset is asserted");
            end
            if (rst_n && release_clk_edges() < CORE_RESET_CLK_EDGES && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
                fail($sformatf("AXI4-Lite ready high at clk edge %0d after rst_n rose, with the core still in reset",
                               release_clk_edges()));
            end
            if (axi_rst_n && s_axi_awready != s_axi_wready) begin
                fail("awready and wready differ");
            end
            if (axi_rst_n && s_axi_awvalid && s_axi_awready) begin
                write_outstanding <= 1'b1;
            end
            if (axi_rst_n && s_axi_arvalid && s_axi_arready) begin
                read_outstanding <= 1'b1;
            end
            if (axi_rst_n && s_axi_bvalid) begin
                if (!write_outstanding) begin
                    fail("write response without a write");
                end
                write_outstanding <= 1'b0;
            end
            if (axi_rst_n && s_axi_rvalid) begin
                if (!read_outstanding) begin
                    fail("read response without a read");
                end
                read_outstanding <= 1'b0;
            end
            if (!axi_rst_n) begin
                write_outstanding <= 1'b0;
                read_outstanding <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Port partners' view
    // ========================================================================

    // Set once the power-on reset is over
    logic        ports_checked;
    realtime     axi_edge_ns;
    realtime     clk_edge_ns;

    logic        s_axi_awready_board;
    logic        s_axi_wready_board;
    logic        s_axi_arready_board;
    logic        s_axi_bvalid_board;
    logic [1:0]  s_axi_bresp_board;
    logic        s_axi_rvalid_board;
    logic [1:0]  s_axi_rresp_board;
    logic [31:0] s_axi_rdata_board;
    logic        trk_peak_valid_board;
    logic [63:0] trk_peak_data_board;

    always @(s_axi_awready) s_axi_awready_board <= #(BOARD_NS) s_axi_awready;
    always @(s_axi_wready) s_axi_wready_board <= #(BOARD_NS) s_axi_wready;
    always @(s_axi_arready) s_axi_arready_board <= #(BOARD_NS) s_axi_arready;
    always @(s_axi_bvalid) s_axi_bvalid_board <= #(BOARD_NS) s_axi_bvalid;
    always @(s_axi_bresp) s_axi_bresp_board <= #(BOARD_NS) s_axi_bresp;
    always @(s_axi_rvalid) s_axi_rvalid_board <= #(BOARD_NS) s_axi_rvalid;
    always @(s_axi_rresp) s_axi_rresp_board <= #(BOARD_NS) s_axi_rresp;
    always @(s_axi_rdata) s_axi_rdata_board <= #(BOARD_NS) s_axi_rdata;
    always @(trk_peak_valid) trk_peak_valid_board <= #(BOARD_NS) trk_peak_valid;
    always @(trk_peak_data) trk_peak_data_board <= #(BOARD_NS) trk_peak_data;

    always @(posedge axi_clk) begin
        axi_edge_ns = $realtime;
    end

    always @(posedge clk) begin
        clk_edge_ns = $realtime;
    end

    // Outputs sampled by partners outside the core reset change on their own clock's edge
    // alone. Only axi_rst_n, which resets the host's side as well, may clear them at once.
    always @(s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp,
             s_axi_rdata) begin
        if (ports_checked && axi_rst_n && $realtime != axi_edge_ns) begin
            fail($sformatf("AXI4-Lite output changed off an axi_clk edge, %0.3f ns after it, with rst_n %0d",
                           $realtime - axi_edge_ns, rst_n));
        end
    end

    always @(trk_peak_valid, trk_peak_data) begin
        if (ports_checked && $realtime != clk_edge_ns) begin
            fail($sformatf("trk_peak output changed off a clk edge, %0.3f ns after it, with rst_n %0d",
                           $realtime - clk_edge_ns, rst_n));
        end
    end

    // The tracking engine takes a record through the board delay, so what it sees at an
    // edge must be what the core offers there, whole
    always @(posedge clk) begin
        if (ports_checked && trk_peak_ready && (trk_peak_valid || trk_peak_valid_board) &&
            {trk_peak_valid_board, trk_peak_data_board} != {trk_peak_valid, trk_peak_data}) begin
            fail($sformatf("tracking engine %0.1f ns behind the port takes another record than the core offers: valid %0d %016x against valid %0d %016x",
                           BOARD_NS, trk_peak_valid_board, trk_peak_data_board, trk_peak_valid, trk_peak_data));
        end
    end

    // ========================================================================
    // Peak records
    // ========================================================================

    int          ready_mode;
    logic [15:0] ready_lfsr;
    int          received;
    int          received_cluster [0:MAX_GROUPS-1];
    int          received_previous [0:MAX_GROUPS-1];
    int          last_cluster;
    int          group_first [0:MAX_GROUPS-1];
    int          group_channel [0:MAX_GROUPS-1];
    logic        group_done [0:MAX_GROUPS-1];
    int          group_count;
    logic        held_valid;
    logic [63:0] held_data;

    function automatic logic [63:0] expect_word(input int entry, input int position);
        return {case_words[expect_base + 5 * entry + position], case_words[expect_base + 5 * entry + position + 1]};
    endfunction

    function automatic string decode(input logic [63:0] word);
        return $sformatf("ch %0d slot %0d phase %0d bin %0d tag %0d void %0d none %0d tinv %0d peak %03x second %03x noise %03x",
                         word[63:60], $signed(word[59:56]), word[55:44], word[43:42], word[41:31], word[30], word[29],
                         word[28], word[27:18], word[17:9], word[8:0]);
    endfunction

    task automatic take_record(input logic [63:0] word);
        int channel;
        int group;
        int entry;
        logic matched;
        logic [63:0] value;
        logic [63:0] mask;
        channel = int'(word[63:60]);
        group = -1;
        for (int index = 0; index < group_count; index++) begin
            if (group < 0 && !group_done[index] && group_channel[index] == channel) begin
                group = index;
            end
        end
        if (received < MAX_GROUPS) begin
            received_cluster[received] = channel / 4;
            received_previous[received] = last_cluster;
        end
        last_cluster = channel / 4;
        received = received + 1;
        if (group < 0) begin
            fail($sformatf("unexpected record %s", decode(word)));
            return;
        end
        group_done[group] = 1'b1;
        matched = 1'b0;
        entry = group_first[group];
        forever begin
            value = expect_word(entry, 1);
            mask = expect_word(entry, 3);
            if ((word & mask) == (value & mask)) begin
                matched = 1'b1;
            end
            if (!case_words[expect_base + 5 * entry][8]) begin
                break;
            end
            entry = entry + 1;
        end
        if (!matched) begin
            value = expect_word(group_first[group], 1);
            fail($sformatf("record %0d differs from the model:\n    seen     %s\n    expected %s", group, decode(word), decode(value)));
        end
    endtask

    int core_reset_clk_edges;

    // The round robin restarts after a core reset as if cluster 3 had been taken last
    always @(posedge clk) begin
        core_reset_clk_edges = rst_n ? 0 : core_reset_clk_edges + 1;
        if (!rst_n) begin
            last_cluster = 3;
        end
        if (stream_start) begin
            if (core_reset_clk_edges > CORE_RESET_CLK_EDGES && trk_peak_valid) begin
                fail("trk_peak_valid high while rst_n is asserted");
            end
            if (rst_n && release_clk_edges() < CORE_RESET_CLK_EDGES && trk_peak_valid) begin
                fail($sformatf("trk_peak_valid high at clk edge %0d after rst_n rose, with the core still in reset",
                               release_clk_edges()));
            end
            // The core runs up to its entry edge, so a record on offer is held until then
            if ((rst_n || core_reset_clk_edges <= CORE_RESET_CLK_EDGES) && held_valid &&
                (!trk_peak_valid || trk_peak_data != held_data)) begin
                fail("record changed or withdrawn before trk_peak_ready");
            end
            if (rst_n && trk_peak_valid && trk_peak_ready) begin
                take_record(trk_peak_data);
            end
            held_valid <= (rst_n || core_reset_clk_edges < CORE_RESET_CLK_EDGES) && trk_peak_valid && !trk_peak_ready;
            held_data <= trk_peak_data;
        end
        ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
        case (ready_mode)
            1: trk_peak_ready <= ready_lfsr[3] & ready_lfsr[7];
            2: trk_peak_ready <= 1'b0;
            default: trk_peak_ready <= 1'b1;
        endcase
    end

    // ========================================================================
    // Operations
    // ========================================================================

    task automatic wait_records(input int total, input int deadline);
        while (received < total) begin
            @(posedge clk);
            if (epoch_pulses > deadline) begin
                fail($sformatf("only %0d of %0d records by epoch %0d", received, total, deadline));
                return;
            end
        end
    endtask

    // Round robin over the clusters that still have records in the batch
    task automatic check_order(input int count);
        int remaining [0:3];
        int previous;
        int expected;
        for (int cluster = 0; cluster < 4; cluster++) begin
            remaining[cluster] = 0;
        end
        for (int index = received - count; index < received; index++) begin
            remaining[received_cluster[index]] = remaining[received_cluster[index]] + 1;
        end
        previous = received_previous[received - count];
        for (int index = received - count; index < received; index++) begin
            expected = (previous + 1) % 4;
            while (remaining[expected] == 0) begin
                expected = (expected + 1) % 4;
            end
            if (received_cluster[index] != expected) begin
                fail($sformatf("record %0d from cluster %0d after cluster %0d, not in round-robin order",
                               index, received_cluster[index], previous));
            end
            remaining[received_cluster[index]] = remaining[received_cluster[index]] - 1;
            previous = received_cluster[index];
        end
    endtask

    task automatic figures(input int program_index);
        logic [31:0] pass_value;
        logic [31:0] chms_value;
        logic [31:0] tail_value;
        longint pass_total;
        longint chms_total;
        longint tail_total;
        logic [31:0] expected;
        pass_total = 0;
        chms_total = 0;
        tail_total = 0;
        for (int cluster = 0; cluster < 4; cluster++) begin
            read_value(12'h080 + 12'(16 * cluster), pass_value);
            read_value(12'h084 + 12'(16 * cluster), chms_value);
            read_value(12'h088 + 12'(16 * cluster), tail_value);
            expected = case_words[program_index + 1 + cluster];
            if (expected != 32'hFFFFFFFF && chms_value != expected) begin
                fail($sformatf("cluster %0d counted %0d channel-milliseconds, expected %0d", cluster, chms_value, expected));
            end
            $display("cluster %0d: PASS %0d CHMS %0d TAIL %0d", cluster, pass_value, chms_value, tail_value);
            // Each channel-millisecond correlates its 1,022 samples in passes of one sample per cycle
            if (chms_value != 32'd0 && (pass_value < 32'd1022 * chms_value || tail_value == 32'd0)) begin
                fail($sformatf("cluster %0d counted %0d pass and %0d tail cycles for %0d channel-milliseconds",
                               cluster, pass_value, tail_value, chms_value));
            end
            pass_total = pass_total + longint'(pass_value);
            chms_total = chms_total + longint'(chms_value);
            tail_total = tail_total + longint'(tail_value);
        end
        if (chms_total == 0) begin
            fail("no channel-millisecond counted");
        end else begin
            $display("FIGURE channel_ms_cycles %0d", (pass_total + chms_total / 2) / chms_total);
            $display("FIGURE tail_cycles %0d", (tail_total + chms_total / 2) / chms_total);
        end
    endtask

    // Every counter counts once per cycle inside the busy stretch, and the clusters run in step
    task automatic counting();
        logic [31:0] value [0:5];
        longint when [0:5];
        logic [11:0] address [0:5];
        address = '{12'h080, 12'h080, 12'h090, 12'h0A0, 12'h0B0, 12'h080};
        for (int index = 0; index < 6; index++) begin
            read_value(address[index], value[index]);
            when[index] = response_cycle;
        end
        for (int index = 1; index < 6; index++) begin
            if (longint'(value[index]) - when[index] != longint'(value[0]) - when[0]) begin
                fail($sformatf("pass counter at %03x reads %0d in cycle %0d, against %0d in cycle %0d",
                               address[index], value[index], when[index], value[0], when[0]));
            end
        end
    endtask

    // Core reset in a given cycle of a write or read that crosses to clk
    task automatic cross_core(input int offset, input logic is_read);
        longint start;
        logic accepted;
        logic accepted_early;
        logic answered_early;
        logic answered_open;
        logic [1:0] response;
        logic [31:0] data;
        logic [31:0] quant_at_reset;
        int waited;
        int reset_edges;
        logic in_reset;
        logic reset_done;
        logic valid_at_reset;
        accepted = 1'b0;
        reset_edges = 0;
        valid_at_reset = 1'b0;
        accepted_early = 1'b0;
        answered_early = 1'b0;
        answered_open = 1'b0;
        in_reset = 1'b0;
        reset_done = 1'b0;
        @(posedge axi_clk);
        if (is_read) begin
            s_axi_araddr <= #(DRIVE_NS) REG_QUANT;
            s_axi_arvalid <= #(DRIVE_NS) 1'b1;
        end else begin
            s_axi_awaddr <= #(DRIVE_NS) REG_QUANT;
            s_axi_wdata <= #(DRIVE_NS) 32'h0000_0123;
            s_axi_wstrb <= #(DRIVE_NS) 4'hF;
            s_axi_awvalid <= #(DRIVE_NS) 1'b1;
            s_axi_wvalid <= #(DRIVE_NS) 1'b1;
        end
        start = cycle;
        fork
            begin
                while (cycle < start + longint'(offset)) begin
                    @(posedge clk);
                end
                #(period_ns / 4.0);
                // A response already on the bus when the core enters reset completes as given
                valid_at_reset = is_read ? s_axi_rvalid : s_axi_bvalid;
                quant_at_reset = {21'd0, quant_written};
                in_reset = 1'b1;
                rst_n = 1'b0;
                #(250.0);
                rst_n = 1'b1;
                reset_done = 1'b1;
            end
        join_none
        waited = 0;
        forever begin
            @(posedge axi_clk);
            waited = waited + 1;
            if (in_reset) begin
                reset_edges = reset_edges + 1;
            end
            // A handshake before the slave has dropped ready is caught by the core reset
            if (!accepted && (is_read ? (s_axi_arready && s_axi_arvalid) : (s_axi_awready && s_axi_awvalid))) begin
                accepted = 1'b1;
                accepted_early = !in_reset || reset_edges <= CORE_RESET_AXI_EDGES;
                s_axi_arvalid <= #(DRIVE_NS) 1'b0;
                s_axi_awvalid <= #(DRIVE_NS) 1'b0;
                s_axi_wvalid <= #(DRIVE_NS) 1'b0;
            end
            if (accepted && (is_read ? s_axi_rvalid : s_axi_bvalid)) begin
                response = is_read ? s_axi_rresp : s_axi_bresp;
                data = s_axi_rdata;
                answered_early = !in_reset || valid_at_reset;
                // A response valid by the slave's last edge before it sees the reset was given
                // with the core running
                answered_open = !answered_early && reset_edges <= CORE_RESET_AXI_EDGES;
                break;
            end
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("transfer with core reset at offset %0d never completed", offset));
                return;
            end
        end
        if (answered_open && is_read && data != quant_at_reset) begin
            fail($sformatf("read answered as the core reset began (offset %0d) returned %08x, QUANT held %08x",
                           offset, data, quant_at_reset));
        end
        if (answered_open && response != 2'b00) begin
            fail($sformatf("transfer answered as the core reset began (offset %0d) answered %0d, expected OKAY",
                           offset, response));
        end
        if (accepted_early && !answered_early && !answered_open && response != 2'b10) begin
            fail($sformatf("transfer accepted before the core reset (offset %0d) answered %0d, expected SLVERR", offset, response));
        end
        if (accepted_early && !answered_early && response == 2'b10 && is_read && data != 32'd0) begin
            fail($sformatf("read cut by the core reset (offset %0d) returned %08x, expected zero", offset, data));
        end
        if ((!accepted_early || answered_early) && response != 2'b00) begin
            fail($sformatf("transfer outside the core reset (offset %0d) answered %0d", offset, response));
        end
        while (!reset_done) begin
            @(posedge clk);
        end
        if (is_read) begin
            if (!accepted_early && data != 32'd64) begin
                fail($sformatf("QUANT read after the core reset gave %08x", data));
            end
        end else begin
            read_check(REG_QUANT, (accepted_early ? 32'd64 : 32'h123), 32'hFFFFFFFF, 2'b00);
            write_check(REG_QUANT, 32'd64, 4'hF, 2'b00);
        end
        read_check(REG_STATUS, 32'h0000_0014, 32'hFFFF_003F, 2'b00);
    endtask

    // AXI reset in a given cycle of a JOB write, a read of ID or a write of BIAS13. The
    // master drops valid after its handshake, or at once when the reset falls, so the
    // write is done exactly when the master has seen its handshake.
    task automatic cross_axi(input int offset, input int kind);
        longint start;
        logic [31:0] level_before;
        logic [31:0] level_after;
        logic [31:0] bias_before;
        logic [31:0] bias_after;
        logic [31:0] bias_new;
        logic [31:0] bias_expected;
        logic [8:0]  level_expected;
        logic accepted;
        logic reset_done;
        int waited;
        read_value(REG_LEVELS, level_before);
        read_value(12'h074, bias_before);
        bias_new = {24'd0, ~bias_before[7:0]};
        accepted = 1'b0;
        reset_done = 1'b0;
        @(posedge axi_clk);
        if (kind == 1) begin
            s_axi_araddr <= #(DRIVE_NS) REG_ID;
            s_axi_arvalid <= #(DRIVE_NS) 1'b1;
        end else begin
            s_axi_awaddr <= #(DRIVE_NS) (kind == 0 ? REG_JOB : 12'h074);
            s_axi_wdata <= #(DRIVE_NS) (kind == 0 ? 32'h0004_0000 : bias_new);
            s_axi_wstrb <= #(DRIVE_NS) 4'hF;
            s_axi_awvalid <= #(DRIVE_NS) 1'b1;
            s_axi_wvalid <= #(DRIVE_NS) 1'b1;
        end
        start = cycle;
        fork
            begin
                while (cycle < start + longint'(offset)) begin
                    @(posedge clk);
                end
                #(period_ns / 4.0);
                drive_reset(RESET_AXI, 1'b0);
                #(70.0);
                drive_reset(RESET_AXI, 1'b1);
                reset_done = 1'b1;
            end
        join_none
        while (!reset_done) begin
            @(posedge axi_clk);
            if (!accepted && (kind == 1 ? (s_axi_arvalid && s_axi_arready) : (s_axi_awvalid && s_axi_awready))) begin
                accepted = 1'b1;
                s_axi_arvalid <= #(DRIVE_NS) 1'b0;
                s_axi_awvalid <= #(DRIVE_NS) 1'b0;
                s_axi_wvalid <= #(DRIVE_NS) 1'b0;
            end
        end
        waited = 0;
        while (waited < 40) begin
            @(posedge axi_clk);
            waited = waited + 1;
            if (s_axi_bvalid || s_axi_rvalid) begin
                fail($sformatf("response after the AXI reset at offset %0d with no transfer", offset));
                break;
            end
        end

        read_check(REG_ID, 32'h4143_5131, 32'hFFFFFFFF, 2'b00);
        read_value(REG_LEVELS, level_after);
        read_value(12'h074, bias_after);
        level_expected = level_before[8:0] + ((kind == 0 && accepted) ? 9'd1 : 9'd0);
        bias_expected = (kind == 2 && accepted) ? bias_new : bias_before;
        if (level_after[8:0] != level_expected) begin
            fail($sformatf("job queue went from %0d to %0d words over a transfer cut by the AXI reset at offset %0d, handshake %0s by the master",
                           level_before[8:0], level_after[8:0], offset, accepted ? "seen" : "not seen"));
        end
        if (bias_after != bias_expected) begin
            fail($sformatf("BIAS13 went from %08x to %08x over a transfer cut by the AXI reset at offset %0d, handshake %0s by the master",
                           bias_before, bias_after, offset, accepted ? "seen" : "not seen"));
        end
    endtask

    // Core reset asserted offset_ps before the axi_clk edge that completes a handshake, the
    // slave having raised ready at the edge before. The master sees the slave's outputs
    // through the board delay and keeps valid up until it sees the handshake.
    task automatic handshake_reset(input logic is_read, input int offset_ps, input int length_ps);
        string transfer;
        logic slave_ready;
        logic master_ready;
        logic accepted;
        logic caught;
        logic answered;
        logic [1:0] response;
        logic [31:0] data;
        int waited;
        int accept_wait;
        transfer = is_read ? "read" : "write";
        accepted = 1'b0;
        caught = 1'b0;
        answered = 1'b0;
        response = 2'b11;
        data = 32'hDEADBEEF;
        @(posedge axi_clk);
        if (is_read) begin
            s_axi_araddr <= #(DRIVE_NS) REG_QUANT;
            s_axi_arvalid <= #(DRIVE_NS) 1'b1;
        end else begin
            s_axi_awaddr <= #(DRIVE_NS) REG_QUANT;
            s_axi_wdata <= #(DRIVE_NS) 32'h0000_0123;
            s_axi_wstrb <= #(DRIVE_NS) 4'hF;
            s_axi_awvalid <= #(DRIVE_NS) 1'b1;
            s_axi_wvalid <= #(DRIVE_NS) 1'b1;
        end
        waited = 0;
        do begin
            @(posedge axi_clk);
            #(DRIVE_NS);
            waited = waited + 1;
        end while (!(is_read ? s_axi_arready : s_axi_awready) && waited < AXI_TIMEOUT);
        if (waited >= AXI_TIMEOUT) begin
            fail($sformatf("%s never given ready", transfer));
            return;
        end
        #(2.0 * period_ns - DRIVE_NS - real'(offset_ps) / 1000.0);
        rst_n = 1'b0;
        fork
            begin
                #(real'(length_ps) / 1000.0);
                rst_n = 1'b1;
            end
        join_none
        waited = 0;
        forever begin
            @(posedge axi_clk);
            waited = waited + 1;
            slave_ready = is_read ? s_axi_arready : (s_axi_awready && s_axi_wready);
            master_ready = is_read ? s_axi_arready_board : (s_axi_awready_board && s_axi_wready_board);
            if (waited == 1 && slave_ready != master_ready) begin
                fail($sformatf("master and slave disagree on the %s handshake with rst_n asserted %0d ps before the edge: ready %0d at the slave, %0d at the master",
                               transfer, offset_ps, slave_ready, master_ready));
            end
            if (!accepted && master_ready) begin
                accepted = 1'b1;
                accept_wait = waited;
                caught = (waited == 1);
                s_axi_arvalid <= #(DRIVE_NS) 1'b0;
                s_axi_awvalid <= #(DRIVE_NS) 1'b0;
                s_axi_wvalid <= #(DRIVE_NS) 1'b0;
            end
            if (is_read ? s_axi_rvalid_board : s_axi_bvalid_board) begin
                answered = 1'b1;
                response = is_read ? s_axi_rresp_board : s_axi_bresp_board;
                data = s_axi_rdata_board;
                break;
            end
            if (accepted ? (waited - accept_wait >= CAUGHT_RESPONSE_CYCLES) : (waited >= AXI_TIMEOUT)) begin
                break;
            end
        end
        if (!accepted) begin
            fail($sformatf("%s with rst_n asserted %0d ps before the handshake edge never accepted", transfer, offset_ps));
        end else if (!answered) begin
            fail($sformatf("%s seen accepted by the master with rst_n asserted %0d ps before the edge: no response in %0d cycles",
                           transfer, offset_ps, CAUGHT_RESPONSE_CYCLES));
        end else if (caught && response != 2'b10) begin
            fail($sformatf("%s caught by the core reset (%0d ps before the edge) answered %0d, expected SLVERR",
                           transfer, offset_ps, response));
        end else if (caught && is_read && data != 32'd0) begin
            fail($sformatf("read caught by the core reset (%0d ps before the edge) returned %08x, expected zero",
                           offset_ps, data));
        end else if (!caught && response != 2'b00) begin
            fail($sformatf("%s accepted after the core reset answered %0d", transfer, response));
        end
        while (!rst_n) begin
            @(posedge clk);
        end
        if (accepted && !caught && !is_read) begin
            read_check(REG_QUANT, 32'h123, 32'hFFFFFFFF, 2'b00);
            write_check(REG_QUANT, 32'd64, 4'hF, 2'b00);
        end
        read_check(REG_QUANT, 32'd64, 32'hFFFFFFFF, 2'b00);
        read_check(REG_STATUS, 32'h0000_0014, 32'hFFFF_003F, 2'b00);
    endtask

    // Core reset with a QUANT write or read offered at axi_clk edge `offer`, counted from the
    // last axi_clk edge before rst_n falls (edge 0). rst_n falls a quarter period into the first
    // (phase 0) or second (phase 1) clk cycle of that axi_clk cycle and is held for a whole
    // number of clk cycles. A handshake between the core's entry edge and its exit edge fails,
    // and so does a transfer that does not get exactly one response.
    task automatic offer_reset(input logic is_read, input int phase, input int offer, input int length_cycles);
        string name;
        string accept_text;
        string ready_text;
        int edge_index;
        int first_edge;
        int fall_edges;
        int rise_edges;
        int rise_axi_edges;
        int accept_fall_edges;
        int answer_edge;
        int ready_edge;
        int responses;
        int settle;
        longint fall_cycle;
        longint rise_cycle;
        logic fallen;
        logic released;
        logic accepted;
        logic accepted_late;
        logic handshake;
        logic [1:0] response;
        logic [1:0] expected;
        logic [31:0] data;
        logic [31:0] expected_data;
        logic [31:0] quant_before;
        logic [31:0] value;
        name = $sformatf("%s offered at axi_clk edge %0d, rst_n falling in clk cycle %0d of the axi_clk cycle",
                         is_read ? "read" : "write", offer, phase + 1);
        quant_before = {21'd0, quant_written};
        value = 32'h0000_0400 + 32'(16 * phase + offer + 8);
        fallen = 1'b0;
        released = 1'b0;
        accepted = 1'b0;
        accepted_late = 1'b0;
        accept_fall_edges = 0;
        accept_text = "";
        answer_edge = 0;
        ready_edge = 0;
        responses = 0;
        settle = 0;
        rise_axi_edges = 0;
        response = 2'b11;
        data = 32'hDEADBEEF;
        first_edge = (offer < 0) ? offer : 0;
        edge_index = first_edge;
        @(posedge axi_clk);
        forever begin
            fall_edges = fallen ? int'(cycle - fall_cycle) + 1 : 0;
            rise_edges = released ? int'(cycle - rise_cycle) + 1 : 0;
            if (released) begin
                rise_axi_edges = rise_axi_edges + 1;
            end

            // Ports as they stand at this edge. They are read before the delayed assignments
            // below, because one simulator holds the task for the delay of each.
            handshake = is_read ? (s_axi_arvalid && s_axi_arready) :
                                  ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready));
            if (released && ready_edge == 0 && (is_read ? s_axi_arready : s_axi_awready)) begin
                ready_edge = rise_axi_edges;
            end
            if (is_read ? s_axi_rvalid : s_axi_bvalid) begin
                responses = responses + 1;
                if (responses == 1) begin
                    response = is_read ? s_axi_rresp : s_axi_bresp;
                    data = s_axi_rdata;
                    answer_edge = edge_index;
                end
            end

            if (edge_index == 0) begin
                fork
                    begin
                        #(real'(phase) * period_ns + period_ns / 4.0);
                        fall_cycle = cycle;
                        fallen = 1'b1;
                        rst_n = 1'b0;
                        #(real'(length_cycles) * period_ns);
                        rise_cycle = cycle;
                        released = 1'b1;
                        rst_n = 1'b1;
                    end
                join_none
            end

            if (handshake && fall_edges > CORE_RESET_CLK_EDGES && rise_edges < CORE_RESET_CLK_EDGES) begin
                fail($sformatf("%s: handshake at axi_clk edge %0d after rst_n fell (clk edge %0d), %0s, with the core in reset",
                               name, edge_index, fall_edges,
                               released ? $sformatf("clk edge %0d after it rose", rise_edges) : "rst_n still low"));
            end
            if (handshake && !accepted) begin
                accepted = 1'b1;
                accepted_late = released && rise_edges >= CORE_RESET_CLK_EDGES;
                accept_fall_edges = fall_edges;
                accept_text = released ? $sformatf("axi_clk edge %0d after the rise (clk edge %0d)", rise_axi_edges, rise_edges) :
                                         $sformatf("axi_clk edge %0d (clk edge %0d after the fall)", edge_index, fall_edges);
                s_axi_arvalid <= #(DRIVE_NS) 1'b0;
                s_axi_awvalid <= #(DRIVE_NS) 1'b0;
                s_axi_wvalid <= #(DRIVE_NS) 1'b0;
            end

            if (edge_index == offer) begin
                if (is_read) begin
                    s_axi_araddr <= #(DRIVE_NS) REG_QUANT;
                    s_axi_arvalid <= #(DRIVE_NS) 1'b1;
                end else begin
                    s_axi_awaddr <= #(DRIVE_NS) REG_QUANT;
                    s_axi_wdata <= #(DRIVE_NS) value;
                    s_axi_wstrb <= #(DRIVE_NS) 4'hF;
                    s_axi_awvalid <= #(DRIVE_NS) 1'b1;
                    s_axi_wvalid <= #(DRIVE_NS) 1'b1;
                end
            end

            // A few more edges after the response, to catch a second one
            if (rise_edges >= CORE_RESET_CLK_EDGES && responses > 0) begin
                settle = settle + 1;
                if (settle > 4) begin
                    break;
                end
            end
            if (edge_index - first_edge > AXI_TIMEOUT) begin
                break;
            end
            @(posedge axi_clk);
            edge_index = edge_index + 1;
        end
        s_axi_arvalid <= #(DRIVE_NS) 1'b0;
        s_axi_awvalid <= #(DRIVE_NS) 1'b0;
        s_axi_wvalid <= #(DRIVE_NS) 1'b0;

        // Outcome
        if (!accepted) begin
            fail($sformatf("%s: never accepted", name));
            return;
        end
        if (responses != 1) begin
            fail($sformatf("%s: %0d responses", name, responses));
            return;
        end
        ready_text = (ready_edge > 0) ? $sformatf("ready high again at axi_clk edge %0d after the rise", ready_edge) :
                                        "no ready after the rise";
        $display("%s: %s: accepted at %s, response %0d at axi_clk edge %0d, %s", test_name, name, accept_text,
                 response, answer_edge, ready_text);
        if (accepted_late) begin
            expected = 2'b00;
            expected_data = 32'd64;
        end else if (accept_fall_edges <= CORE_RESET_CLK_EDGES) begin
            expected = (answer_edge <= CORE_RESET_AXI_EDGES) ? 2'b00 : 2'b10;
            expected_data = (answer_edge <= CORE_RESET_AXI_EDGES) ? quant_before : 32'd0;
        end else begin
            return;
        end
        if (response != expected) begin
            fail($sformatf("%s: accepted at %s, answered %0d at axi_clk edge %0d, expected %0d", name, accept_text,
                           response, answer_edge, expected));
        end else if (is_read && data != expected_data) begin
            fail($sformatf("%s: accepted at %s, returned %08x, expected %08x", name, accept_text, data, expected_data));
        end

        // A write takes effect only when accepted after the core reset
        if (!is_read) begin
            read_check(REG_QUANT, accepted_late ? value : 32'd64, 32'hFFFFFFFF, 2'b00);
            if (accepted_late) begin
                write_check(REG_QUANT, 32'd64, 4'hF, 2'b00);
            end
        end
    endtask

    // Core reset asserted offset_ps before the first clk edge at which trk_peak_ready is high
    // under a record on offer, then a read in the first axi_clk cycle after the release
    task automatic record_reset(input int offset_ps, input int length_ps, input logic [11:0] address,
                                input logic [31:0] expected, input logic [31:0] mask_bits);
        logic [31:0] data;
        logic [1:0] response;
        logic done;
        int waited;
        waited = 0;
        while (!(trk_peak_valid && !trk_peak_ready) && waited < AXI_TIMEOUT) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (waited >= AXI_TIMEOUT) begin
            fail("no record held on offer before the core reset");
            return;
        end
        @(posedge clk);
        #(DRIVE_NS);
        ready_mode = 0;
        @(posedge clk);
        #(period_ns - real'(offset_ps) / 1000.0);
        drive_reset(RESET_CORE, 1'b0);
        #(real'(length_ps) / 1000.0);
        drive_reset(RESET_CORE, 1'b1);
        axi_read(address, data, response, done);
        if (!done || response != 2'b00) begin
            fail("read in the first cycle after the core reset not completed with OKAY");
        end else if ((data & mask_bits) != (expected & mask_bits)) begin
            fail($sformatf("read in the first cycle after the core reset gave %08x, expected %08x", data, expected));
        end
    endtask

    // AXI reset asserted offset_ps before the clk edge at which the register file starts a
    // write. That edge is one clk period after the handshake edge, and the access has been
    // passed to clk there, so it completes as written and its response is dropped.
    task automatic request_reset(input int offset_ps, input logic [11:0] address, input logic [31:0] data,
                                 input int length_ps);
        logic [31:0] level_before;
        logic [31:0] level_after;
        logic [31:0] status_before;
        logic [31:0] status_after;
        logic [31:0] error_before;
        logic [31:0] error_after;
        logic [31:0] value_after;
        realtime handshake_ns;
        int waited;
        read_value(REG_LEVELS, level_before);
        read_value(REG_STATUS, status_before);
        read_value(REG_ERROR, error_before);

        @(posedge axi_clk);
        s_axi_awaddr <= #(DRIVE_NS) address;
        s_axi_wdata <= #(DRIVE_NS) data;
        s_axi_wstrb <= #(DRIVE_NS) 4'hF;
        s_axi_awvalid <= #(DRIVE_NS) 1'b1;
        s_axi_wvalid <= #(DRIVE_NS) 1'b1;
        waited = 0;
        do begin
            @(posedge axi_clk);
            waited = waited + 1;
        end while (!(s_axi_awready && s_axi_awvalid) && waited < AXI_TIMEOUT);
        handshake_ns = $realtime;
        s_axi_awvalid <= #(DRIVE_NS) 1'b0;
        s_axi_wvalid <= #(DRIVE_NS) 1'b0;
        if (waited >= AXI_TIMEOUT) begin
            fail($sformatf("write to %03x never accepted", address));
            return;
        end

        // Timed from the handshake edge itself, because one simulator holds the task for
        // the delays of the assignments above
        #(handshake_ns + period_ns - real'(offset_ps) / 1000.0 - $realtime);
        drive_reset(RESET_AXI, 1'b0);
        #(real'(length_ps) / 1000.0);
        drive_reset(RESET_AXI, 1'b1);
        waited = 0;
        while (waited < 40) begin
            @(posedge axi_clk);
            waited = waited + 1;
            if (s_axi_bvalid || s_axi_rvalid) begin
                fail($sformatf("response after the AXI reset %0d ps before the register file's edge", offset_ps));
                break;
            end
        end

        read_check(REG_ID, 32'h4143_5131, 32'hFFFFFFFF, 2'b00);
        read_value(REG_LEVELS, level_after);
        read_value(REG_STATUS, status_after);
        read_value(REG_ERROR, error_after);
        if (address == REG_JOB && level_after[8:0] != level_before[8:0] + 9'd1) begin
            fail($sformatf("job queue went from %0d to %0d words over a JOB write passed to clk before an AXI reset %0d ps before the register file's edge",
                           level_before[8:0], level_after[8:0], offset_ps));
        end
        if (address != REG_JOB && level_after[8:0] != level_before[8:0]) begin
            fail($sformatf("job queue went from %0d to %0d words over a write to %03x", level_before[8:0],
                           level_after[8:0], address));
        end
        if (status_after[1] != status_before[1]) begin
            fail($sformatf("TIME_PENDING went from %0d to %0d over a write to %03x", status_before[1], status_after[1],
                           address));
        end
        if (error_after != error_before) begin
            fail($sformatf("ERROR went from %08x to %08x over a write to %03x", error_before, error_after, address));
        end
        if (address == REG_QUANT) begin
            read_value(REG_QUANT, value_after);
            if (value_after != {21'd0, data[10:0]}) begin
                fail($sformatf("QUANT holds %08x after a write of %08x passed to clk before an AXI reset %0d ps before the register file's edge",
                               value_after, data, offset_ps));
            end
            quant_written = data[10:0];
        end
    endtask

    // Write and read of one register raised in the same cycle
    task automatic race(input logic [11:0] address, input logic [31:0] data);
        logic write_done;
        logic read_done;
        logic [31:0] read_data;
        int waited;
        write_done = 1'b0;
        read_done = 1'b0;
        @(posedge axi_clk);
        s_axi_awaddr <= #(DRIVE_NS) address;
        s_axi_wdata <= #(DRIVE_NS) data;
        s_axi_wstrb <= #(DRIVE_NS) 4'hF;
        s_axi_awvalid <= #(DRIVE_NS) 1'b1;
        s_axi_wvalid <= #(DRIVE_NS) 1'b1;
        s_axi_araddr <= #(DRIVE_NS) address;
        s_axi_arvalid <= #(DRIVE_NS) 1'b1;
        waited = 0;
        while (!(write_done && read_done) && waited < AXI_TIMEOUT) begin
            @(posedge axi_clk);
            waited = waited + 1;
            if (s_axi_awready && s_axi_awvalid) begin
                s_axi_awvalid <= #(DRIVE_NS) 1'b0;
                s_axi_wvalid <= #(DRIVE_NS) 1'b0;
            end
            if (s_axi_arready && s_axi_arvalid) begin
                s_axi_arvalid <= #(DRIVE_NS) 1'b0;
            end
            if (s_axi_bvalid) begin
                write_done = 1'b1;
            end
            if (s_axi_rvalid) begin
                read_done = 1'b1;
                read_data = s_axi_rdata;
            end
        end
        if (waited >= AXI_TIMEOUT) begin
            fail("write and read in one cycle did not both complete");
        end else if (read_data != data) begin
            fail($sformatf("read raised with a write returned %08x, not the written %08x", read_data, data));
        end
        if (address[11:2] == REG_QUANT[11:2]) begin
            quant_written = data[10:0];
        end
    endtask

    task automatic reset_access(input int mask, input int length_ps, input logic [11:0] address,
                                input logic [31:0] expected, input logic [31:0] mask_bits);
        logic [31:0] data;
        logic [1:0] response;
        logic done;
        pulse_reset(mask, length_ps);
        // The read is raised in the first axi_clk cycle after the release
        axi_read(address, data, response, done);
        if (!done || response != 2'b00) begin
            fail($sformatf("read in the first cycle after reset %0d not completed with OKAY", mask));
        end else if ((data & mask_bits) != (expected & mask_bits)) begin
            fail($sformatf("read in the first cycle after reset %0d gave %08x, expected %08x", mask, data, expected));
        end
    endtask

    // Epoch strobe a given number of clk cycles after the last one kept
    task automatic place_epoch(input int cycles, input logic kept);
        longint target;
        target = epoch_cycle + longint'(cycles);
        if (target <= cycle + 1) begin
            fail($sformatf("epoch %0d cycles after the last one is already past", cycles));
            return;
        end
        placed_epoch_kept = kept;
        placed_epoch_cycle = target;
        while (cycle <= target) begin
            @(posedge clk);
        end
        placed_epoch_cycle = -1;
    endtask

    // TIME write whose handshake comes `offset` clk cycles before an epoch placed as by
    // place_epoch. The write is raised as many cycles ahead as the last write took to be
    // accepted. Handshakes fall on axi_clk edges only, so a loose placement moves the
    // epoch one cycle later where the offset needs it.
    task automatic time_at_epoch(input int cycles, input logic kept, input logic loose, input int offset,
                                 input logic [31:0] value);
        longint target;
        longint accept;
        longint raise;
        target = epoch_cycle + longint'(cycles);
        if (loose && ((target - longint'(offset) - accept_cycle) % 2 != 0)) begin
            target = target + 1;
        end
        accept = target - longint'(offset);
        raise = accept - (accept_cycle - raise_cycle);
        if (raise_cycle <= 0 || (raise - raise_cycle) % 2 != 0 || raise - 2 <= cycle) begin
            fail($sformatf("TIME write %0d cycles before the epoch cannot be placed", offset));
            return;
        end
        placed_epoch_kept = kept;
        placed_epoch_cycle = target;
        while (cycle < raise - 2) begin
            @(posedge axi_clk);
        end
        write_check(12'h010, value, 4'hF, 2'b00);
        if (accept_cycle != accept) begin
            fail($sformatf("TIME write accepted %0d cycles before the epoch, not %0d", target - accept_cycle, offset));
        end
        while (cycle <= target) begin
            @(posedge clk);
        end
        placed_epoch_cycle = -1;
    endtask

    // ========================================================================
    // Program
    // ========================================================================

    // Power window. With +power_ms=N the workload ends N ms into its sustained
    // stretch, so that a gate-level power run covers full load and no more. What
    // was read and received by then has been checked; records still due are not awaited.
    task automatic power_stop();
        #(real'(power_ms) * 1.0e6);
        if (!sustained_ended) begin
            sustained_ended = 1'b1;
            $display("FIGURE sustained_to_ns %0d", longint'($realtime));
        end
        $display("%s: power window of %0d ms ends the run, %0d records checked, %0d epochs, %0d cycles",
                 test_name, power_ms, received, epoch_pulses, cycle);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d failures", test_name, failures);
        end
        $finish;
    endtask

    task automatic run_program();
        int pc;
        logic [7:0] op;
        int immediate;
        string text;
        logic [31:0] chars;
        pc = program_base;
        while (pc < program_base + program_length) begin
            op = case_words[pc][31:24];
            immediate = int'(case_words[pc][23:0]);
            case (op)
                8'h01: begin
                    while (epoch_pulses < immediate) begin
                        @(posedge clk);
                    end
                    pc = pc + 1;
                end
                8'h02: begin
                    repeat (immediate) @(posedge clk);
                    pc = pc + 1;
                end
                8'h03: begin
                    write_check(12'(immediate), case_words[pc + 1], case_words[pc + 2][7:4], case_words[pc + 2][1:0]);
                    pc = pc + 3;
                end
                8'h04: begin
                    read_check(12'(immediate), case_words[pc + 1], case_words[pc + 2], case_words[pc + 3][1:0]);
                    pc = pc + 4;
                end
                8'h05: begin
                    wait_records(immediate, int'(case_words[pc + 1]));
                    pc = pc + 2;
                end
                8'h06: begin
                    ready_mode = immediate;
                    pc = pc + 1;
                end
                8'h07: begin
                    pulse_reset(immediate, int'(case_words[pc + 1]));
                    pc = pc + 2;
                end
                8'h08: begin
                    reset_access(immediate, int'(case_words[pc + 1]), 12'(case_words[pc + 2]), case_words[pc + 3],
                                 case_words[pc + 4]);
                    pc = pc + 5;
                end
                8'h09: begin
                    figures(pc);
                    pc = pc + 5;
                end
                8'h0A: begin
                    counting();
                    pc = pc + 1;
                end
                8'h0B: begin
                    check_order(immediate);
                    pc = pc + 1;
                end
                8'h0C: begin
                    cross_core(immediate & 255, immediate[8]);
                    pc = pc + 1;
                end
                8'h0D: begin
                    cross_axi(immediate & 255, (immediate >> 8) & 3);
                    pc = pc + 1;
                end
                8'h0E: begin
                    race(12'(immediate), case_words[pc + 1]);
                    pc = pc + 2;
                end
                8'h0F: begin
                    text = "";
                    for (int index = 0; index < immediate; index++) begin
                        chars = case_words[pc + 1 + index];
                        for (int position = 3; position >= 0; position--) begin
                            text = {text, string'(chars[8 * position +: 8])};
                        end
                    end
                    step_label = text;
                    pc = pc + 1 + immediate;
                end
                8'h10: begin
                    pc = program_base + program_length;
                end
                8'h12: begin
                    if (immediate == 0) begin
                        $display("FIGURE sustained_from_ns %0d", longint'($realtime));
                        if (power_ms > 0) begin
                            fork
                                power_stop();
                            join_none
                        end
                    end else if (!sustained_ended) begin
                        sustained_ended = 1'b1;
                        $display("FIGURE sustained_to_ns %0d", longint'($realtime));
                    end
                    pc = pc + 1;
                end
                8'h13: begin
                    place_epoch(immediate, case_words[pc + 1][0]);
                    pc = pc + 2;
                end
                8'h14: begin
                    time_at_epoch(immediate, case_words[pc + 2][8], case_words[pc + 2][16],
                                  int'($signed(case_words[pc + 2][7:0])), case_words[pc + 1]);
                    pc = pc + 3;
                end
                8'h15: begin
                    handshake_reset(immediate[16], immediate & 16'hFFFF, int'(case_words[pc + 1]));
                    pc = pc + 2;
                end
                8'h16: begin
                    record_reset(immediate, int'(case_words[pc + 1]), 12'(case_words[pc + 2]), case_words[pc + 3],
                                 case_words[pc + 4]);
                    pc = pc + 5;
                end
                8'h17: begin
                    request_reset(immediate, 12'(case_words[pc + 1]), case_words[pc + 2], int'(case_words[pc + 3]));
                    pc = pc + 4;
                end
                8'h18: begin
                    offer_reset(immediate[16], (immediate >> 8) & 255, int'($signed(case_words[pc][7:0])),
                                int'(case_words[pc + 1]));
                    pc = pc + 2;
                end
                8'h11: begin
                    read_range(12'(immediate), int'(case_words[pc + 1][15:8]), int'(case_words[pc + 1][7:0]),
                               case_words[pc + 2], case_words[pc + 3]);
                    pc = pc + 4;
                end
                default: begin
                    fail($sformatf("unknown operation %02x", op));
                    pc = program_base + program_length;
                end
            endcase
        end
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin
        string path;
        int limit_us;
        int missing;
        $timeformat(-9, 3, " ns", 0);
        failures = 0;
        failure_limit = 20;
        if ($value$plusargs("failure_limit=%d", failure_limit)) begin
        end
        power_ms = 0;
        sustained_ended = 1'b0;
        if ($value$plusargs("power_ms=%d", power_ms)) begin
        end
        step_label = "start";
        run_token = 32'd0;
        epoch_seen = 1'b0;
        epoch_pulses = 0;
        epoch_cycle = 0;
        placed_epoch_cycle = -1;
        placed_epoch_kept = 1'b1;
        raise_cycle = 0;
        accept_cycle = 0;
        cycle = 0;
        ready_mode = 0;
        ready_lfsr = 16'hACE1;
        received = 0;
        last_cluster = 3;
        held_valid = 1'b0;
        write_outstanding = 1'b0;
        read_outstanding = 1'b0;
        ports_checked = 1'b0;
        core_reset_axi_edges = 0;
        axi_reset_axi_edges = 0;
        core_reset_clk_edges = 0;
        core_release_cycle = 0;
        quant_written = 11'd64;
        core_resets = 0;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        smp_rst_n = 1'b0;
        trk_epoch = 1'b0;
        trk_peak_ready = 1'b1;
        s_axi_awaddr = 12'd0;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = 32'd0;
        s_axi_wstrb = 4'd0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_araddr = 12'd0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 36'd0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("cases=%s", case_folder)) begin
            case_folder = "tests/cases";
        end
        path = $sformatf("%s/%s/case.hex", case_folder, test_name);
        for (int index = 0; index < CASE_WORDS; index++) begin
            case_words[index] = 32'd0;
        end
        $readmemh(path, case_words);
        if (case_words[0] != 32'h4143_5154) begin
            $display("BENCH FAIL %s: case file %s missing or unreadable", test_name, path);
            $finish;
        end
        satellite_count = int'(case_words[1]);
        noise_amplitude = int'(case_words[2]);
        noise_seed = case_words[3];
        first_valid_slot = int'(case_words[4]);
        event_count = int'(case_words[5]);
        program_length = int'(case_words[6]);
        expect_count = int'(case_words[7]);
        check_count = int'(case_words[8]);
        limit_us = int'(case_words[10]);
        satellite_base = 16;
        event_base = satellite_base + 8 * satellite_count;
        program_base = event_base + 5 * event_count;
        expect_base = program_base + program_length;
        check_base = expect_base + 5 * expect_count;
        for (int index = 0; index < satellite_count; index++) begin
            sat_carrier_step[index] = case_words[satellite_base + 8 * index];
            sat_carrier[index] = case_words[satellite_base + 8 * index + 1];
            sat_chip_step[index] = case_words[satellite_base + 8 * index + 2];
            sat_fraction[index] = case_words[satellite_base + 8 * index + 3];
            sat_chip[index] = int'(case_words[satellite_base + 8 * index + 4]);
            sat_period[index] = int'(case_words[satellite_base + 8 * index + 5]);
            sat_amplitude[index] = int'(case_words[satellite_base + 8 * index + 6]);
            sat_data[index] = case_words[satellite_base + 8 * index + 7][0];
        end
        group_count = 0;
        for (int entry = 0; entry < expect_count; entry++) begin
            if (entry == 0 || !case_words[expect_base + 5 * (entry - 1)][8]) begin
                group_first[group_count] = entry;
                group_channel[group_count] = int'(case_words[expect_base + 5 * entry][3:0]);
                group_done[group_count] = 1'b0;
                group_count = group_count + 1;
            end
        end
        build_code();

        fork
            begin
                #(real'(limit_us) * 1000.0);
                $display("BENCH FAIL %s [%s]: watchdog after %0d us", test_name, step_label, limit_us);
                $finish;
            end
        join_none

        // Power-on reset of every domain, each released after its own length. The resets
        // rise for a moment first, so that a random start state still sees their falling edge.
        // A case may take the power-on reset in test mode, with pulses that end before the
        // first clock edge, and return to function mode once every synchronizer has filled.
        test_mode = case_words[14][0];
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        smp_rst_n = 1'b1;
        #(0.1);
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        smp_rst_n = 1'b0;
        run_token = RUN_TOKEN;
        fork
            begin
                #(real'(case_words[11]) / 1000.0);
                rst_n = 1'b1;
            end
            begin
                #(real'(case_words[12]) / 1000.0);
                axi_rst_n = 1'b1;
            end
            begin
                #(real'(case_words[13]) / 1000.0);
                smp_rst_n = 1'b1;
            end
        join
        repeat (16) @(posedge clk);
        if (test_mode) begin
            repeat (3) @(posedge smp_clk);
            @(posedge clk);
            #(DRIVE_NS);
            test_mode = 1'b0;
            repeat (16) @(posedge clk);
        end

        // The partners' view starts from the ports as they stand, since an output that has
        // not changed since time 0 leaves its random start value there
        s_axi_awready_board = s_axi_awready;
        s_axi_wready_board = s_axi_wready;
        s_axi_arready_board = s_axi_arready;
        s_axi_bvalid_board = s_axi_bvalid;
        s_axi_bresp_board = s_axi_bresp;
        s_axi_rvalid_board = s_axi_rvalid;
        s_axi_rresp_board = s_axi_rresp;
        s_axi_rdata_board = s_axi_rdata;
        trk_peak_valid_board = trk_peak_valid;
        trk_peak_data_board = trk_peak_data;
        ports_checked = 1'b1;

        run_program();

        repeat (200) @(posedge clk);
        missing = 0;
        for (int group = 0; group < group_count; group++) begin
            if (!group_done[group]) begin
                missing = missing + 1;
            end
        end
        if (missing != 0) begin
            fail($sformatf("%0d expected records never arrived", missing));
        end
        $display("%s: %0d records checked, %0d epochs, %0d cycles", test_name, received, epoch_pulses, cycle);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d failures", test_name, failures);
        end
        $finish;
    end

endmodule
