// ============================================================================
// sample_fifo.sv  sample clock to core clock FIFO
// ============================================================================

module sample_fifo (
    input  logic       smp_clk,
    input  logic       smp_rst_n,
    input  logic [7:0] smp_data,
    input  logic       smp_valid,

    input  logic       clk,
    input  logic       rst_n,
    input  logic       core_rst_n,
    input  logic       test_mode,

    output logic       sample_available,
    output logic [7:0] sample_data,
    input  logic       sample_pop,
    output logic       sample_loss
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Both sides are cleared by either reset, so the pointers and their
    // synchronizers always restart together.
    logic fifo_reset_n;
    logic write_reset_n;
    logic read_reset_n;
    logic write_running;
    logic read_running;
    logic read_side_up;
    logic write_side_up;

    assign fifo_reset_n = rst_n & smp_rst_n;

    reset_sync u_write_reset (
        .clk       (smp_clk),
        .rst_n_in  (fifo_reset_n),
        .test_mode (test_mode),
        .rst_n_out (write_reset_n)
    );

    reset_sync u_read_reset (
        .clk       (clk),
        .rst_n_in  (fifo_reset_n),
        .test_mode (test_mode),
        .rst_n_out (read_reset_n)
    );

    always_ff @(posedge smp_clk or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_running <= 1'b0;
        end else begin
            write_running <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_running <= 1'b0;
        end else begin
            read_running <= 1'b1;
        end
    end

    sync_bit u_read_side_up (
        .clk      (smp_clk),
        .rst_n    (write_reset_n),
        .data_in  (read_running),
        .data_out (read_side_up)
    );

    sync_bit u_write_side_up (
        .clk      (clk),
        .rst_n    (read_reset_n),
        .data_in  (write_running),
        .data_out (write_side_up)
    );

    // ------------------------------------------------------------------------
    // Write side on smp_clk
    // ------------------------------------------------------------------------

    logic [7:0]      input_data;
    logic            input_valid;
    logic [3:0]      write_binary;
    logic [3:0]      write_gray;
    logic [3:0]      read_gray;
    logic [3:0]      read_gray_synced;
    logic [7:0][7:0] storage;
    logic [3:0]      write_binary_next;
    logic            full;
    logic            write;

    always_ff @(posedge smp_clk or negedge write_reset_n) begin
        if (!write_reset_n) begin
            input_data  <= 8'd0;
            input_valid <= 1'b0;
        end else begin
            input_data  <= smp_data;
            input_valid <= smp_valid;
        end
    end

    assign full              = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
    assign write             = input_valid & read_side_up & ~full;
    assign write_binary_next = write_binary + 4'd1;

    always_ff @(posedge smp_clk or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_binary <= 4'd0;
            write_gray   <= 4'd0;
            storage      <= '0;
        end else if (write) begin
            write_binary                <= write_binary_next;
            write_gray                  <= write_binary_next ^ (write_binary_next >> 1);
            storage[write_binary[2:0]]  <= input_data;
        end
    end

    // ------------------------------------------------------------------------
    // Pointer synchronizers
    // ------------------------------------------------------------------------

    logic [3:0] write_gray_synced;

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
        sync_bit u_write_pointer (
            .clk      (clk),
            .rst_n    (read_reset_n),
            .data_in  (write_gray[bit_index]),
            .data_out (write_gray_synced[bit_index])
        );

        sync_bit u_read_pointer (
            .clk      (smp_clk),
            .rst_n    (write_reset_n),
            .data_in  (read_gray[bit_index]),
            .data_out (read_gray_synced[bit_index])
        );
    end

    // ------------------------------------------------------------------------
    // Read side on clk
    // ------------------------------------------------------------------------

    logic [3:0] read_binary;
    logic [3:0] read_binary_next;

    assign sample_available = write_side_up & (read_gray != write_gray_synced);
    assign sample_data      = storage[read_binary[2:0]];
    assign read_binary_next = read_binary + 4'd1;

    always_ff @(posedge clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_binary <= 4'd0;
            read_gray   <= 4'd0;
        end else if (sample_pop) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Sample loss
    // ------------------------------------------------------------------------

    // A loss is a valid sample that arrives at an edge at which the FIFO's
    // reset is asserted, or one written at the edge before the reset was
    // asserted, which may not have been read. A sample whose edge comes just
    // before the reset, and the samples that the release synchronizers drop,
    // are not counted, so a source that stays silent through a reset loses
    // nothing that marks its millisecond. These registers see the core reset
    // alone, so they keep watching while the FIFO is in reset.
    logic loss_reset_n;
    logic reset_released;
    logic reset_seen;
    logic arrival;
    logic written;
    logic dropping;

    reset_sync u_loss_reset (
        .clk       (smp_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (loss_reset_n)
    );

    always_ff @(posedge smp_clk or negedge fifo_reset_n) begin
        if (!fifo_reset_n) begin
            reset_released <= 1'b0;
        end else begin
            reset_released <= 1'b1;
        end
    end

    always_ff @(posedge smp_clk or negedge loss_reset_n) begin
        if (!loss_reset_n) begin
            reset_seen <= 1'b0;
            arrival    <= 1'b0;
            written    <= 1'b0;
            dropping   <= 1'b0;
        end else begin
            reset_seen <= ~fifo_reset_n;
            arrival    <= smp_valid;
            written    <= write;
            dropping   <= (arrival & reset_seen) | (written & ~reset_released);
        end
    end

    sync_bit u_dropping (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data_in  (dropping),
        .data_out (sample_loss)
    );

endmodule
