// ============================================================================
// scan_shifter.sv  tester for scan shift through every chain
// ============================================================================

`timescale 1ns / 10ps

module scan_shifter #(
    parameter int CHAINS = 8,
    parameter int MAX_LENGTH = 4096
) (
    output logic              tester_clock,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam real PERIOD_NS = 40.0;
    localparam real DRIVE_NS = 5.0;
    localparam real STROBE_NS = 15.0;
    localparam real RISE_NS = 20.0;
    localparam int CHECKED_BITS = 64;
    localparam logic [7:0] PREFIX = 8'b0011_0101;

    logic [31:0] table_words [2 * CHAINS];
    int          length [CHAINS];
    logic        inverted [CHAINS];
    logic        pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];
    int          mismatches [CHAINS];
    int          cycles;
    int          longest;
    int          failed;
    string       lengths_file;

    initial begin
        tester_clock = 1'b0;
        scan_in = '0;

        // Chain lengths as traced from the netlist
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $fatal(1, "scan_shifter: no +lengths=FILE");
        end
        for (int word = 0; word < 2 * CHAINS; word++) begin
            table_words[word] = 32'hffff_ffff;
        end
        $readmemh(lengths_file, table_words);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (table_words[2 * chain] == 32'hffff_ffff || table_words[2 * chain] == 0
                    || table_words[2 * chain] > MAX_LENGTH) begin
                $fatal(1, "scan_shifter: no usable length for chain %0d in %s", chain, lengths_file);
            end
            length[chain] = int'(table_words[2 * chain]);
            inverted[chain] = table_words[2 * chain + 1][0];
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        cycles = longest + CHECKED_BITS;

        // Fixed head, then random bits of each chain's own
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < cycles; bit_index++) begin
                if (bit_index < 8) begin
                    pattern[chain][bit_index] = PREFIX[7 - bit_index];
                end else begin
                    pattern[chain][bit_index] = 1'($urandom);
                end
            end
            mismatches[chain] = 0;
        end

        // One tester cycle a bit: drive, strobe, then the rising edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(DRIVE_NS);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end

            #(STROBE_NS - DRIVE_NS);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
                        if (mismatches[chain] < 4) begin
                            $display("scan_shifter: chain %0d cycle %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain],
                                     pattern[chain][cycle - length[chain]] ^ inverted[chain]);
                        end
                        mismatches[chain]++;
                    end
                end
            end

            #(RISE_NS - STROBE_NS);
            tester_clock = 1'b1;
            #(PERIOD_NS / 2.0);
            tester_clock = 1'b0;
        end

        // Results
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_shifter: chain %2d  length %5d  checked %5d  mismatches %5d",
                     chain, length[chain], cycles - length[chain], mismatches[chain]);
            if (mismatches[chain] != 0) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
        end
        $finish;
    end

endmodule
