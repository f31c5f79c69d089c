// ==========================================================================
// dsk_scan_check.sv
// Shift patterns and checks for every scan chain
// ==========================================================================

`timescale 1ns/1ps

module dsk_scan_check #(
    parameter int CHAINS = 4
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    // Chain table from the netlist: length in bits 31:1, inversion parity in
    // bit 0, and 0 where the bit carries no chain.
    logic [31:0] chain_table [CHAINS];
    logic [8*512-1:0] table_path;

    int length    [CHAINS];
    int parity    [CHAINS];
    int checked   [CHAINS];
    int mismatch  [CHAINS];
    int unknown   [CHAINS];
    int longest;
    int stream_length;
    int failed;
    int found;

    // 0011 repeated, then a walking one in zeros. Each chain has its own
    // phase and position of the one, so that two chains of one length
    // cannot stand in for each other. The zeros keep the rest of the
    // chain still, which keeps the gate-level simulation fast.
    localparam int PATTERN = 32;

    function automatic logic stream(input int chain, input int cycle);
        if (cycle < PATTERN) begin
            return ((cycle + chain) % 4) >= 2;
        end
        return cycle == PATTERN + 8 + 3 * chain;
    endfunction

    initial begin
        if (!$value$plusargs("chains=%s", table_path)) begin
            $display("SCAN FAIL no chain table (+chains=FILE)");
            $finish;
        end
        $readmemh(table_path, chain_table);

        longest = 0;
        found   = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain]   = chain_table[chain][31:1];
            parity[chain]   = chain_table[chain][0];
            checked[chain]  = 0;
            mismatch[chain] = 0;
            unknown[chain]  = 0;
            if (length[chain] > 0) begin
                found++;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        if (found == 0) begin
            $display("SCAN FAIL no chain in the table");
            $finish;
        end
        stream_length = PATTERN + 16 + 3 * CHAINS;

        // ---- Shift ---------------------------------------------------------

        // scan_in changes on the falling edge. After rising edge k the output
        // of a chain of n flops shows stream bit k - n + 1, inverted when the
        // parity is odd.
        for (int cycle = 0; cycle < stream_length + longest; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = stream(chain, cycle);
            end
            @(posedge clk);
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int   index;
                logic expected;
                index = cycle - length[chain] + 1;
                if (length[chain] == 0 || index < 0) begin
                    continue;
                end
                expected = stream(chain, index) ^ parity[chain];
                checked[chain]++;
                if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                    unknown[chain]++;
                    if (unknown[chain] == 1) begin
                        $display("SCAN chain %0d unknown output at shift %0d", chain, cycle);
                    end
                end else if (scan_out[chain] !== expected) begin
                    mismatch[chain]++;
                    if (mismatch[chain] <= 3) begin
                        $display("SCAN chain %0d shift %0d: output %b, expected %b (bit %0d)",
                                 chain, cycle, scan_out[chain], expected, index);
                    end
                end
            end
        end

        // ---- Results -------------------------------------------------------

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0) begin
                continue;
            end
            if (mismatch[chain] != 0 || unknown[chain] != 0) begin
                failed++;
            end
            $display("SCAN RESULT chain %0d length %0d parity %0d checked %0d mismatches %0d unknown %0d",
                     chain, length[chain], parity[chain], checked[chain], mismatch[chain],
                     unknown[chain]);
        end
        $display("SCAN %s after %0d shifts", failed ? "FAIL" : "PASS", stream_length + longest);
        $finish;
    end

endmodule
