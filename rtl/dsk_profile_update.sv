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
    input  logic [3:0]                 profile_shift,
    input  logic [LANES*TAP_WIDTH-1:0] snapshot_word,
    input  logic [LANES*TAP_WIDTH-1:0] profile_word,
    output logic [LANES*TAP_WIDTH-1:0] updated
);

    // P + floor((S - P + 2^(k-1)) / 2^k) after the RAM words are registered:
    // d = S - P first, then P + floor(d / 2^k) with bit k-1 of d as the
    // carry in, which is the same rounding. A reload pass runs the same
    // stages with P = 0 and k = 0.

    localparam int WIDE = TAP_WIDTH + 2;

    logic [LANES-1:0][TAP_WIDTH-1:0] snapshot_held;
    logic [LANES-1:0][TAP_WIDTH-1:0] profile_held;
    logic [3:0]                      shift;
    logic [LANES-1:0][TAP_WIDTH-1:0] profile_used;
    logic [LANES-1:0][WIDE-1:0]      difference;
    logic [LANES-1:0][TAP_WIDTH-1:0] profile_kept;
    logic [LANES-1:0]                round_up;

    always_ff @(posedge clk) begin
        if (capture) begin
            snapshot_held <= snapshot_word;
            profile_held  <= profile_word;
        end
    end

    assign shift = reload ? 4'd0 : profile_shift;

    always_comb begin
        for (int t = 0; t < LANES; t++) begin
            profile_used[t] = reload ? '0 : profile_held[t];
        end
    end

    for (genvar t = 0; t < LANES; t++) begin : g_round
        assign round_up[t] = shift != '0 && difference[t][5'(shift) - 5'd1];
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < LANES; t++) begin
            difference[t]   <= WIDE'(snapshot_held[t]) - WIDE'(profile_used[t]);
            profile_kept[t] <= profile_used[t];
        end
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < LANES; t++) begin
            updated[TAP_WIDTH*t +: TAP_WIDTH] <= profile_kept[t] + TAP_WIDTH'(signed'(difference[t]) >>> shift)
                                               + TAP_WIDTH'(round_up[t]);
        end
    end

endmodule
