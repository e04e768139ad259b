// ============================================================================
// acq_top_xprop_tb.sv  top outputs known after reset from all-X
// ============================================================================

// The rectangular derivative names its top module acq_top_rect
`ifndef ACQ_TOP_MODULE
`define ACQ_TOP_MODULE acq_top
`endif

`timescale 1ns / 10ps

module acq_top_xprop_tb;

    localparam real CLK_HALF_NS = 3.9215;
    localparam real SMP_HALF_NS = 30.547;
    localparam real SMP_OFFSET_NS = 5.3;
    localparam int  CORE_RESET_CLK = 8;
    localparam int  CORE_RESET_SMP = 4;
    localparam int  AXI_RESET_CYCLES = 4;
    localparam int  SMP_RESET_CYCLES = 4;
    localparam int  RUN_CYCLES = 600;
    localparam int  EPOCH_CYCLES = 160;
    localparam int  AXI_TIMEOUT = 200;
    localparam real POWER_UP_NS = 2.0;

    // Outputs checked at every falling edge of clk from 1 ns after the second
    // rising edge of axi_clk and the fourth of clk after the resets are
    // asserted, by which the host and the core have entered reset, to the end
    // of the run:
    //   s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
    //   s_axi_arready, s_axi_rvalid, s_axi_rresp, trk_peak_valid   always
    //   s_axi_rdata                                                while s_axi_rvalid is high
    //   trk_peak_data                                              while trk_peak_valid is high
    // scan_out is not checked in function mode, because each chain ends on a
    // register that may be a data register without reset.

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
    logic [35:0] scan_in;
    logic [35:0] scan_out;

    logic        checking;
    logic        running;
    logic        core_reset_done;
    logic        axi_reset_done;
    logic        smp_reset_done;
    int          unknowns;
    int          samples;
    int          accesses;
    int          start_unknowns;
    int          cycle;
    logic [31:0] read_data;

    `ACQ_TOP_MODULE u_dut (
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
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // clk and axi_clk rise in the same time step, as the divided clock does
    initial begin
        clk = 1'b0;
        axi_clk = 1'b0;
        forever begin
            #(CLK_HALF_NS);
            clk = 1'b1;
            axi_clk = ~axi_clk;
            #(CLK_HALF_NS);
            clk = 1'b0;
        end
    end

    initial begin
        smp_clk = 1'b0;
        #(SMP_OFFSET_NS);
        forever begin
            #(SMP_HALF_NS);
            smp_clk = ~smp_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each reset is unknown at power-up, asserted after 2 ns and released 1 ns
    // after the last edge of its minimum length, so between edges of its own clock.
    initial begin
        core_reset_done = 1'b0;
        rst_n = 1'bx;
        #(POWER_UP_NS);
        rst_n = 1'b0;
        fork
            repeat (CORE_RESET_CLK) @(posedge clk);
            repeat (CORE_RESET_SMP) @(posedge smp_clk);
        join
        #1.0;
        rst_n = 1'b1;
        core_reset_done = 1'b1;
        $display("acq_top_xprop_tb: rst_n released at %.1f ns", $realtime);
    end

    initial begin
        axi_reset_done = 1'b0;
        axi_rst_n = 1'bx;
        #(POWER_UP_NS);
        axi_rst_n = 1'b0;
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        #1.0;
        axi_rst_n = 1'b1;
        axi_reset_done = 1'b1;
        $display("acq_top_xprop_tb: axi_rst_n released at %.1f ns", $realtime);
    end

    initial begin
        smp_reset_done = 1'b0;
        smp_rst_n = 1'bx;
        #(POWER_UP_NS);
        smp_rst_n = 1'b0;
        repeat (SMP_RESET_CYCLES) @(posedge smp_clk);
        #1.0;
        smp_rst_n = 1'b1;
        smp_reset_done = 1'b1;
        $display("acq_top_xprop_tb: smp_rst_n released at %.1f ns", $realtime);
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Every payload is X while its valid is low
    initial begin
        s_axi_awaddr = 'x;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_araddr = 'x;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        smp_data = 'x;
        smp_valid = 1'b0;
        trk_peak_ready = 1'b1;
        trk_epoch = 1'b0;
        scan_in = 'x;
        running = 1'b1;
    end

    // Samples in every smp_clk cycle once the sample reset is released
    always @(negedge smp_clk) begin
        if (smp_reset_done && running) begin
            smp_valid <= 1'b1;
            smp_data <= 8'($urandom);
        end
    end

    // Epochs and a tracking engine that is busy one cycle in four
    initial begin
        cycle = 0;
        wait (core_reset_done);
        while (running) begin
            @(negedge clk);
            trk_epoch = (cycle % EPOCH_CYCLES) == 40;
            trk_peak_ready = (cycle % 4) != 3;
            cycle++;
        end
    end

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        int waited;
        @(negedge axi_clk);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        s_axi_wvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < AXI_TIMEOUT);
        @(negedge axi_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_awaddr = 'x;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
        while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
            @(posedge axi_clk);
            waited++;
        end
        if (waited >= AXI_TIMEOUT) begin
            $error("acq_top_xprop_tb: write of 0x%03h had no response", address);
        end
        accesses++;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        int waited;
        @(negedge axi_clk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
        @(negedge axi_clk);
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
        while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
            @(negedge axi_clk);
            waited++;
        end
        data = s_axi_rdata;
        if (waited >= AXI_TIMEOUT) begin
            $error("acq_top_xprop_tb: read of 0x%03h had no response", address);
        end
        @(posedge axi_clk);
        accesses++;
    endtask

    // Register accesses from the first cycle after reset
    initial begin
        accesses = 0;
        checking = 1'b0;

        // Power-up: the outputs must start unknown, or the run proves nothing
        #(POWER_UP_NS / 2.0);
        start_unknowns = $countbits({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                                     s_axi_rvalid, s_axi_rresp, trk_peak_valid}, 1'bx, 1'bz);
        $display("acq_top_xprop_tb: %0d of 10 control output bits unknown at power-up", start_unknowns);
        if (start_unknowns == 0) begin
            $error("XPROP FAIL: the run did not start from an unknown state");
        end

        // The host reset clears its outputs by the second axi_clk edge, the
        // core reset by the fourth clk edge
        #(POWER_UP_NS);
        fork
            repeat (2) @(posedge axi_clk);
            repeat (4) @(posedge clk);
        join
        #1.0;
        checking = 1'b1;
        wait (core_reset_done && axi_reset_done && smp_reset_done);

        axi_read(12'h000, read_data);
        $display("acq_top_xprop_tb: ID     %h", read_data);
        axi_read(12'h008, read_data);
        $display("acq_top_xprop_tb: STATUS %h", read_data);
        axi_write(12'h01C, 32'd100);
        axi_write(12'h010, 32'd7);
        axi_read(12'h01C, read_data);
        $display("acq_top_xprop_tb: QUANT  %h", read_data);
        axi_read(12'h018, read_data);
        $display("acq_top_xprop_tb: LEVELS %h", read_data);
        axi_read(12'h080, read_data);
        $display("acq_top_xprop_tb: PASS0  %h", read_data);

        repeat (RUN_CYCLES) @(negedge clk);
        running = 1'b0;
        if (unknowns != 0) begin
            $error("XPROP FAIL: %0d unknown output samples in %0d", unknowns, samples);
        end else begin
            $display("XPROP CHECKED: %0d samples, %0d register accesses, no unknown output",
                     samples, accesses);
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
                $display("acq_top_xprop_tb: %.1f ns %s = %s", $realtime, name, bits(value, width));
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
            check("s_axi_awready", 64'(s_axi_awready), 1);
            check("s_axi_wready", 64'(s_axi_wready), 1);
            check("s_axi_bvalid", 64'(s_axi_bvalid), 1);
            check("s_axi_bresp", 64'(s_axi_bresp), 2);
            check("s_axi_arready", 64'(s_axi_arready), 1);
            check("s_axi_rvalid", 64'(s_axi_rvalid), 1);
            check("s_axi_rresp", 64'(s_axi_rresp), 2);
            check("trk_peak_valid", 64'(trk_peak_valid), 1);
            if (s_axi_rvalid === 1'b1) begin
                check("s_axi_rdata", 64'(s_axi_rdata), 32);
            end
            if (trk_peak_valid === 1'b1) begin
                check("trk_peak_data", trk_peak_data, 64);
            end
        end
    end

endmodule
