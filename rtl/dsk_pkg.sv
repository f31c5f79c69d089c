// ==========================================================================
// dsk_pkg.sv
// Lane partition constants of the skew aligner
// ==========================================================================

package dsk_pkg;

    // ----------------------------------------------------------------------
    // Sizing
    // ----------------------------------------------------------------------

    localparam int FARROW_TAPS    = 4;
    localparam int FARROW_ROWS    = 4;

    // ----------------------------------------------------------------------
    // Samples and words
    // ----------------------------------------------------------------------

    localparam int SAMPLE_WIDTH   = 8;
    localparam int WORD_SAMPLES   = 16;
    localparam int WORD_WIDTH     = WORD_SAMPLES * SAMPLE_WIDTH;
    localparam int HALF_WIDTH     = WORD_WIDTH / 2;
    localparam int MU_GROUPS      = WORD_SAMPLES / 4;

    // ----------------------------------------------------------------------
    // Elastic buffer
    // ----------------------------------------------------------------------

    localparam int ADDRESS_WIDTH  = 6;
    localparam int POINTER_WIDTH  = ADDRESS_WIDTH + 1;
    localparam int BUFFER_DEPTH   = 1 << ADDRESS_WIDTH;
    localparam int START_DEPTH    = 8;
    localparam int ELASTIC_MARGIN = 4;
    localparam int RESTART_WAIT   = 4;
    localparam int RESTART_OFFSET = 5;
    localparam int OCCUPANCY_BITS = 8;

    // ----------------------------------------------------------------------
    // Delay
    // ----------------------------------------------------------------------

    localparam int DELAY_WIDTH    = 16;
    localparam int FRACTION_BITS  = 6;
    localparam int COARSE_WIDTH   = 6;
    localparam int FINE_WIDTH     = 6;
    localparam int COARSE_MAX     = 47;
    localparam int FINE_MIN       = dsk_farrow_coef_pkg::farrow_fine_min(FARROW_TAPS);
    localparam int FINE_MAX       = dsk_farrow_coef_pkg::farrow_fine_max(FARROW_TAPS);
    localparam int DELAY_MIN      = FINE_MIN << FRACTION_BITS;
    localparam int DELAY_MAX      = (COARSE_MAX * WORD_SAMPLES + FINE_MAX) << FRACTION_BITS;

    // ----------------------------------------------------------------------
    // Delay buffer window
    // ----------------------------------------------------------------------

    // The window starts at sample WINDOW_BASE - f of the four-word delay
    // buffer, counted from the oldest sample.
    localparam int BUFFER_WORDS   = 4;
    localparam int TAP_OFFSET     = dsk_farrow_coef_pkg::farrow_tap_offset(FARROW_TAPS);
    localparam int WINDOW_SAMPLES = WORD_SAMPLES + FARROW_TAPS - 1;
    localparam int START_WIDTH    = 6;
    localparam int WINDOW_BASE    = (BUFFER_WORDS - 1) * WORD_SAMPLES - (FARROW_TAPS - 1 - TAP_OFFSET);

    // ----------------------------------------------------------------------
    // Farrow arithmetic
    // ----------------------------------------------------------------------

    localparam int SUB_WIDTH      = 16;
    localparam int HORNER_WIDTH   = 18;
    localparam int ROUND_OFFSET   = 1 << (FRACTION_BITS - 1);

    // Canonical signed digit of a coefficient at one bit position
    function automatic int csd_digit(input int value, input int position);
        int rest;
        int digit;
        rest  = value;
        digit = 0;
        for (int bit_index = 0; bit_index <= position; bit_index++) begin
            digit = 0;
            if (rest % 2 != 0) begin
                digit = 2 - (((rest % 4) + 4) % 4);
                rest  = rest - digit;
            end
            rest = rest / 2;
        end
        return digit;
    endfunction

endpackage
