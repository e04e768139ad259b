// ============================================================================
// register_file.sv  host registers on the core clock
// ============================================================================

module register_file (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             request,
    input  logic             request_write,
    input  logic [9:0]       request_address,
    input  logic [31:0]      request_data,
    output logic             acknowledge,
    output logic             response_error,
    output logic [31:0]      read_data,
    output logic             running,

    output logic             deal_enable,
    output logic             counter_clear,
    output logic [10:0]      threshold,
    output logic [13:0][7:0] bias,
    output logic             time_write,
    output logic [10:0]      time_write_value,
    output logic             job_push,
    output logic [31:0]      job_push_data,

    input  logic             time_valid,
    input  logic             time_pending,
    input  logic             epoch_forward,
    input  logic [10:0]      millisecond,
    input  logic [8:0]       job_level,
    input  logic [8:0]       peak_level,
    input  logic [15:0]      channel_busy,
    input  logic             epoch_early,
    input  logic             epoch_late,
    input  logic [3:0]       ms_invalid,
    input  logic [3:0][31:0] pass_count,
    input  logic [3:0][31:0] channel_ms_count,
    input  logic [3:0][31:0] tail_count
);

    // Word addresses
    localparam logic [9:0] ADDRESS_ID     = 10'h000;
    localparam logic [9:0] ADDRESS_CTRL   = 10'h001;
    localparam logic [9:0] ADDRESS_STATUS = 10'h002;
    localparam logic [9:0] ADDRESS_ERROR  = 10'h003;
    localparam logic [9:0] ADDRESS_TIME   = 10'h004;
    localparam logic [9:0] ADDRESS_JOB    = 10'h005;
    localparam logic [9:0] ADDRESS_LEVELS = 10'h006;
    localparam logic [9:0] ADDRESS_QUANT  = 10'h007;

    localparam logic [31:0] IDENTITY = 32'h4143_5131;

    // ------------------------------------------------------------------------
    // Access detection
    // ------------------------------------------------------------------------

    // request_seen leaves reset set, so a request still raised from before a
    // core reset is never taken as a new one.
    logic request_seen;
    logic start;
    logic write_access;
    logic read_access;

    assign start        = request & ~request_seen;
    assign write_access = start & request_write;
    assign read_access  = start & ~request_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running      <= 1'b0;
            request_seen <= 1'b1;
            acknowledge  <= 1'b0;
        end else begin
            running      <= 1'b1;
            request_seen <= request;
            if (start) begin
                acknowledge <= 1'b1;
            end else if (!request) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    logic       bias_address;
    logic [3:0] bias_index;
    logic       job_full;
    logic       job_write;
    logic       job_overflow;

    assign bias_address = (request_address[9:4] == 6'h01) & (request_address[3:0] <= 4'd13);
    assign bias_index   = request_address[3:0];
    assign job_full     = (job_level == 9'd256);
    assign job_write    = write_access & (request_address == ADDRESS_JOB);
    assign job_overflow = job_write & job_full;

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counter_clear <= 1'b0;
            time_write    <= 1'b0;
            job_push      <= 1'b0;
        end else begin
            counter_clear <= write_access & (request_address == ADDRESS_CTRL) & request_data[8];
            time_write    <= write_access & (request_address == ADDRESS_TIME);
            job_push      <= job_write & ~job_full;
        end
    end

    // Settings load only on a host write, so their clock runs only then
    logic settings_clk;

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (write_access),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            deal_enable      <= 1'b0;
            threshold        <= 11'd64;
            bias             <= '0;
            time_write_value <= 11'd0;
            job_push_data    <= 32'd0;
        end else begin
            if (write_access && request_address == ADDRESS_CTRL) begin
                deal_enable <= request_data[0];
            end
            if (write_access && request_address == ADDRESS_QUANT) begin
                threshold <= request_data[10:0];
            end
            if (write_access && bias_address) begin
                bias[bias_index] <= request_data[7:0];
            end
            if (write_access && request_address == ADDRESS_TIME) begin
                time_write_value <= request_data[10:0];
            end
            if (job_write) begin
                job_push_data <= request_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Error flags
    // ------------------------------------------------------------------------

    // A new event in the cycle of a clearing write keeps its flag set.
    // TIME_OVERWRITE (bit 4) is set when a TIME write replaces a pending time
    // that no epoch has taken: time_write is the accepted write one cycle on,
    // as the epoch monitor sees it, and an epoch forwarded in that cycle takes
    // the pending time first, so nothing is lost.
    logic [4:0] errors;
    logic [4:0] error_set;
    logic [4:0] error_clear;
    logic       error_any;

    assign error_set   = {time_write & time_pending & ~epoch_forward,
                          job_overflow, epoch_early, epoch_late, ms_invalid != 4'd0};
    assign error_clear = (write_access && request_address == ADDRESS_ERROR) ? request_data[4:0] : 5'd0;
    assign error_any   = |errors;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            errors <= 5'd0;
        end else begin
            errors <= (errors & ~error_clear) | error_set;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [31:0] read_value;
    logic [31:0] status;
    logic [1:0]  counter_cluster;

    assign status = {channel_busy,
                     10'd0,
                     peak_level == 9'd256,
                     peak_level == 9'd0,
                     job_full,
                     job_level == 9'd0,
                     time_pending,
                     time_valid};

    assign counter_cluster = request_address[3:2];

    always_comb begin
        read_value = 32'd0;
        if (bias_address) begin
            read_value = {24'd0, bias[bias_index]};
        end else if (request_address[9:4] == 6'h02) begin
            case (request_address[1:0])
                2'd0:    read_value = pass_count[counter_cluster];
                2'd1:    read_value = channel_ms_count[counter_cluster];
                2'd2:    read_value = tail_count[counter_cluster];
                default: read_value = 32'd0;
            endcase
        end else begin
            case (request_address)
                ADDRESS_ID:     read_value = IDENTITY;
                ADDRESS_CTRL:   read_value = {31'd0, deal_enable};
                ADDRESS_STATUS: read_value = status;
                ADDRESS_ERROR:  read_value = {28'd0, errors[3:0]};
                ADDRESS_TIME:   read_value = {21'd0, millisecond};
                ADDRESS_LEVELS: read_value = {7'd0, peak_level, 7'd0, job_level};
                ADDRESS_QUANT:  read_value = {21'd0, threshold};
                default:        read_value = 32'd0;
            endcase
        end
    end

    // The response has no reset, so a core reset never changes it while
    // axi_clk logic may be sampling it. It is read only after acknowledge.
    logic response_clk;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    // ERROR[4] and STATUS[6] are held in registers of their own beside the
    // response word and joined to it on the way out, which keeps them off the
    // response word's read multiplexer
    logic [31:0] response_data;
    logic        response_overwrite;
    logic        response_error_any;

    always_ff @(posedge response_clk) begin
        if (start) begin
            response_error     <= job_overflow;
            response_data      <= read_access ? read_value : 32'd0;
            response_overwrite <= read_access & (request_address == ADDRESS_ERROR) & errors[4];
            response_error_any <= read_access & (request_address == ADDRESS_STATUS) & error_any;
        end
    end

    assign read_data = response_data | {25'd0, response_error_any, 1'b0, response_overwrite, 4'd0};

endmodule
