// ==========================================================================
// dsk_profile_update.sv
// Running profile update of the estimator
// ==========================================================================

module dsk_profile_update
    import dsk_top_pkg::*;
(
    input  logic                       clk,
    input  logic                       capture,
    input  logic                       reload,
    input  logic [LANES-1:0][15:0]     shift_select,
    input  logic [LANES*TAP_WIDTH-1:0] snapshot_word,
    input  logic [LANES*TAP_WIDTH-1:0] profile_word,
    output logic [LANES*TAP_WIDTH-1:0] updated
);

    // P + floor((S - P + 2^(k-1)) / 2^k) after the RAM words are registered:
    // d = S - P first, then P + floor(d / 2^k) with bit k-1 of d as the
    // carry in, which is the same rounding. A reload pass runs the same
    // stages with P = 0 and k = 0. shift_select holds k one-hot, already
    // 0 in a reload pass, with one copy for each tributary.

    localparam int WIDE   = TAP_WIDTH + 2;
    localparam int SHIFTS = 16;

    logic [LANES-1:0][TAP_WIDTH-1:0] snapshot_held;
    logic [LANES-1:0][TAP_WIDTH-1:0] profile_held;
    logic [LANES-1:0][TAP_WIDTH-1:0] profile_used;
    logic [LANES-1:0][WIDE-1:0]      difference;
    logic [LANES-1:0][TAP_WIDTH-1:0] profile_kept;
    logic [LANES-1:0][TAP_WIDTH-1:0] shifted;
    logic [LANES-1:0]                round_up;

    always_ff @(posedge clk) begin
        if (capture) begin
            snapshot_held <= snapshot_word;
            profile_held  <= profile_word;
        end
    end

    always_comb begin
        for (int t = 0; t < LANES; t++) begin
            profile_used[t] = reload ? '0 : profile_held[t];
        end
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < LANES; t++) begin
            difference[t]   <= WIDE'(snapshot_held[t]) - WIDE'(profile_used[t]);
            profile_kept[t] <= profile_used[t];
        end
    end

    // ----------------------------------------------------------------------
    // d >>> k and bit k-1 of d, selected by the one-hot k
    // ----------------------------------------------------------------------

    // The select leaves at most one candidate nonzero
    function automatic logic [TAP_WIDTH-1:0] merge(input logic [SHIFTS-1:0][TAP_WIDTH-1:0] candidate);
        logic [TAP_WIDTH-1:0] result;
        result = '0;
        for (int k = 0; k < SHIFTS; k++) begin
            result = result | candidate[k];
        end
        return result;
    endfunction

    for (genvar t = 0; t < LANES; t++) begin : g_shift
        logic [SHIFTS-1:0][TAP_WIDTH-1:0] candidate;
        logic [SHIFTS-1:0]                carry;

        for (genvar k = 0; k < SHIFTS; k++) begin : g_candidate
            assign candidate[k] = TAP_WIDTH'(signed'(difference[t]) >>> k) & {TAP_WIDTH{shift_select[t][k]}};
        end

        assign carry[0] = 1'b0;

        for (genvar k = 1; k < SHIFTS; k++) begin : g_carry
            assign carry[k] = difference[t][k-1] & shift_select[t][k];
        end

        assign shifted[t]  = merge(candidate);
        assign round_up[t] = |carry;
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < LANES; t++) begin
            updated[TAP_WIDTH*t +: TAP_WIDTH] <= profile_kept[t] + shifted[t] + TAP_WIDTH'(round_up[t]);
        end
    end

endmodule
