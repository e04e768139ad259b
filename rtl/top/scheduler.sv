// ============================================================================
// scheduler.sv  job queue and dealing of jobs to channels
// ============================================================================

module scheduler (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             push_valid,
    input  logic [31:0]      push_data,
    output logic [8:0]       queue_level,

    input  logic             deal_enable,
    input  logic             time_valid,
    output logic [15:0]      channel_busy,
    input  logic             release_valid,
    input  logic [3:0]       release_channel,

    output logic             commit_valid,
    output logic [3:0]       commit_channel,
    output logic [31:0]      commit_carrier,
    output logic [31:0]      commit_code,

    input  logic             epoch_applied,
    input  logic [15:0]      loaded,

    output logic [3:0]       job_valid,
    input  logic [3:0]       job_ready,
    output logic [3:0][31:0] job_data
);

    // Code rate with zero code Doppler
    localparam logic [31:0] CODE_RATE = 32'd268173056;

    // Two register stages follow the send pulse, so job_valid rises
    // 16 cycles after the cycle in which the channelizer loads the job
    localparam logic [3:0] JOB_DELAY = 4'd14;

    typedef enum logic [2:0] {
        DEAL_IDLE,
        DEAL_READ,
        DEAL_BASE,
        DEAL_ADD,
        DEAL_COMMIT
    } deal_state_t;

    deal_state_t state;

    // ------------------------------------------------------------------------
    // Job queue
    // ------------------------------------------------------------------------

    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic [1:0]  issued;
    logic        read_issue;
    logic        queue_select;
    logic [7:0]  queue_address;
    logic [31:0] queue_read_data;

    // A host push takes the port first, and the read waits one cycle
    assign read_issue    = (state == DEAL_READ) & (issued != 2'd3) & ~push_valid;
    assign queue_select  = push_valid | read_issue;
    assign queue_address = push_valid ? write_pointer : read_pointer;

    sram_256x32 u_job_queue (
        .clk        (clk),
        .select     (queue_select),
        .write      (push_valid),
        .address    (queue_address),
        .write_data (push_data),
        .read_data  (queue_read_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            queue_level   <= 9'd0;
        end else begin
            if (push_valid) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 8'd1;
            end
            if (push_valid && !read_issue) begin
                queue_level <= queue_level + 9'd1;
            end else if (read_issue && !push_valid) begin
                queue_level <= queue_level - 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Free channels
    // ------------------------------------------------------------------------

    logic       any_free;
    logic [3:0] lowest_free;

    assign any_free = (channel_busy != 16'hFFFF);

    always_comb begin
        lowest_free = 4'd15;
        for (int channel = 15; channel >= 0; channel--) begin
            if (!channel_busy[channel]) begin
                lowest_free = 4'(channel);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Dealing
    // ------------------------------------------------------------------------

    logic        read_returned;
    logic [1:0]  returned_index;
    logic [1:0]  received;
    logic [29:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] base_rate;
    logic [31:0] slot_base;
    logic [31:0] code_doppler;

    assign code_doppler = {{16{word2[31]}}, word2[31:16]};

    // round(k x 562,500 x 2^32 / 16,368,000) mod 2^32
    always_comb begin
        case (word0[29:26])
            4'h8:    slot_base = 32'hB99E679A;
            4'h9:    slot_base = 32'hC26A9AA7;
            4'hA:    slot_base = 32'hCB36CDB3;
            4'hB:    slot_base = 32'hD40300C0;
            4'hC:    slot_base = 32'hDCCF33CD;
            4'hD:    slot_base = 32'hE59B66DA;
            4'hE:    slot_base = 32'hEE6799E6;
            4'hF:    slot_base = 32'hF733CCF3;
            4'h0:    slot_base = 32'h00000000;
            4'h1:    slot_base = 32'h08CC330D;
            4'h2:    slot_base = 32'h1198661A;
            4'h3:    slot_base = 32'h1A649926;
            4'h4:    slot_base = 32'h2330CC33;
            4'h5:    slot_base = 32'h2BFCFF40;
            4'h6:    slot_base = 32'h34C9324D;
            default: slot_base = 32'h3D956559;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= DEAL_IDLE;
            issued         <= 2'd0;
            received       <= 2'd0;
            read_returned  <= 1'b0;
            returned_index <= 2'd0;
        end else begin
            read_returned  <= read_issue;
            returned_index <= issued;
            if (read_issue) begin
                issued <= issued + 2'd1;
            end
            if (read_returned) begin
                received <= received + 2'd1;
            end

            case (state)
                DEAL_IDLE: begin
                    issued   <= 2'd0;
                    received <= 2'd0;
                    if (deal_enable && time_valid && queue_level >= 9'd3 && any_free) begin
                        state <= DEAL_READ;
                    end
                end
                DEAL_READ: begin
                    if (read_returned && received == 2'd2) begin
                        state <= DEAL_BASE;
                    end
                end
                DEAL_BASE: begin
                    state <= DEAL_ADD;
                end
                DEAL_ADD: begin
                    state <= DEAL_COMMIT;
                end
                default: begin
                    state <= DEAL_IDLE;
                end
            endcase
        end
    end

    // Job word and rate clock gates
    logic word_clk;
    logic rate_enable;
    logic rate_clk;

    assign rate_enable = (state == DEAL_BASE) | (state == DEAL_ADD);

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_returned),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    clock_gate u_rate_gate (
        .clk         (clk),
        .enable      (rate_enable),
        .test_enable (scan_en),
        .gated_clk   (rate_clk)
    );

    // Queue words are registered as they leave the macro
    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word0 <= 30'd0;
            word1 <= 32'd0;
            word2 <= 32'd0;
        end else if (read_returned) begin
            case (returned_index)
                2'd0:    word0 <= queue_read_data[29:0];
                2'd1:    word1 <= queue_read_data;
                default: word2 <= queue_read_data;
            endcase
        end
    end

    // Carrier and code rates of the job
    always_ff @(posedge rate_clk or negedge rst_n) begin
        if (!rst_n) begin
            base_rate      <= 32'd0;
            commit_carrier <= 32'd0;
            commit_code    <= CODE_RATE;
        end else begin
            if (state == DEAL_BASE) begin
                base_rate   <= slot_base;
                commit_code <= CODE_RATE + code_doppler;
            end
            if (state == DEAL_ADD) begin
                commit_carrier <= base_rate + word1;
            end
        end
    end

    assign commit_valid   = (state == DEAL_COMMIT);
    assign commit_channel = lowest_free;

    // A channel is busy from its deal until its record enters the peak queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_busy <= 16'd0;
        end else begin
            for (int channel = 0; channel < 16; channel++) begin
                if (commit_valid && lowest_free == 4'(channel)) begin
                    channel_busy[channel] <= 1'b1;
                end else if (release_valid && release_channel == 4'(channel)) begin
                    channel_busy[channel] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Job words to the clusters after the epoch that loads them
    // ------------------------------------------------------------------------

    logic [15:0] due;
    logic        waiting;
    logic [3:0]  delay;
    logic        send;

    assign send = waiting & (delay == JOB_DELAY);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            due     <= 16'd0;
            waiting <= 1'b0;
            delay   <= 4'd0;
        end else begin
            if (epoch_applied) begin
                due     <= loaded;
                waiting <= 1'b1;
                delay   <= 4'd1;
            end else if (send) begin
                waiting <= 1'b0;
            end else if (waiting) begin
                delay   <= delay + 4'd1;
            end
        end
    end

    for (genvar cluster = 0; cluster < 4; cluster++) begin : g_sender
        logic cluster_commit;

        assign cluster_commit = commit_valid & (lowest_free[3:2] == 2'(cluster));

        job_sender u_job_sender (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .store_valid   (cluster_commit),
            .store_channel (lowest_free[1:0]),
            .store_word0   ({lowest_free[1:0], word0[29:0]}),
            .store_word2   (word2),
            .start         (send),
            .start_mask    (due[4*cluster +: 4]),
            .job_valid     (job_valid[cluster]),
            .job_ready     (job_ready[cluster]),
            .job_data      (job_data[cluster])
        );
    end

endmodule
