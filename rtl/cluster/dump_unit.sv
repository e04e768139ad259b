// ============================================================================
// dump_unit.sv  shadow drain and grid read-modify-write
// ============================================================================

module dump_unit #(
    parameter int TAPS = 16
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  check_enable,

    input  logic                  running,
    input  logic [9:0]            slot_cycle,
    input  logic [3:0]            pass_first,
    input  logic                  dump_active,
    input  logic [1:0]            dump_channel,
    input  logic [1:0]            dump_pass,
    input  logic                  coherent_first,
    input  logic                  energy_add,
    input  logic                  energy_first,
    input  logic [4:0]            shift,
    input  logic [4*TAPS*26-1:0]  accumulators,

    input  logic                  scan_read,
    input  logic [8:0]            scan_address,
    output logic [63:0]           energy_data
);

    localparam int TAP_BITS    = 26;
    localparam int SHADOW_BITS = 22;
    localparam int BIN_BITS    = TAPS * TAP_BITS;
    localparam int WORDS    = TAPS / 2;
    localparam int STAGES   = 6;

    // ========================================================================
    // Shadow set
    // ========================================================================

    // Bin b copies its accumulators at slot cycle 32 b, the cycle that
    // clears them. Only A div 4 enters the grid, rounded towards minus
    // infinity, so a tap keeps bits [12:2] of I and Q. The shadow then shifts
    // one tap per cycle, so only its bottom tap reaches the grid.
    logic [TAPS*SHADOW_BITS-1:0] shadow;
    logic [TAPS*SHADOW_BITS-1:0] copy_source;
    logic                        dumping;

    assign dumping = running & dump_active;

    always_comb begin
        copy_source = '0;
        for (int bin = 0; bin < 4; bin++) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                if (pass_first[bin]) begin
                    copy_source[SHADOW_BITS * tap +: 11] =
                        copy_source[SHADOW_BITS * tap +: 11]
                        | accumulators[bin * BIN_BITS + TAP_BITS * tap + 2 +: 11];
                    copy_source[SHADOW_BITS * tap + 11 +: 11] =
                        copy_source[SHADOW_BITS * tap + 11 +: 11]
                        | accumulators[bin * BIN_BITS + TAP_BITS * tap + 15 +: 11];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (dumping && pass_first != 4'd0) begin
            shadow <= copy_source;
        end else begin
            shadow <= {{SHADOW_BITS{1'b0}}, shadow[TAPS*SHADOW_BITS-1:SHADOW_BITS]};
        end
    end

    // ========================================================================
    // Word sequence
    // ========================================================================

    // Word w of bin b (taps 2w and 2w + 1) reaches the shadow bottom at slot
    // cycle 32 b + 1 + 2 w, when its coherent word is read. The last pass of
    // a window writes no phase index of 64 or above.
    function automatic logic [9:0] word_at(input logic [9:0] cycle, input logic [1:0] pass,
                                           input logic [1:0] channel);
        logic [6:0] offset;
        logic [1:0] bin;
        logic [3:0] word;
        logic       valid;
        logic [6:0] pair;
        offset  = 7'(cycle[6:0] - 7'd1);
        bin     = offset[6:5];
        word    = offset[4:1];
        valid   = (cycle >= 10'd1) & (cycle <= 10'd128) & ~offset[0]
                & (int'(word) < WORDS) & (TAPS * int'(pass) + 2 * int'(word) < 64);
        pair    = 7'(32 * int'(bin) + WORDS * int'(pass) + int'(word));
        word_at = {valid, channel, pair};
    endfunction

    // The grid ports see one word every two cycles. A word is written an odd
    // number of cycles after its read, so reads and writes never meet: the
    // coherent word is read at 0 and written at 3, the energy word is read
    // at 5 and written at 8.
    logic [9:0] read_word;
    logic [9:0] coherent_word;
    logic [9:0] energy_word;
    logic [9:0] final_word;
    logic       read_slot;

    assign read_word     = word_at(slot_cycle, dump_pass, dump_channel);
    assign coherent_word = word_at(slot_cycle - 10'd3, dump_pass, dump_channel);
    assign energy_word   = word_at(slot_cycle - 10'd5, dump_pass, dump_channel);
    assign final_word    = word_at(slot_cycle - 10'd8, dump_pass, dump_channel);
    assign read_slot     = dumping & read_word[9];

    // Stage s holds what left the shadow bottom s cycles ago. The odd H of
    // a word follows its even H by one cycle.
    logic            bottom_odd;
    logic [STAGES:1] stage_valid;
    logic [STAGES:1] stage_odd;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bottom_odd  <= 1'b0;
            stage_valid <= '0;
            stage_odd   <= '0;
        end else begin
            bottom_odd  <= read_slot;
            stage_valid <= {stage_valid[STAGES-1:1], read_slot | bottom_odd};
            stage_odd   <= {stage_odd[STAGES-1:1], bottom_odd};
        end
    end

    // ========================================================================
    // Coherent grid
    // ========================================================================

    // Lanes of a word: I even, Q even, I odd, Q odd
    logic        coherent_read_now;
    logic        coherent_write_now;
    logic [63:0] coherent_dout;
    logic [63:0] coherent_read;
    logic [43:0] dump_term;
    logic [63:0] coherent_sum;

    assign coherent_read_now  = read_slot & ~coherent_first;
    assign coherent_write_now = dumping & coherent_word[9];

    sram_512x64 u_coherent_grid (
        .clk        (clk),
        .select     (coherent_read_now | coherent_write_now),
        .write      (coherent_write_now),
        .address    (coherent_write_now ? coherent_word[8:0] : read_word[8:0]),
        .write_data (coherent_sum),
        .read_data  (coherent_dout)
    );

    // The read data has most of the period behind it: register at the pins
    always_ff @(posedge clk) begin
        coherent_read <= coherent_dout;
    end

    // Dump term of the even tap, then of the odd tap. Fixed halves only: Yosys
    // writes a variable part-select back as a select at a negative offset,
    // which Verilator evaluates wrongly.
    always_ff @(posedge clk) begin
        if (bottom_odd) begin
            dump_term[43:22] <= shadow[SHADOW_BITS-1:0];
        end else if (read_slot) begin
            dump_term[21:0] <= shadow[SHADOW_BITS-1:0];
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[2] && !stage_odd[2]) begin
            for (int lane = 0; lane < 4; lane++) begin
                logic [16:0] total;
                total = {coherent_read[16 * lane + 15], coherent_read[16 * lane +: 16]}
                      & {17{~coherent_first}};
                total = total + {{6{dump_term[11 * lane + 10]}}, dump_term[11 * lane +: 11]};
                if (total[16] != total[15]) begin
                    coherent_sum[16 * lane +: 16] <= total[16] ? 16'h8000 : 16'h7fff;
                end else begin
                    coherent_sum[16 * lane +: 16] <= total[15:0];
                end
            end
        end
    end

    // ========================================================================
    // Energy
    // ========================================================================

    // Squares, sums and shifts take one hypothesis per cycle, even H first.
    // The even term waits a cycle, so both saturating adds and the write
    // see the whole word.
    logic [61:0] square;
    logic [31:0] energy_sum;
    logic [31:0] energy_term;
    logic [31:0] energy_term_even;
    logic [63:0] energy_new;
    logic        energy_read_now;
    logic        energy_write_now;
    logic [63:0] energy_dout;

    always_ff @(posedge clk) begin
        if (stage_valid[3] && energy_add) begin
            for (int lane = 0; lane < 2; lane++) begin
                logic signed [15:0] value;
                logic        [30:0] product;
                value   = coherent_sum[32 * int'(stage_odd[3]) + 16 * lane +: 16];
                product = value * value;
                square[31 * lane +: 31] <= product;
            end
        end
        if (stage_valid[4] && energy_add) begin
            energy_sum <= {1'b0, square[30:0]} + {1'b0, square[61:31]};
        end
        if (stage_valid[5] && energy_add) begin
            energy_term <= energy_sum >> shift;
        end
        if (stage_valid[5] && stage_odd[5] && energy_add) begin
            energy_term_even <= energy_term;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[6] && stage_odd[6] && energy_add) begin
            for (int half = 0; half < 2; half++) begin
                logic [31:0] term;
                logic [32:0] total;
                term  = (half == 0) ? energy_term_even : energy_term;
                total = {1'b0, term} + ({1'b0, energy_data[32 * half +: 32]} & {33{~energy_first}});
                energy_new[32 * half +: 32] <= total[32] ? 32'hffff_ffff : total[31:0];
            end
        end
    end

    assign energy_read_now  = dumping & energy_word[9] & energy_add & ~energy_first;
    assign energy_write_now = dumping & final_word[9] & energy_add;

    sram_512x64 u_energy_grid (
        .clk        (clk),
        .select     (energy_read_now | energy_write_now | scan_read),
        .write      (energy_write_now),
        .address    (energy_write_now ? final_word[8:0]
                   : energy_read_now  ? energy_word[8:0]
                   : scan_address),
        .write_data (energy_new),
        .read_data  (energy_dout)
    );

    always_ff @(posedge clk) begin
        energy_data <= energy_dout;
    end

    // Each grid port has one user per cycle. The peak scan runs only where
    // no dump uses the energy grid.
    assert property (@(posedge clk) disable iff (!check_enable)
                     !(coherent_read_now && coherent_write_now));
    assert property (@(posedge clk) disable iff (!check_enable)
                     !(scan_read && energy_read_now) && !(scan_read && energy_write_now)
                     && !(energy_read_now && energy_write_now));

endmodule
