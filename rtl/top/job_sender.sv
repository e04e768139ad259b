// ============================================================================
// job_sender.sv  job words of one cluster's channels
// ============================================================================

module job_sender (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        store_valid,
    input  logic [1:0]  store_channel,
    input  logic [31:0] store_word0,
    input  logic [31:0] store_word2,

    input  logic        start,
    input  logic [3:0]  start_mask,

    output logic        job_valid,
    input  logic        job_ready,
    output logic [31:0] job_data
);

    // ------------------------------------------------------------------------
    // Words of dealt jobs
    // ------------------------------------------------------------------------

    logic [3:0][31:0] word0;
    logic [3:0][31:0] word2;

    logic store_clk;

    clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store_valid),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            word0 <= '0;
            word2 <= '0;
        end else if (store_valid) begin
            word0[store_channel] <= store_word0;
            word2[store_channel] <= store_word2;
        end
    end

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // job_ready is registered before use, so a transfer is known one cycle
    // late. job_valid is masked in that cycle to avoid offering the taken
    // word a second time.
    logic       ready_seen;
    logic       valid_seen;
    logic       taken;
    logic       offer;
    logic       second_word;
    logic [1:0] current;
    logic [3:0] send_mask;
    logic [3:0] finished;
    logic [1:0] lowest;

    assign taken     = ready_seen & valid_seen;
    assign job_valid = offer & ~taken;
    assign finished  = (taken & second_word) ? (4'b0001 << current) : 4'b0000;

    always_comb begin
        lowest = 2'd3;
        for (int channel = 3; channel >= 0; channel--) begin
            if (send_mask[channel]) begin
                lowest = 2'(channel);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
            valid_seen <= 1'b0;
        end else begin
            ready_seen <= job_ready;
            valid_seen <= job_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_mask   <= 4'd0;
            offer       <= 1'b0;
            second_word <= 1'b0;
            current     <= 2'd0;
            job_data    <= 32'd0;
        end else begin
            send_mask <= (send_mask & ~finished) | (start ? start_mask : 4'd0);
            if (!offer) begin
                if (send_mask != 4'd0) begin
                    offer       <= 1'b1;
                    second_word <= 1'b0;
                    current     <= lowest;
                    job_data    <= word0[lowest];
                end
            end else if (taken) begin
                if (second_word) begin
                    offer       <= 1'b0;
                end else begin
                    second_word <= 1'b1;
                    job_data    <= word2[current];
                end
            end
        end
    end

endmodule
