// ============================================================================
// result_unit.sv  peak arbitration, slot bias and peak queue
// ============================================================================

module result_unit (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [3:0]       record_valid,
    input  logic [3:0][63:0] record,
    output logic [3:0]       record_take,
    input  logic [13:0][7:0] bias,

    output logic             release_valid,
    output logic [3:0]       release_channel,
    output logic [8:0]       queue_level,

    output logic             handoff_push,
    output logic [63:0]      handoff_data,
    input  logic             handoff_room
);

    localparam logic [12:0] PHASE_MODULUS = 13'd4088;

    typedef enum logic [2:0] {
        WRITE_IDLE,
        WRITE_BIAS,
        WRITE_PHASE,
        WRITE_LOW,
        WRITE_HIGH
    } write_state_t;

    typedef enum logic [2:0] {
        READ_IDLE,
        READ_LOW,
        READ_HIGH,
        READ_WAIT,
        READ_PUSH
    } read_state_t;

    write_state_t write_state;
    read_state_t  read_state;

    // ------------------------------------------------------------------------
    // Round-robin choice among the clusters
    // ------------------------------------------------------------------------

    logic [1:0] last_taken;
    logic       choose;
    logic [1:0] chosen;
    logic       room_for_record;

    // A record enters only when both of its words are free
    assign room_for_record = (queue_level <= 9'd254);
    assign choose          = (write_state == WRITE_IDLE) & (record_valid != 4'd0) & room_for_record;

    always_comb begin
        chosen = last_taken;
        for (int step = 3; step >= 1; step--) begin
            if (record_valid[2'(last_taken + 2'(step))]) begin
                chosen = 2'(last_taken + 2'(step));
            end
        end
    end

    assign record_take = choose ? (4'b0001 << chosen) : 4'b0000;

    // ------------------------------------------------------------------------
    // Channel, bias and code phase
    // ------------------------------------------------------------------------

    logic [63:0] selected;
    logic [7:0]  slot_bias;
    logic [3:0]  slot;
    logic        slot_in_range;
    logic [3:0]  bias_index;
    logic [13:0] phase_sum;
    logic [11:0] phase_wrapped_up;
    logic [11:0] phase_wrapped_down;
    logic [11:0] phase_corrected;

    assign slot          = selected[59:56];
    assign slot_in_range = (slot != 4'h8) & (slot != 4'h7);
    assign bias_index    = slot + 4'd7;

    // Records without a result keep their zero phase
    assign phase_sum          = {2'b0, selected[55:44]} + {{6{slot_bias[7]}}, slot_bias};
    assign phase_wrapped_up   = phase_sum[11:0] + PHASE_MODULUS[11:0];
    assign phase_wrapped_down = phase_sum[11:0] - PHASE_MODULUS[11:0];

    always_comb begin
        if (phase_sum[13]) begin
            phase_corrected = phase_wrapped_up;
        end else if (phase_sum >= {1'b0, PHASE_MODULUS}) begin
            phase_corrected = phase_wrapped_down;
        end else begin
            phase_corrected = phase_sum[11:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_state <= WRITE_IDLE;
            last_taken  <= 2'd3;
        end else begin
            case (write_state)
                WRITE_IDLE: begin
                    if (choose) begin
                        write_state <= WRITE_BIAS;
                        last_taken  <= chosen;
                    end
                end
                WRITE_BIAS: begin
                    write_state <= WRITE_PHASE;
                end
                WRITE_PHASE: begin
                    write_state <= WRITE_LOW;
                end
                WRITE_LOW: begin
                    write_state <= WRITE_HIGH;
                end
                default: begin
                    write_state <= WRITE_IDLE;
                end
            endcase
        end
    end

    // Record clock gate, open from the choice to the corrected phase
    logic record_enable;
    logic record_clk;

    assign record_enable = choose | (write_state == WRITE_BIAS) | (write_state == WRITE_PHASE);

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_enable),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            selected  <= 64'd0;
            slot_bias <= 8'd0;
        end else begin
            case (write_state)
                WRITE_IDLE: begin
                    if (choose) begin
                        selected        <= record[chosen];
                        selected[63:62] <= chosen;
                    end
                end
                WRITE_BIAS: begin
                    if (slot_in_range && !selected[29]) begin
                        slot_bias <= bias[bias_index];
                    end else begin
                        slot_bias <= 8'd0;
                    end
                end
                WRITE_PHASE: begin
                    selected[55:44] <= phase_corrected;
                end
                default: begin
                end
            endcase
        end
    end

    // The channel is freed as the record's second word is written
    assign release_valid   = (write_state == WRITE_HIGH);
    assign release_channel = selected[63:60];

    // ------------------------------------------------------------------------
    // Peak queue
    // ------------------------------------------------------------------------

    logic        queue_write;
    logic        queue_read;
    logic        queue_select;
    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic [7:0]  queue_address;
    logic [31:0] queue_write_data;
    logic [31:0] queue_read_data;

    // Writes take the single port first, and a read waits for a free cycle
    assign queue_write      = (write_state == WRITE_LOW) | (write_state == WRITE_HIGH);
    assign queue_read       = ((read_state == READ_LOW) | (read_state == READ_HIGH)) & ~queue_write;
    assign queue_select     = queue_write | queue_read;
    assign queue_address    = queue_write ? write_pointer : read_pointer;
    assign queue_write_data = (write_state == WRITE_LOW) ? selected[31:0] : selected[63:32];

    sram_256x32 u_peak_queue (
        .clk        (clk),
        .select     (queue_select),
        .write      (queue_write),
        .address    (queue_address),
        .write_data (queue_write_data),
        .read_data  (queue_read_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            queue_level   <= 9'd0;
        end else begin
            if (queue_write) begin
                write_pointer <= write_pointer + 8'd1;
                queue_level   <= queue_level + 9'd1;
            end
            if (queue_read) begin
                read_pointer  <= read_pointer + 8'd1;
                queue_level   <= queue_level - 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue reader
    // ------------------------------------------------------------------------

    logic        read_returned;
    logic        returned_high;
    logic [31:0] read_low;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_state    <= READ_IDLE;
            read_returned <= 1'b0;
            returned_high <= 1'b0;
        end else begin
            read_returned <= queue_read;
            returned_high <= (read_state == READ_HIGH);
            case (read_state)
                READ_IDLE: begin
                    if (queue_level >= 9'd2 && handoff_room) begin
                        read_state <= READ_LOW;
                    end
                end
                READ_LOW: begin
                    if (queue_read) begin
                        read_state <= READ_HIGH;
                    end
                end
                READ_HIGH: begin
                    if (queue_read) begin
                        read_state <= READ_WAIT;
                    end
                end
                READ_WAIT: begin
                    read_state <= READ_PUSH;
                end
                default: begin
                    read_state <= READ_IDLE;
                end
            endcase
        end
    end

    // Read word clock gate, open as each queue word returns
    logic read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_returned),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_low     <= 32'd0;
            handoff_data <= 64'd0;
        end else begin
            if (read_returned && !returned_high) begin
                read_low <= queue_read_data;
            end
            if (read_returned && returned_high) begin
                handoff_data <= {queue_read_data, read_low};
            end
        end
    end

    assign handoff_push = (read_state == READ_PUSH);

endmodule
