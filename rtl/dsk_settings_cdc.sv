// ==========================================================================
// dsk_settings_cdc.sv
// Core side of the settings crossing
// ==========================================================================

module dsk_settings_cdc
    import dsk_top_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst,
    input  settings_t            shadow,
    input  logic                 settings_request,
    input  logic                 ahb_reset_flag,
    output logic                 settings_acknowledge,
    output logic                 core_request,
    output logic                 ahb_reset_seen,
    output settings_t            settings,
    output logic                 taken,
    output logic                 base_changed,
    output logic [LANES-1:0]     override_changed,
    output logic [LANES-1:0]     clear_slip,
    output logic                 clear_counters,
    output logic                 acquire
);

    logic                   request_seen;
    logic                   request_taken;
    logic                   pending;
    logic                   take;
    logic                   reset_last;
    logic [DELAY_WIDTH-1:0] base_now;
    logic [DELAY_WIDTH-1:0] base_next;
    logic [LANES-1:0]       override_differs;

    // The slave changes the flag and the toggle at least one hclk cycle
    // apart, so that the two bits are seen in the order they were sent
    dsk_sync #(
        .WIDTH (2)
    ) u_hclk_sync (
        .clk      (clk),
        .async_in ({ahb_reset_flag, settings_request}),
        .sync_out ({ahb_reset_seen, request_seen})
    );

    // ----------------------------------------------------------------------
    // Handshake
    // ----------------------------------------------------------------------

    // During a core reset a request is acknowledged without a take, and the
    // core asks for its own transfer once the reset has ended. During an AHB
    // reset the request is followed without an acknowledge.
    assign pending = request_seen != request_taken;
    assign take    = pending && !rst && !ahb_reset_seen;

    always_ff @(posedge clk) begin
        if (ahb_reset_seen) begin
            request_taken        <= request_seen;
            settings_acknowledge <= 1'b0;
        end else if (pending) begin
            request_taken        <= request_seen;
            settings_acknowledge <= !settings_acknowledge;
        end
    end

    always_ff @(posedge clk) begin
        reset_last <= rst;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            core_request <= 1'b0;
        end else if (take) begin
            core_request <= 1'b0;
        end else if (reset_last) begin
            core_request <= 1'b1;
        end
    end

    // ----------------------------------------------------------------------
    // Settings in force
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            settings <= SETTINGS_RESET;
        end else if (take) begin
            settings <= shadow;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            taken <= 1'b0;
        end else begin
            taken <= take;
        end
    end

    // ----------------------------------------------------------------------
    // Changes that count as steps, judged at the take
    // ----------------------------------------------------------------------

    assign base_now  = settings.override_enable[0] ? settings.override_delay[0] : settings.base_delay;
    assign base_next = shadow.override_enable[0] ? shadow.override_delay[0] : shadow.base_delay;

    for (genvar t = 0; t < LANES; t++) begin : g_override
        assign override_differs[t] = shadow.override_delay[t] != settings.override_delay[t];
    end

    always_ff @(posedge clk) begin
        if (take) begin
            base_changed     <= base_next != base_now;
            override_changed <= shadow.override_enable & settings.override_enable & override_differs;
        end
    end

    // ----------------------------------------------------------------------
    // Fields applied once
    // ----------------------------------------------------------------------

    assign clear_slip     = taken ? settings.clear_slip : '0;
    assign clear_counters = taken && settings.clear_counters;
    assign acquire        = taken && settings.acquire;

endmodule
