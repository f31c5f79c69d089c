// ==========================================================================
// dsk_lane_subfilter.sv
// Farrow sub-filters with signed power-of-two coefficients
// ==========================================================================

module dsk_lane_subfilter
    import dsk_pkg::*;
(
    input  logic                                                    clk,
    input  logic [WINDOW_SAMPLES-1:0][SAMPLE_WIDTH-1:0]             window,
    input  logic [FRACTION_BITS-1:0]                                window_mu,
    output logic [FARROW_ROWS-1:0][WORD_SAMPLES-1:0][SUB_WIDTH-1:0] sub,
    output logic [MU_GROUPS-1:0][FRACTION_BITS-1:0]                 sub_mu
);

    // Coefficients are at most 2**8 in magnitude, so ten digits cover them
    localparam int DIGITS = 10;
    localparam int TERMS  = FARROW_TAPS * DIGITS;

    logic [WINDOW_SAMPLES-1:0][SUB_WIDTH-1:0] extended;

    for (genvar s = 0; s < WINDOW_SAMPLES; s++) begin : g_extend
        assign extended[s] = SUB_WIDTH'($signed(window[s]));
    end

    // ----------------------------------------------------------------------
    // Sub-filter sums, exact modulo 2**SUB_WIDTH
    // ----------------------------------------------------------------------

    for (genvar j = 0; j < WORD_SAMPLES; j++) begin : g_sample
        for (genvar m = 0; m < FARROW_ROWS; m++) begin : g_row
            logic [TERMS-1:0][SUB_WIDTH-1:0] term;
            logic [SUB_WIDTH-1:0]            sum;

            // Tap k reads x[a + TAP_OFFSET - k], which is window sample
            // j + FARROW_TAPS - 1 - k.
            for (genvar k = 0; k < FARROW_TAPS; k++) begin : g_tap
                localparam int COEF   = dsk_farrow_coef_pkg::farrow_coef(FARROW_TAPS, m, k);
                localparam int SOURCE = j + FARROW_TAPS - 1 - k;

                for (genvar p = 0; p < DIGITS; p++) begin : g_digit
                    localparam int DIGIT = csd_digit(COEF, p);

                    if (DIGIT > 0) begin : g_add
                        assign term[k * DIGITS + p] = extended[SOURCE] << p;
                    end else if (DIGIT < 0) begin : g_subtract
                        assign term[k * DIGITS + p] = -(extended[SOURCE] << p);
                    end else begin : g_none
                        assign term[k * DIGITS + p] = '0;
                    end
                end
            end

            always_comb begin
                sum = '0;
                for (int t = 0; t < TERMS; t++) begin
                    sum = sum + term[t];
                end
            end

            always_ff @(posedge clk) begin
                sub[m][j] <= sum;
            end
        end
    end

    // ----------------------------------------------------------------------
    // mu, one copy for every four samples
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int g = 0; g < MU_GROUPS; g++) begin
            sub_mu[g] <= window_mu;
        end
    end

endmodule
