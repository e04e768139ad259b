// ============================================================================
// axi_slave.sv  AXI4-Lite slave on the divided clock
// ============================================================================

module axi_slave (
    input  logic        axi_clk,
    input  logic        axi_rst_n,
    input  logic        core_reset_n,
    input  logic        core_running,
    input  logic        scan_en,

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

    output logic        request,
    output logic        request_write,
    output logic [9:0]  request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge,
    input  logic        response_error,
    input  logic [31:0] response_data
);

    localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
    localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

    typedef enum logic [2:0] {
        SLAVE_IDLE,
        SLAVE_ACCEPT_WRITE,
        SLAVE_ACCEPT_READ,
        SLAVE_BUSY,
        SLAVE_RESPOND
    } slave_state_t;

    slave_state_t state;

    // ------------------------------------------------------------------------
    // Core state seen on axi_clk
    // ------------------------------------------------------------------------

    // core_reset_n is the core reset two clk cycles before the core enters
    // it, timed on axi_clk as a synchronous path. Ready is low from the first
    // axi_clk edge that sees it low, so the last handshake falls no later
    // than the core's entry edge, and a transfer in progress ends with SLVERR.
    // After the release the slave waits for core_running, which rises only
    // once the core has left reset.
    logic core_alive;
    logic core_up;
    logic acknowledge_seen;
    logic can_accept;
    logic unused_byte_address;

    assign unused_byte_address = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};
    assign core_up             = core_alive & core_reset_n;
    assign can_accept          = core_up & ~acknowledge_seen;

    sync_bit u_core_alive (
        .clk      (axi_clk),
        .rst_n    (axi_rst_n),
        .data_in  (core_running),
        .data_out (core_alive)
    );

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            acknowledge_seen <= 1'b0;
        end else begin
            acknowledge_seen <= acknowledge;
        end
    end

    // ------------------------------------------------------------------------
    // Ready signals
    // ------------------------------------------------------------------------

    logic take_write;
    logic take_read;

    assign take_write = (state == SLAVE_IDLE) & can_accept & s_axi_awvalid & s_axi_wvalid;
    assign take_read  = (state == SLAVE_IDLE) & can_accept & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            s_axi_awready <= take_write;
            s_axi_wready  <= take_write;
            s_axi_arready <= take_read;
        end
    end

    logic response_bad;

    assign response_bad = ~core_up;

    // ------------------------------------------------------------------------
    // Request and read data
    // ------------------------------------------------------------------------

    // The data registers load only while a transfer is in progress
    logic data_enable;
    logic data_clk;

    assign data_enable = (state == SLAVE_ACCEPT_WRITE) | (state == SLAVE_ACCEPT_READ) | (state == SLAVE_BUSY);

    clock_gate u_data_gate (
        .clk         (axi_clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // The request's fields carry no reset, so a host reset leaves them as
    // they were while the register file may still be taking them
    always_ff @(posedge data_clk) begin
        case (state)
            SLAVE_ACCEPT_WRITE: begin
                request_write   <= 1'b1;
                request_address <= s_axi_awaddr[11:2];
                request_data    <= s_axi_wdata;
            end
            SLAVE_ACCEPT_READ: begin
                request_write   <= 1'b0;
                request_address <= s_axi_araddr[11:2];
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge data_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            s_axi_rdata <= 32'd0;
        end else if (state == SLAVE_BUSY && (!core_up || acknowledge_seen) && !request_write) begin
            s_axi_rdata <= response_bad ? 32'd0 : response_data;
        end
    end

    // ------------------------------------------------------------------------
    // Transfers
    // ------------------------------------------------------------------------

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            state           <= SLAVE_IDLE;
            s_axi_bvalid    <= 1'b0;
            s_axi_bresp     <= RESPONSE_OKAY;
            s_axi_rvalid    <= 1'b0;
            s_axi_rresp     <= RESPONSE_OKAY;
            request         <= 1'b0;
        end else begin
            case (state)
                SLAVE_IDLE: begin
                    if (take_write) begin
                        state <= SLAVE_ACCEPT_WRITE;
                    end else if (take_read) begin
                        state <= SLAVE_ACCEPT_READ;
                    end
                end

                // A master in reset may drop valid before the handshake edge,
                // and then no transfer takes place
                SLAVE_ACCEPT_WRITE: begin
                    if (!(s_axi_awvalid && s_axi_wvalid)) begin
                        state        <= SLAVE_IDLE;
                    end else if (s_axi_wstrb != 4'hF) begin
                        state        <= SLAVE_RESPOND;
                        s_axi_bvalid <= 1'b1;
                        s_axi_bresp  <= RESPONSE_SLVERR;
                    end else begin
                        state        <= SLAVE_BUSY;
                        request      <= 1'b1;
                    end
                end

                SLAVE_ACCEPT_READ: begin
                    if (!s_axi_arvalid) begin
                        state   <= SLAVE_IDLE;
                    end else begin
                        state   <= SLAVE_BUSY;
                        request <= 1'b1;
                    end
                end

                SLAVE_BUSY: begin
                    if (!core_up || acknowledge_seen) begin
                        state   <= SLAVE_RESPOND;
                        request <= 1'b0;
                        if (request_write) begin
                            s_axi_bvalid <= 1'b1;
                            s_axi_bresp  <= (response_bad || response_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
                        end else begin
                            s_axi_rvalid <= 1'b1;
                            s_axi_rresp  <= (response_bad || response_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
                        end
                    end
                end

                default: begin
                    if (s_axi_bvalid && s_axi_bready) begin
                        state        <= SLAVE_IDLE;
                        s_axi_bvalid <= 1'b0;
                    end
                    if (s_axi_rvalid && s_axi_rready) begin
                        state        <= SLAVE_IDLE;
                        s_axi_rvalid <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
