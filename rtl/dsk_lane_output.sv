// ==========================================================================
// dsk_lane_output.sv
// Rounding, saturation and lane output register
// ==========================================================================

module dsk_lane_output
    import dsk_pkg::*;
(
    input  logic                                      clk,
    input  logic [WORD_SAMPLES-1:0][HORNER_WIDTH-1:0] partial,
    output logic [WORD_WIDTH-1:0]                     out_data
);

    localparam int ROUNDED_WIDTH = HORNER_WIDTH - FRACTION_BITS + 1;
    localparam int SAMPLE_MAX    = (1 << (SAMPLE_WIDTH - 1)) - 1;
    localparam int SAMPLE_MIN    = -(1 << (SAMPLE_WIDTH - 1));

    for (genvar j = 0; j < WORD_SAMPLES; j++) begin : g_sample
        logic signed [HORNER_WIDTH:0]    biased;
        logic signed [ROUNDED_WIDTH-1:0] rounded;
        logic [SAMPLE_WIDTH-1:0]         limited;

        assign biased  = $signed(partial[j]) + (HORNER_WIDTH + 1)'(ROUND_OFFSET);
        assign rounded = ROUNDED_WIDTH'(biased >>> FRACTION_BITS);

        always_comb begin
            if (rounded > ROUNDED_WIDTH'(SAMPLE_MAX)) begin
                limited = SAMPLE_WIDTH'(SAMPLE_MAX);
            end else if (rounded < ROUNDED_WIDTH'(SAMPLE_MIN)) begin
                limited = SAMPLE_WIDTH'(SAMPLE_MIN);
            end else begin
                limited = SAMPLE_WIDTH'(rounded);
            end
        end

        always_ff @(posedge clk) begin
            out_data[j * SAMPLE_WIDTH +: SAMPLE_WIDTH] <= limited;
        end
    end

endmodule
