// ==========================================================================
// dsk_estimator.sv
// Skew estimator passes and their sequence
// ==========================================================================

module dsk_estimator
    import dsk_top_pkg::*;
(
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 scan_en,
    input  logic                                 enable,
    input  logic [3:0]                           profile_shift,
    input  logic [3:0]                           snapshot_wait,
    input  logic [5:0]                           span,
    input  logic [7:0]                           kp,
    input  logic [7:0]                           ki,
    input  logic [TRACKED-1:0]                   override_enable,
    input  logic                                 acquire,
    input  logic                                 restart,
    input  logic                                 step,
    input  logic                                 snapshot_write,
    input  logic [TAP_INDEX_WIDTH-1:0]           snapshot_address,
    input  logic [LANES*TAP_WIDTH-1:0]           snapshot_data,
    input  logic                                 snapshot_begin,
    input  logic                                 snapshot_done,
    output logic                                 release_link,
    output logic [1:0]                           state,
    output logic [TRACKED-1:0]                   acquisition_step,
    output logic [TRACKED-1:0]                   tracking_update,
    output logic [TRACKED-1:0][LAG_WIDTH-1:0]    lag,
    output logic [TRACKED-1:0][ERROR_WIDTH-1:0]  error,
    output logic [TRACKED-1:0][ERROR_WIDTH-1:0]  proportional_next,
    output logic [TRACKED-1:0][ERROR_WIDTH-1:0]  integral_delta
);

    typedef enum logic [3:0] {
        IDLE,
        UPDATE,
        ISSUE,
        DRAIN,
        COMPARE,
        SELECT,
        ENERGY,
        DIVIDE,
        GAIN_LOAD,
        GAIN_STORE,
        APPLY
    } phase_t;

    typedef enum logic [2:0] {
        SWEEP_LAG,
        SWEEP_ENERGY,
        SWEEP_BACK,
        SWEEP_FORWARD,
        SWEEP_GAIN
    } sweep_t;

    // One profile word per tap and two cycles per tap: the update reads at
    // even counts and writes five cycles later, at odd counts.
    localparam int UPDATE_RELEASE = 254;
    localparam int UPDATE_WRITE   = 5;
    localparam int UPDATE_LAST    = 259;

    // A MAC's sum is complete six cycles after its last start, which comes
    // one cycle after the last read of a sweep.
    localparam int DRAIN_CYCLES   = 5;

    // ----------------------------------------------------------------------
    // Declarations
    // ----------------------------------------------------------------------

    logic                                acquisition_mode;
    logic                                reload_pending;
    logic                                fresh;
    logic                                held;
    logic                                acquire_in_pass;
    logic                                enable_last;
    logic [3:0]                          wait_left;
    logic                                begin_wait;
    logic                                decide;
    logic                                discard;
    logic                                start_pass;

    logic                                pass_enable;
    logic                                pass_clk;
    logic                                pass_idle;
    phase_t                              phase;
    sweep_t                              sweep;
    logic                                pass_acquisition;
    logic                                pass_reload;
    logic [LANES-1:0][15:0]              shift_select;
    logic signed [LAG_WIDTH-1:0]         span_end;
    logic [8:0]                          count;
    logic signed [LAG_WIDTH-1:0]         lag_now;
    logic [TAP_INDEX_WIDTH-1:0]          tap;
    logic                                half;
    logic                                first_lag;
    logic [1:0]                          tributary;
    logic                                dividing;
    logic                                gain_integral;
    logic                                xi_present;

    logic [TAP_INDEX_WIDTH-1:0]          tap_end;
    logic                                sweep_end;
    logic signed [LAG_WIDTH-1:0]         lag_next;
    logic [TAP_INDEX_WIDTH-1:0]          lag_start;

    logic                                snapshot_read;
    logic                                profile_read;
    logic                                profile_write;
    logic [TAP_INDEX_WIDTH-1:0]          read_address;
    logic [TAP_INDEX_WIDTH-1:0]          write_address;
    logic [LANES*TAP_WIDTH-1:0]          snapshot_word;
    logic [LANES*TAP_WIDTH-1:0]          profile_word;
    logic [LANES*TAP_WIDTH-1:0]          updated;
    logic                                capture;

    logic                                tag_valid;
    logic                                tag_half;
    logic                                tag_subtract;
    logic [TAP_WIDTH-1:0]                hold_a;
    logic                                gain_load;
    logic                                mac_start;
    logic [TAP_WIDTH-1:0]                mac_a;
    logic [TRACKED-1:0][TAP_WIDTH-1:0]   mac_b;
    logic [TRACKED-1:0]                  mac_subtract;
    logic                                clear;
    logic [19:0]                         clear_value;
    logic [TRACKED-1:0][SUM_WIDTH-1:0]   sum;

    logic [TRACKED-1:0][SUM_WIDTH-1:0]   best;
    logic [TRACKED-1:0][LAG_WIDTH-1:0]   best_lag;
    logic [TRACKED-1:0]                  above_high;
    logic [TRACKED-1:0]                  equal_high;
    logic [TRACKED-1:0]                  above_low;
    logic [TRACKED-1:0]                  take;
    logic [SUM_WIDTH-1:0]                energy;

    logic                                divide_start;
    logic                                divide_done;
    logic [ERROR_WIDTH-1:0]              quotient;

    function automatic logic [TAP_WIDTH-1:0] magnitude(input logic [ERROR_WIDTH-1:0] value);
        logic signed [TAP_WIDTH-1:0] wide;
        wide = TAP_WIDTH'(signed'(value));
        return wide < 0 ? -wide : wide;
    endfunction

    // ----------------------------------------------------------------------
    // Sequence: waits, reloads and mode
    // ----------------------------------------------------------------------

    // A step clears fresh, so a snapshot that began before the step is
    // discarded without counting toward the wait. Enabling the estimator
    // starts a wait with the setting that comes with the enable.
    always_ff @(posedge clk) begin
        if (rst) begin
            enable_last <= 1'b0;
        end else begin
            enable_last <= enable;
        end
    end

    assign begin_wait = step || restart || |acquisition_step || !enable_last;
    assign decide     = held && phase == IDLE;
    assign start_pass = decide && fresh && wait_left == '0 && !begin_wait;
    assign discard    = decide && !start_pass;

    always_ff @(posedge clk) begin
        if (rst || !enable) begin
            acquisition_mode <= 1'b1;
            wait_left        <= snapshot_wait;
            reload_pending   <= 1'b1;
            fresh            <= 1'b0;
            held             <= 1'b0;
            acquire_in_pass  <= 1'b0;
        end else begin
            if (begin_wait) begin
                wait_left      <= snapshot_wait;
                reload_pending <= 1'b1;
                fresh          <= 1'b0;
            end else begin
                if (snapshot_begin) begin
                    fresh <= 1'b1;
                end
                if (discard && fresh) begin
                    wait_left <= wait_left - 1'b1;
                end
                if (start_pass) begin
                    reload_pending <= 1'b0;
                end
            end

            if (snapshot_done) begin
                held <= 1'b1;
            end else if (discard || start_pass) begin
                held <= 1'b0;
            end

            if (acquire || restart) begin
                acquisition_mode <= 1'b1;
            end else if (phase == APPLY && pass_acquisition && !acquire_in_pass) begin
                acquisition_mode <= 1'b0;
            end

            if (acquire || restart) begin
                acquire_in_pass <= 1'b1;
            end else if (start_pass) begin
                acquire_in_pass <= 1'b0;
            end
        end
    end

    always_comb begin
        if (!enable) begin
            state = 2'd0;
        end else if (wait_left != '0) begin
            state = 2'd2;
        end else if (acquisition_mode) begin
            state = 2'd1;
        end else begin
            state = 2'd3;
        end
    end

    assign release_link = discard || (phase == UPDATE && count == 9'(UPDATE_RELEASE));

    // ----------------------------------------------------------------------
    // Pass clock, open only while a pass runs
    // ----------------------------------------------------------------------

    assign pass_idle   = phase == IDLE;
    assign pass_enable = !pass_idle || start_pass || rst;

    dsk_clock_gate u_pass_gate (
        .clk       (clk),
        .enable    (pass_enable),
        .scan_en   (scan_en),
        .gated_clk (pass_clk)
    );

    // ----------------------------------------------------------------------
    // Sweep addressing
    // ----------------------------------------------------------------------

    // Lag L covers taps max(0, -L) to min(127, 127 - L)
    assign tap_end   = lag_now < 0 ? TAP_INDEX_WIDTH'(TAP_LAST) : TAP_INDEX_WIDTH'(TAP_LAST) - TAP_INDEX_WIDTH'(lag_now);
    assign sweep_end = half && tap == tap_end;
    assign lag_next  = lag_now + 1'b1;
    assign lag_start = lag_next < 0 ? TAP_INDEX_WIDTH'(-lag_next) : '0;

    // ----------------------------------------------------------------------
    // Pass phases
    // ----------------------------------------------------------------------

    always_ff @(posedge pass_clk) begin
        if (rst || !enable) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    if (start_pass) begin
                        phase <= UPDATE;
                    end
                end
                UPDATE: begin
                    if (count == 9'(UPDATE_LAST)) begin
                        phase <= ISSUE;
                    end
                end
                ISSUE: begin
                    if (sweep_end && sweep != SWEEP_BACK) begin
                        phase <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (count == '0) begin
                        case (sweep)
                            SWEEP_LAG:     phase <= COMPARE;
                            SWEEP_ENERGY:  phase <= ENERGY;
                            SWEEP_GAIN:    phase <= GAIN_STORE;
                            default:       phase <= DIVIDE;
                        endcase
                    end
                end
                COMPARE: begin
                    phase <= SELECT;
                end
                SELECT: begin
                    if (lag_now == span_end) begin
                        phase <= APPLY;
                    end else begin
                        phase <= ISSUE;
                    end
                end
                ENERGY: begin
                    phase <= ISSUE;
                end
                DIVIDE: begin
                    if ((divide_done || !xi_present) && tributary == 2'(TRACKED - 1)) begin
                        phase <= GAIN_LOAD;
                    end
                end
                GAIN_LOAD: begin
                    phase <= DRAIN;
                end
                GAIN_STORE: begin
                    if (gain_integral) begin
                        phase <= APPLY;
                    end else begin
                        phase <= GAIN_LOAD;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge pass_clk) begin
        case (phase)
            IDLE: begin
                pass_acquisition <= acquisition_mode;
                pass_reload      <= reload_pending;
                span_end         <= span < 6'(SPAN_MIN) ? LAG_WIDTH'(SPAN_MIN) : LAG_WIDTH'(span);
                count            <= '0;
                tributary        <= '0;
                xi_present       <= 1'b0;
            end
            UPDATE: begin
                count <= count + 1'b1;
                if (profile_write && updated[TAP_WIDTH-1:0] != '0) begin
                    xi_present <= 1'b1;
                end
                if (pass_acquisition) begin
                    sweep   <= SWEEP_LAG;
                    lag_now <= -span_end;
                    tap     <= TAP_INDEX_WIDTH'(span_end);
                end else begin
                    sweep   <= SWEEP_ENERGY;
                    lag_now <= '0;
                    tap     <= '0;
                end
                half      <= 1'b0;
                first_lag <= 1'b1;
            end
            ISSUE: begin
                half <= !half;
                if (sweep_end && sweep == SWEEP_BACK) begin
                    sweep   <= SWEEP_FORWARD;
                    lag_now <= 7'sd1;
                    tap     <= '0;
                end else if (half) begin
                    tap <= tap + 1'b1;
                end
                count <= 9'(DRAIN_CYCLES);
            end
            DRAIN: begin
                count <= count - 1'b1;
            end
            SELECT: begin
                lag_now   <= lag_next;
                tap       <= lag_start;
                half      <= 1'b0;
                first_lag <= 1'b0;
            end
            ENERGY: begin
                sweep   <= SWEEP_BACK;
                lag_now <= -7'sd1;
                tap     <= 7'd1;
                half    <= 1'b0;
            end
            DIVIDE: begin
                if (divide_done || !xi_present) begin
                    tributary <= tributary + 1'b1;
                end
                gain_integral <= 1'b0;
            end
            GAIN_LOAD: begin
                sweep <= SWEEP_GAIN;
                count <= 9'(DRAIN_CYCLES);
            end
            GAIN_STORE: begin
                gain_integral <= 1'b1;
            end
            default: begin
            end
        endcase
    end

    // ----------------------------------------------------------------------
    // RAMs: snapshot written by the link and read by the update, profile
    // read and written by the pass alone
    // ----------------------------------------------------------------------

    assign snapshot_read = phase == UPDATE && !count[0] && count < 9'd256;
    assign profile_read  = snapshot_read || phase == ISSUE;
    assign profile_write = phase == UPDATE && count[0] && count >= 9'(UPDATE_WRITE);
    assign read_address  = phase == ISSUE ? (half ? tap + TAP_INDEX_WIDTH'(lag_now) : tap) : count[7:1];
    assign write_address = count[7:1] - 7'd2;

    dsk_sp_ram u_snapshot_ram (
        .clk          (clk),
        .chip_enable  (1'b1),
        .write_enable (snapshot_write),
        .address      (snapshot_write ? snapshot_address : count[7:1]),
        .write_data   (snapshot_data),
        .read_data    (snapshot_word)
    );

    dsk_sp_ram u_profile_ram (
        .clk          (clk),
        .chip_enable  (profile_read || profile_write),
        .write_enable (profile_write),
        .address      (profile_write ? write_address : read_address),
        .write_data   (updated),
        .read_data    (profile_word)
    );

    // ----------------------------------------------------------------------
    // Profile update
    // ----------------------------------------------------------------------

    always_ff @(posedge pass_clk) begin
        capture <= snapshot_read;
    end

    // k one-hot, and k = 0 in a reload pass, taken with the other pass
    // settings. Each tributary has its own copy to bound the fan-out, and
    // the copies are kept apart from synthesis, which would merge them.
    (* keep *)
    always_ff @(posedge pass_clk) begin
        if (phase == IDLE) begin
            for (int t = 0; t < LANES; t++) begin
                shift_select[t] <= reload_pending ? 16'd1 : 16'd1 << profile_shift;
            end
        end
    end

    dsk_profile_update u_update (
        .clk           (pass_clk),
        .capture       (capture),
        .reload        (pass_reload),
        .shift_select  (shift_select),
        .snapshot_word (snapshot_word),
        .profile_word  (profile_word),
        .updated       (updated)
    );

    // ----------------------------------------------------------------------
    // Operands: XI's word at i, then the other tributaries at i + L
    // ----------------------------------------------------------------------

    always_ff @(posedge pass_clk) begin
        if (rst) begin
            tag_valid <= 1'b0;
        end else begin
            tag_valid <= phase == ISSUE;
        end
    end

    always_ff @(posedge pass_clk) begin
        tag_half     <= half;
        tag_subtract <= sweep == SWEEP_BACK;
        if (tag_valid && !tag_half) begin
            hold_a <= profile_word[TAP_WIDTH-1:0];
        end
    end

    // The MACs take their operands from the RAM word, or the gain and |eps|
    assign gain_load = phase == GAIN_LOAD;
    assign mac_start = (tag_valid && tag_half) || gain_load;
    assign mac_a     = gain_load ? TAP_WIDTH'(gain_integral ? ki : kp) : hold_a;

    always_comb begin
        for (int t = 0; t < TRACKED; t++) begin
            if (gain_load) begin
                mac_b[t]        = magnitude(error[t]);
                mac_subtract[t] = signed'(error[t]) < 0;
            end else if (sweep == SWEEP_ENERGY) begin
                mac_b[t]        = profile_word[TAP_WIDTH-1:0];
                mac_subtract[t] = tag_subtract;
            end else begin
                mac_b[t]        = profile_word[TAP_WIDTH*(t+1) +: TAP_WIDTH];
                mac_subtract[t] = tag_subtract;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Multiply-accumulate, one for each of XQ, YI and YQ
    // ----------------------------------------------------------------------

    // Sums restart before every lag, before the energy and before each gain,
    // where they start at 128 for the rounding. D = R(+1) - R(-1) runs the
    // two lags into one sum.
    assign clear       = (phase == UPDATE && count == 9'(UPDATE_LAST)) || phase == SELECT
                      || phase == ENERGY || phase == GAIN_LOAD;
    assign clear_value = phase == GAIN_LOAD ? 20'(GAIN_ROUND) : '0;

    for (genvar t = 0; t < TRACKED; t++) begin : g_mac
        dsk_mac u_mac (
            .clk         (pass_clk),
            .rst         (rst || pass_idle),
            .clear       (clear),
            .clear_value (clear_value),
            .start       (mac_start),
            .subtract    (mac_subtract[t]),
            .a           (mac_a),
            .b           (mac_b[t]),
            .sum         (sum[t])
        );
    end

    // ----------------------------------------------------------------------
    // Acquisition: first maximum over rising L, compared in two halves
    // ----------------------------------------------------------------------

    for (genvar t = 0; t < TRACKED; t++) begin : g_compare
        always_ff @(posedge pass_clk) begin
            above_high[t] <= sum[t][SUM_WIDTH-1:20] > best[t][SUM_WIDTH-1:20];
            equal_high[t] <= sum[t][SUM_WIDTH-1:20] == best[t][SUM_WIDTH-1:20];
            above_low[t]  <= sum[t][19:0] > best[t][19:0];
        end
    end

    assign take = {TRACKED{first_lag}} | above_high | (equal_high & above_low);

    always_ff @(posedge pass_clk) begin
        if (phase == SELECT) begin
            for (int t = 0; t < TRACKED; t++) begin
                if (take[t]) begin
                    best[t]     <= sum[t];
                    best_lag[t] <= lag_now;
                end
            end
        end
    end

    // LAG reads L* as 0 from the core reset until an acquisition has ended
    always_ff @(posedge pass_clk) begin
        if (rst) begin
            lag <= '0;
        end else if (phase == SELECT && lag_now == span_end) begin
            for (int t = 0; t < TRACKED; t++) begin
                lag[t] <= take[t] ? lag_now : best_lag[t];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Tracking: energy, then eps = floor(4096 D / E) for each tributary
    // ----------------------------------------------------------------------

    always_ff @(posedge pass_clk) begin
        if (phase == ENERGY) begin
            energy <= sum[0];
        end
    end

    always_ff @(posedge pass_clk) begin
        if (rst || phase != DIVIDE) begin
            dividing <= 1'b0;
        end else if (divide_done) begin
            dividing <= 1'b0;
        end else if (xi_present) begin
            dividing <= 1'b1;
        end
    end

    assign divide_start = phase == DIVIDE && xi_present && !dividing;

    dsk_divider u_divider (
        .clk      (pass_clk),
        .rst      (rst || pass_idle),
        .start    (divide_start),
        .dividend (sum[tributary]),
        .divisor  (energy),
        .done     (divide_done),
        .quotient (quotient)
    );

    // With no XI profile E is 0, and eps is 0. LAG reads eps as 0 from the
    // core reset until a tracking pass has divided.
    always_ff @(posedge pass_clk) begin
        if (rst) begin
            error <= '0;
        end else if (phase == DIVIDE && (divide_done || !xi_present)) begin
            error[tributary] <= xi_present ? quotient : '0;
        end
    end

    // ----------------------------------------------------------------------
    // Gains: floor((k eps + 128) / 256) from the sums
    // ----------------------------------------------------------------------

    always_ff @(posedge pass_clk) begin
        if (phase == GAIN_STORE) begin
            for (int t = 0; t < TRACKED; t++) begin
                if (gain_integral) begin
                    integral_delta[t] <= ERROR_WIDTH'(sum[t] >> 8);
                end else begin
                    proportional_next[t] <= ERROR_WIDTH'(sum[t] >> 8);
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Results
    // ----------------------------------------------------------------------

    // Registered on the free clock, so that the loop filters see clean pulses
    always_ff @(posedge clk) begin
        for (int t = 0; t < TRACKED; t++) begin
            if (rst) begin
                acquisition_step[t] <= 1'b0;
                tracking_update[t]  <= 1'b0;
            end else begin
                acquisition_step[t] <= phase == APPLY && pass_acquisition && xi_present
                                    && lag[t] != '0 && !override_enable[t];
                tracking_update[t]  <= phase == APPLY && !pass_acquisition && !override_enable[t];
            end
        end
    end

endmodule
