// ==========================================================================
// dsk_tb_estimator.sv
// Reference model of the skew estimator passes
// ==========================================================================

`timescale 1ns/1ps

module dsk_tb_estimator;

    import dsk_tb_pkg::*;

    localparam int STATE_DISABLED    = 0;
    localparam int STATE_ACQUISITION = 1;
    localparam int STATE_WAITING     = 2;
    localparam int STATE_TRACKING    = 3;

    localparam int PASS_DISCARDED = 0;
    localparam int PASS_ACQUIRED  = 1;
    localparam int PASS_STEPPED   = 2;
    localparam int PASS_TRACKED   = 3;

    localparam longint CORRECTION_MIN = -131072;
    localparam longint CORRECTION_MAX = 131071;

    // Settings in force in the core
    bit  enable;
    int  shift;
    int  wait_setting;
    int  span;
    int  kp;
    int  ki;
    bit  override_on [4];

    // State
    int     mode;
    int     waiting;
    bit     reload;
    longint profile      [4][128];
    longint integral     [4];
    longint proportional [4];
    longint correction   [4];
    int     last_lag     [4];
    int     last_error   [4];
    bit     lag_unknown  [4];

    // Loop bounds held in variables, so that the simulator keeps the loops
    int     tributaries;
    int     taps;

    function automatic longint saturate(input longint value);
        if (value < CORRECTION_MIN) begin
            return CORRECTION_MIN;
        end
        if (value > CORRECTION_MAX) begin
            return CORRECTION_MAX;
        end
        return value;
    endfunction

    function automatic longint floor_divide(input longint numerator, input longint denominator);
        longint quotient;
        quotient = numerator / denominator;
        if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) begin
            quotient = quotient - 1;
        end
        return quotient;
    endfunction

    function automatic void set_settings(input logic [31:0] estimator, input logic [31:0] loop_gain);
        enable       = estimator[0];
        shift        = int'(estimator[7:4]);
        wait_setting = int'(estimator[11:8]);
        span         = int'(estimator[21:16]);
        if (span < 40) begin
            span = 40;
        end
        kp = int'(loop_gain[7:0]);
        ki = int'(loop_gain[15:8]);
    endfunction

    // Core reset: settings are set by the caller afterwards
    function automatic void reset_state();
        mode = STATE_ACQUISITION;
        waiting = wait_setting;
        reload = 1'b1;
        for (int t = 0; t < tributaries; t++) begin
            integral[t] = 0;
            proportional[t] = 0;
            correction[t] = 0;
            last_lag[t] = 0;
            last_error[t] = 0;
            lag_unknown[t] = 1'b0;
            override_on[t] = 1'b0;
            for (int i = 0; i < taps; i++) begin
                profile[t][i] = 0;
            end
        end
    endfunction

    function automatic void step();
        waiting = wait_setting;
        reload = 1'b1;
    endfunction

    function automatic void acquire();
        mode = STATE_ACQUISITION;
    endfunction

    function automatic void set_override(input int trib, input bit on, input int value, input int base);
        if (override_on[trib] && !on) begin
            integral[trib] = saturate(longint'(value) - longint'(base));
            proportional[trib] = 0;
            correction[trib] = integral[trib];
        end
        override_on[trib] = on;

        // What LAG shows for a tributary under override is not specified
        if (on) begin
            lag_unknown[trib] = 1'b1;
        end
    endfunction

    // After a lane restart and when enabled: acquisition, after a wait
    function automatic void restart();
        mode = STATE_ACQUISITION;
        step();
    endfunction

    // Takes the design's correction after a mismatch has been reported,
    // so that later passes are compared from the same state.
    function automatic void adopt(input int trib, input longint value);
        correction[trib] = value;
        integral[trib] = saturate(value - proportional[trib]);
    endfunction

    // Tracking result of one tributary from the integral it held before the
    // pass and the given gains, kept as the model's state on request
    function automatic longint track_with(input int trib, input longint held, input int kp_used,
                                          input int ki_used, input bit keep);
        longint next_integral;
        longint next_proportional;
        next_integral = saturate(held + ((longint'(ki_used) * last_error[trib] + 128) >>> 8));
        next_proportional = (longint'(kp_used) * last_error[trib] + 128) >>> 8;
        if (keep) begin
            integral[trib] = next_integral;
            proportional[trib] = next_proportional;
            correction[trib] = saturate(next_integral + next_proportional);
        end
        return saturate(next_integral + next_proportional);
    endfunction

    function automatic int state();
        if (!enable) begin
            return STATE_DISABLED;
        end
        if (waiting > 0) begin
            return STATE_WAITING;
        end
        return mode;
    endfunction

    function automatic longint product_sum(input int trib, input int lag);
        longint sum;
        sum = 0;
        for (int i = 0; i < taps; i++) begin
            if (i + lag >= 0 && i + lag < taps) begin
                sum += profile[0][i] * profile[trib][i + lag];
            end
        end
        return sum;
    endfunction

    // One complete snapshot from snapshot_taps
    function automatic int pass();
        longint best;
        longint sum;
        int     lag;
        bit     stepped;
        longint difference;
        longint energy;
        longint error;
        longint next;
        longint previous;

        if (!enable) begin
            return PASS_DISCARDED;
        end
        if (waiting > 0) begin
            waiting--;
            return PASS_DISCARDED;
        end

        // Profile update
        for (int t = 0; t < tributaries; t++) begin
            for (int i = 0; i < taps; i++) begin
                if (reload || shift == 0) begin
                    profile[t][i] = snapshot_taps[t][i];
                end else begin
                    profile[t][i] = profile[t][i]
                        + ((longint'(snapshot_taps[t][i]) - profile[t][i] + (longint'(1) << (shift - 1))) >>> shift);
                end
            end
        end
        reload = 1'b0;

        energy = 0;
        for (int i = 0; i < taps; i++) begin
            energy += profile[0][i] * profile[0][i];
        end

        if (mode == STATE_ACQUISITION) begin
            stepped = 1'b0;
            for (int t = 1; t < tributaries; t++) begin
                if (!override_on[t] && energy != 0) begin
                    best = 0;
                    lag = -span;
                    for (int l = -span; l <= span; l++) begin
                        sum = product_sum(t, l);
                        if (l == -span || sum > best) begin
                            best = sum;
                            lag = l;
                        end
                    end
                    last_lag[t] = lag;
                    lag_unknown[t] = 1'b0;
                    if (lag != 0) begin
                        integral[t] = saturate(integral[t] + 64 * lag);
                        correction[t] = saturate(integral[t] + proportional[t]);
                        stepped = 1'b1;
                    end
                end
            end
            mode = STATE_TRACKING;
            if (stepped) begin
                step();
                return PASS_STEPPED;
            end
            return PASS_ACQUIRED;
        end

        for (int t = 1; t < tributaries; t++) begin
            if (!override_on[t]) begin
                difference = 0;
                for (int i = 0; i < taps; i++) begin
                    next = (i + 1 < taps) ? profile[t][i + 1] : 0;
                    previous = (i > 0) ? profile[t][i - 1] : 0;
                    difference += profile[0][i] * (next - previous);
                end
                if (energy == 0) begin
                    error = 0;
                end else begin
                    error = floor_divide(4096 * difference, energy);
                end
                if (error < -4096) begin
                    error = -4096;
                end
                if (error > 4095) begin
                    error = 4095;
                end
                last_error[t] = int'(error);
                lag_unknown[t] = 1'b0;
                void'(track_with(t, integral[t], kp, ki, 1'b1));
            end
        end
        return PASS_TRACKED;
    endfunction

    initial begin
        tributaries = 4;
        taps = 128;
        enable = 1'b1;
        shift = 1;
        wait_setting = 2;
        span = 48;
        kp = 8;
        ki = 4;
        reset_state();
    end

endmodule
