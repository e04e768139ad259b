// ============================================================================
// sample_writer.sv  stream packing and millisecond bookkeeping per channel
// ============================================================================

module sample_writer (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        chan_valid,
    input  logic [1:0]  chan_index,
    input  logic [1:0]  chan_i,
    input  logic [1:0]  chan_q,
    input  logic        chan_first,
    input  logic        epoch,
    input  logic        settle,

    output logic        write_enable,
    output logic [1:0]  write_bank,
    output logic [7:0]  write_address,
    output logic [31:0] write_data,

    output logic [3:0]  closed_ok,
    output logic [3:0]  closed_short,
    output logic [3:0]  closed_long,
    output logic [3:0]  closed_half
);

    localparam logic [10:0] COUNT_LIMIT = 11'd2047;
    localparam logic [10:0] BUFFER_SIZE = 11'd1024;
    localparam logic [10:0] COUNT_LOW   = 11'd1021;
    localparam logic [10:0] COUNT_HIGH  = 11'd1023;

    // ========================================================================
    // Channel state
    // ========================================================================

    // open: a millisecond is being written. seen: it has passed an epoch,
    // so it is the closed half's millisecond and must end by the settle point.
    logic [3:0]        open;
    logic [3:0]        seen;
    logic [3:0]        half;
    logic [3:0][10:0]  count;
    logic [3:0][27:0]  packed_samples;
    logic              write_half;

    logic [3:0]  sample;
    logic [10:0] sample_count;
    logic [27:0] sample_packed;
    logic        sample_open;
    logic        sample_seen;
    logic        sample_half;
    logic        in_buffer;
    logic        abandoned;
    logic        full_word;
    logic        flush_word;

    assign sample        = {chan_i[1], chan_i[0], chan_q[1], chan_q[0]};
    assign sample_count  = count[chan_index];
    assign sample_packed = packed_samples[chan_index];
    assign sample_open   = open[chan_index];
    assign sample_seen   = seen[chan_index];
    assign sample_half   = half[chan_index];
    assign in_buffer     = sample_count < BUFFER_SIZE;
    assign abandoned     = settle & sample_seen;

    assign full_word  = chan_valid & ~chan_first & sample_open & ~abandoned & in_buffer
                      & (sample_count[2:0] == 3'd7);
    assign flush_word = chan_valid & chan_first & sample_open & in_buffer
                      & (sample_count[2:0] != 3'd0);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_half     <= 1'b0;
            open           <= 4'd0;
            seen           <= 4'd0;
            half           <= 4'd0;
            count          <= '0;
            packed_samples <= '0;
            closed_ok      <= 4'd0;
            closed_short   <= 4'd0;
            closed_long    <= 4'd0;
            closed_half    <= 4'd0;
        end else begin
            if (epoch) begin
                write_half <= ~write_half;
            end
            for (int channel = 0; channel < 4; channel++) begin
                if (chan_valid && chan_index == 2'(channel) && chan_first) begin
                    // Close the running millisecond and open the next one
                    closed_ok[channel]    <= open[channel] & (seen[channel] | epoch)
                                           & (count[channel] >= COUNT_LOW)
                                           & (count[channel] <= COUNT_HIGH);
                    closed_short[channel] <= count[channel] == COUNT_LOW;
                    closed_long[channel]  <= count[channel] == COUNT_HIGH;
                    closed_half[channel]  <= half[channel];
                    open[channel]         <= 1'b1;
                    seen[channel]         <= 1'b0;
                    half[channel]         <= epoch ? ~write_half : write_half;
                    count[channel]        <= 11'd1;
                    packed_samples[channel][3:0] <= sample;
                end else begin
                    if (epoch) begin
                        closed_ok[channel] <= 1'b0;
                        seen[channel]      <= open[channel];
                    end
                    if (settle && seen[channel]) begin
                        open[channel] <= 1'b0;
                    end
                    if (chan_valid && chan_index == 2'(channel) && open[channel]
                            && !(settle && seen[channel])) begin
                        if (count[channel] != COUNT_LIMIT) begin
                            count[channel] <= count[channel] + 11'd1;
                        end
                        // Constant part-selects only. Yosys writes a variable one back as a
                        // select at a negative offset, which Verilator evaluates wrongly.
                        if (count[channel] < BUFFER_SIZE) begin
                            for (int position = 0; position < 7; position++) begin
                                if (count[channel][2:0] == 3'(position)) begin
                                    packed_samples[channel][4 * position +: 4] <= sample;
                                end
                            end
                        end
                    end
                end
            end
        end
    end

    // ========================================================================
    // Write request
    // ========================================================================

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_enable  <= 1'b0;
            write_bank    <= 2'd0;
            write_address <= 8'd0;
            write_data    <= 32'd0;
        end else begin
            write_enable <= full_word | flush_word;
            if (full_word || flush_word) begin
                write_bank    <= {sample_half, chan_index[1]};
                write_address <= {chan_index[0], sample_count[9:3]};
                write_data    <= full_word ? {sample, sample_packed} : {4'd0, sample_packed};
            end
        end
    end

endmodule
