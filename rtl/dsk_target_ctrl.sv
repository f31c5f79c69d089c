// ==========================================================================
// dsk_target_ctrl.sv
// Delay targets, delay loads and step detection
// ==========================================================================

module dsk_target_ctrl
    import dsk_top_pkg::*;
(
    input  logic                                      clk,
    input  logic                                      rst,
    input  logic [DELAY_WIDTH-1:0]                    base_delay,
    input  logic [LANES-1:0]                          override_enable,
    input  logic [LANES-1:0][DELAY_WIDTH-1:0]         override_delay,
    input  logic                                      taken,
    input  logic                                      base_changed,
    input  logic [LANES-1:0]                          override_changed,
    input  logic [TRACKED-1:0][CORRECTION_WIDTH-1:0]  correction,
    input  logic [TRACKED-1:0]                        acquisition_step,
    input  logic [LANES-1:0]                          realigned,
    output logic [TRACKED-1:0]                        release_override,
    output logic [TRACKED-1:0][CORRECTION_WIDTH-1:0]  release_value,
    output logic [LANES-1:0][DELAY_WIDTH-1:0]         delay_target,
    output logic [LANES-1:0]                          delay_load,
    output logic                                      step
);

    localparam int RAW = DELAY_WIDTH + 3;

    logic [DELAY_WIDTH-1:0]                 base_now;
    logic [LANES-1:0]                       override_held;
    logic [LANES-1:0]                       override_toggled;
    logic                                   taken_1;
    logic                                   taken_2;

    logic [DELAY_WIDTH-1:0]                 base_applied;
    logic [LANES-1:0]                       override_applied;
    logic [LANES-1:0][DELAY_WIDTH-1:0]      override_delay_applied;

    logic [TRACKED-1:0]                     step_1;
    logic [TRACKED-1:0]                     step_2;
    logic [LANES-1:0]                       load_now;
    logic [LANES-1:0]                       load_1;
    logic [LANES-1:0]                       settings_load;

    logic [LANES-1:0][RAW-1:0]              raw;
    logic [LANES-1:0][RAW-1:0]              raw_held;
    logic [LANES-1:0][2:0]                  window;
    logic [LANES-1:0]                       own_realign;

    // ----------------------------------------------------------------------
    // Settings steps
    // ----------------------------------------------------------------------

    // The settings take effect on the targets two cycles after they are
    // taken, together with the correction of a released override, so that
    // every target moves in the same cycle as its delay_load.
    assign base_now = override_enable[0] ? override_delay[0] : base_delay;

    always_ff @(posedge clk) begin
        if (rst) begin
            override_held    <= '0;
            override_toggled <= '0;
            taken_1          <= 1'b0;
            taken_2          <= 1'b0;
        end else begin
            override_held <= override_enable;
            taken_1       <= taken;
            taken_2       <= taken_1;
            if (taken) begin
                override_toggled <= override_held ^ override_enable;
            end
        end
    end

    // A released override leaves I_t at the override delay that was in
    // force, minus T_0, so that the target does not move at the release
    for (genvar t = 1; t < LANES; t++) begin : g_release
        assign release_override[t-1] = override_held[t] && !override_enable[t];
        assign release_value[t-1]    = CORRECTION_WIDTH'(override_delay_applied[t]) - CORRECTION_WIDTH'(base_now);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            base_applied           <= BASE_RESET[DELAY_WIDTH-1:0];
            override_applied       <= '0;
            override_delay_applied <= '0;
        end else if (taken_1) begin
            base_applied           <= base_now;
            override_applied       <= override_enable;
            override_delay_applied <= override_delay;
        end
    end

    always_comb begin
        settings_load[0] = base_changed || override_toggled[0] || override_changed[0];
        for (int t = 1; t < LANES; t++) begin
            settings_load[t] = (base_changed && !override_enable[t]) || override_toggled[t]
                            || override_changed[t];
        end
    end

    // ----------------------------------------------------------------------
    // Acquisition steps reach the correction two cycles later
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            step_1 <= '0;
            step_2 <= '0;
        end else begin
            step_1 <= acquisition_step;
            step_2 <= step_1;
        end
    end

    assign load_now = (taken_2 ? settings_load : '0) | {step_2, 1'b0};

    // ----------------------------------------------------------------------
    // Targets: sum, then clamp to the delay range
    // ----------------------------------------------------------------------

    always_comb begin
        raw[0] = RAW'(base_applied);
        for (int t = 1; t < LANES; t++) begin
            if (override_applied[t]) begin
                raw[t] = RAW'(override_delay_applied[t]);
            end else begin
                raw[t] = RAW'(base_applied) + RAW'(signed'(correction[t-1]));
            end
        end
    end

    always_ff @(posedge clk) begin
        raw_held <= raw;
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < LANES; t++) begin
            if (signed'(raw_held[t]) < RAW'(DELAY_MIN)) begin
                delay_target[t] <= DELAY_WIDTH'(DELAY_MIN);
            end else if (signed'(raw_held[t]) > RAW'(DELAY_MAX)) begin
                delay_target[t] <= DELAY_WIDTH'(DELAY_MAX);
            end else begin
                delay_target[t] <= DELAY_WIDTH'(raw_held[t]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            load_1     <= '0;
            delay_load <= '0;
        end else begin
            load_1     <= load_now;
            delay_load <= load_1;
        end
    end

    // ----------------------------------------------------------------------
    // Realignments the lanes make of their own accord
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int t = 0; t < LANES; t++) begin
            if (rst) begin
                window[t] <= '0;
            end else if (delay_load[t]) begin
                window[t] <= 3'(LOAD_WINDOW);
            end else if (window[t] != '0) begin
                window[t] <= window[t] - 1'b1;
            end
        end
    end

    always_comb begin
        for (int t = 0; t < LANES; t++) begin
            own_realign[t] = realigned[t] && window[t] == '0;
        end
    end

    // Acquisition steps are counted by the estimator itself
    assign step = |own_realign || (taken_2 && |settings_load);

endmodule
