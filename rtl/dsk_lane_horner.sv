// ==========================================================================
// dsk_lane_horner.sv
// One Horner step, partial products then sum
// ==========================================================================

module dsk_lane_horner
    import dsk_pkg::*;
#(
    parameter int IN_WIDTH     = HORNER_WIDTH,
    parameter int ALIGN_STAGES = 0
) (
    input  logic                                      clk,
    input  logic [WORD_SAMPLES-1:0][IN_WIDTH-1:0]     higher,
    input  logic [WORD_SAMPLES-1:0][SUB_WIDTH-1:0]    sub,
    input  logic [MU_GROUPS-1:0][FRACTION_BITS-1:0]   sub_mu,
    output logic [WORD_SAMPLES-1:0][HORNER_WIDTH-1:0] partial
);

    // h * mu + 64 v is 64 times a result that fits HORNER_WIDTH plus a
    // fraction, so the rows are exact modulo 2**ROW_WIDTH.
    localparam int ROW_WIDTH     = HORNER_WIDTH + FRACTION_BITS;
    localparam int GROUP_SAMPLES = WORD_SAMPLES / MU_GROUPS;

    typedef logic [ROW_WIDTH-1:0] row_t;

    logic [WORD_SAMPLES-1:0][SUB_WIDTH-1:0]  sub_aligned;
    logic [MU_GROUPS-1:0][FRACTION_BITS-1:0] mu;

    // Full adders across a row, carries moved up one bit
    function automatic row_t csa_sum(input row_t a, input row_t b, input row_t c);
        return a ^ b ^ c;
    endfunction

    function automatic row_t csa_carry(input row_t a, input row_t b, input row_t c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // ----------------------------------------------------------------------
    // Sub-filter output and mu delayed to this step
    // ----------------------------------------------------------------------

    if (ALIGN_STAGES == 0) begin : g_direct
        assign sub_aligned = sub;
        assign mu          = sub_mu;
    end else begin : g_align
        logic [ALIGN_STAGES-1:0][WORD_SAMPLES-1:0][SUB_WIDTH-1:0]  sub_line;
        logic [ALIGN_STAGES-1:0][MU_GROUPS-1:0][FRACTION_BITS-1:0] mu_line;

        always_ff @(posedge clk) begin
            sub_line[0] <= sub;
            mu_line[0]  <= sub_mu;
            for (int s = 1; s < ALIGN_STAGES; s++) begin
                sub_line[s] <= sub_line[s-1];
                mu_line[s]  <= mu_line[s-1];
            end
        end

        assign sub_aligned = sub_line[ALIGN_STAGES-1];
        assign mu          = mu_line[ALIGN_STAGES-1];
    end

    // ----------------------------------------------------------------------
    // Samples
    // ----------------------------------------------------------------------

    for (genvar j = 0; j < WORD_SAMPLES; j++) begin : g_sample
        logic [FRACTION_BITS-1:0]              sample_mu;
        row_t                                  multiplicand;
        logic [FRACTION_BITS:0][ROW_WIDTH-1:0] rows;
        row_t                                  sum_1a;
        row_t                                  carry_1a;
        row_t                                  sum_1b;
        row_t                                  carry_1b;
        row_t                                  sum_2;
        row_t                                  carry_2;
        row_t                                  sum_3;
        row_t                                  carry_3;
        row_t                                  sum_4;
        row_t                                  carry_4;
        logic [FRACTION_BITS:0]                low;
        logic [HORNER_WIDTH-1:0]               sum_high;
        logic [HORNER_WIDTH-1:0]               carry_high;
        logic                                  carry_low;
        logic [HORNER_WIDTH-1:0]               total;

        // Partial products of mu and the sub-filter row
        assign sample_mu    = mu[j / GROUP_SAMPLES];
        assign multiplicand = ROW_WIDTH'($signed(higher[j]));

        for (genvar i = 0; i < FRACTION_BITS; i++) begin : g_row
            assign rows[i] = (multiplicand << i) & {ROW_WIDTH{sample_mu[i]}};
        end

        assign rows[FRACTION_BITS] = ROW_WIDTH'($signed(sub_aligned[j])) << FRACTION_BITS;

        // Seven rows to two
        assign sum_1a   = csa_sum(rows[0], rows[1], rows[2]);
        assign carry_1a = csa_carry(rows[0], rows[1], rows[2]);
        assign sum_1b   = csa_sum(rows[3], rows[4], rows[5]);
        assign carry_1b = csa_carry(rows[3], rows[4], rows[5]);
        assign sum_2    = csa_sum(sum_1a, carry_1a, sum_1b);
        assign carry_2  = csa_carry(sum_1a, carry_1a, sum_1b);
        assign sum_3    = csa_sum(sum_2, carry_2, carry_1b);
        assign carry_3  = csa_carry(sum_2, carry_2, carry_1b);
        assign sum_4    = csa_sum(sum_3, carry_3, rows[6]);
        assign carry_4  = csa_carry(sum_3, carry_3, rows[6]);

        // The six fraction bits leave only their carry, which is the floor
        assign low = {1'b0, sum_4[FRACTION_BITS-1:0]} + {1'b0, carry_4[FRACTION_BITS-1:0]};

        always_ff @(posedge clk) begin
            sum_high   <= sum_4[ROW_WIDTH-1:FRACTION_BITS];
            carry_high <= carry_4[ROW_WIDTH-1:FRACTION_BITS];
            carry_low  <= low[FRACTION_BITS];
        end

        assign total = sum_high + carry_high + HORNER_WIDTH'(carry_low);

        always_ff @(posedge clk) begin
            partial[j] <= total;
        end
    end

endmodule
