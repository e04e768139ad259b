// ============================================================================
// acq_top_scan_tb.sv  scan shift of the top netlist with its clusters
// ============================================================================

// The rectangular derivative names its top module acq_top_rect
`ifndef ACQ_TOP_MODULE
`define ACQ_TOP_MODULE acq_top
`endif

`timescale 1ns / 10ps

module acq_top_scan_tb;

    localparam real CLOCK_DELAY_NS = 1.0;

    logic        tester_clock;
    logic        clk;
    logic        axi_clk;
    logic        smp_clk;
    logic [35:0] scan_in;
    logic [35:0] scan_out;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic [63:0] trk_peak_data;
    logic        trk_peak_valid;
    real         axi_skew_ns;
    real         smp_skew_ns;

    scan_shifter #(
        .CHAINS     (36),
        .MAX_LENGTH (4096)
    ) u_shifter (
        .tester_clock (tester_clock),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Tester clocks
    // Each port follows the tester clock after 1 ns, and axi_clk and smp_clk
    // may be moved from there by up to the tester's skew of 0.5 ns.
    initial begin
        if (!$value$plusargs("axi_skew_ns=%f", axi_skew_ns)) begin
            axi_skew_ns = 0.0;
        end
        if (!$value$plusargs("smp_skew_ns=%f", smp_skew_ns)) begin
            smp_skew_ns = 0.0;
        end
        if (axi_skew_ns < -0.5 || axi_skew_ns > 0.5 || smp_skew_ns < -0.5 || smp_skew_ns > 0.5) begin
            $fatal(1, "acq_top_scan_tb: a clock skew beyond 0.5 ns");
        end
        $display("acq_top_scan_tb: axi_clk skew %.2f ns, smp_clk skew %.2f ns", axi_skew_ns, smp_skew_ns);
    end

    initial begin
        clk = 1'b0;
        axi_clk = 1'b0;
        smp_clk = 1'b0;
    end

    always @(tester_clock) begin
        clk <= #(CLOCK_DELAY_NS) tester_clock;
        axi_clk <= #(CLOCK_DELAY_NS + axi_skew_ns) tester_clock;
        smp_clk <= #(CLOCK_DELAY_NS + smp_skew_ns) tester_clock;
    end

    // Shift: test_mode and scan_en high, resets released, function inputs low
    `ACQ_TOP_MODULE u_dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .axi_clk        (axi_clk),
        .axi_rst_n      (1'b1),
        .s_axi_awaddr   (12'd0),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (32'd0),
        .s_axi_wstrb    (4'd0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (1'b0),
        .s_axi_araddr   (12'd0),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (1'b0),
        .smp_clk        (smp_clk),
        .smp_rst_n      (1'b1),
        .smp_data       (8'd0),
        .smp_valid      (1'b0),
        .trk_peak_data  (trk_peak_data),
        .trk_peak_valid (trk_peak_valid),
        .trk_peak_ready (1'b0),
        .trk_epoch      (1'b0),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule
