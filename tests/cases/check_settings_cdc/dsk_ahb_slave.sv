// ==========================================================================
// dsk_ahb_slave.sv
// AHB-Lite register slave, settings shadows and status copies
// ==========================================================================

module dsk_ahb_slave
    import dsk_top_pkg::*;
(
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,
    input  logic        scan_en,
    output settings_t   shadow,
    output logic        settings_request,
    output logic        ahb_reset_flag,
    input  logic        settings_acknowledge,
    input  logic        core_request,
    input  logic        status_request,
    input  status_t     status_held,
    output logic        status_acknowledge
);

    logic        ahb_reset;
    logic [3:0]  settle;
    logic        settled;

    logic        acknowledge_seen;
    logic        core_request_seen;
    logic        status_request_seen;
    logic        acknowledge_last;
    logic        acknowledged;
    logic        in_flight;
    logic        owed;
    logic [1:0]  guard;
    logic        start;
    logic        completed;
    logic [15:0] commit_count;

    logic        selected;
    logic [4:0]  index;
    logic        mapped;
    logic        settings_index;
    logic        writable;
    logic        legal;

    logic        data_valid;
    logic        data_write;
    logic [4:0]  data_index;
    logic        data_settings;
    logic        error_first;
    logic        error_second;
    logic        stall;
    logic        write_now;
    logic        settings_write;
    logic        commit_write;

    logic [1:0]  tributary;
    logic        shadow_enable;
    logic        shadow_clk;
    logic        status_copy;
    logic        status_enable;
    logic        status_clk;
    status_t     status;

    logic [LANES-1:0]                          override_enable;
    logic [LANES-1:0][DELAY_WIDTH-1:0]         override_delay;
    logic [LANES-1:0]                          override_enable_next;
    logic [LANES-1:0][DELAY_WIDTH-1:0]         override_delay_next;
    logic [LANES-1:0][DELAY_WIDTH-1:0]         target;
    logic [LANES-1:0][7:0]                     realignments;
    logic [LANES-1:0][5:0]                     occupancy;
    logic [TRACKED-1:0][CORRECTION_WIDTH-1:0]  correction;
    logic [TRACKED-1:0][LAG_WIDTH-1:0]         lag;
    logic [TRACKED-1:0][ERROR_WIDTH-1:0]       error;

    // ----------------------------------------------------------------------
    // Reset and settling after it
    // ----------------------------------------------------------------------

    always_ff @(posedge hclk) begin
        ahb_reset <= !hresetn;
    end

    // The flag holds the core's handshake registers for four cycles after
    // the reset, and transfers start once stale acknowledges have drained.
    always_ff @(posedge hclk) begin
        if (ahb_reset) begin
            settle <= '0;
        end else if (!settled) begin
            settle <= settle + 1'b1;
        end
    end

    assign settled = &settle;

    always_ff @(posedge hclk) begin
        ahb_reset_flag <= ahb_reset || settle < 4'd4;
    end

    // ----------------------------------------------------------------------
    // Signals from the core
    // ----------------------------------------------------------------------

    dsk_sync #(
        .WIDTH (3)
    ) u_core_sync (
        .clk      (hclk),
        .async_in ({settings_acknowledge, core_request, status_request}),
        .sync_out ({acknowledge_seen, core_request_seen, status_request_seen})
    );

    // ----------------------------------------------------------------------
    // Address phase
    // ----------------------------------------------------------------------

    assign selected = hsel && hready && htrans[1];
    assign index    = haddr[6:2];

    always_comb begin
        case (index)
            5'd7, 5'd12, 5'd13, 5'd14, 5'd15, 5'd18, 5'd19: mapped = 1'b0;
            default:                                         mapped = haddr[11:7] == '0;
        endcase
    end

    always_comb begin
        case (index)
            REG_CONTROL, REG_CLEAR, REG_BASE_DELAY, REG_LOOP_GAIN, REG_ESTIMATOR: settings_index = 1'b1;
            default: settings_index = index[4:2] == REG_OVERRIDE[4:2];
        endcase
    end

    assign writable = settings_index || index == REG_COMMIT;
    assign legal    = mapped && hsize == 3'b010 && haddr[1:0] == 2'b00 && (writable || !hwrite);

    always_ff @(posedge hclk) begin
        if (ahb_reset) begin
            data_valid    <= 1'b0;
            data_write    <= 1'b0;
            data_index    <= '0;
            data_settings <= 1'b0;
        end else if (hready) begin
            data_valid    <= selected && legal;
            data_write    <= hwrite;
            data_index    <= index;
            data_settings <= settings_index;
        end
    end

    // ----------------------------------------------------------------------
    // Data phase and response
    // ----------------------------------------------------------------------

    always_ff @(posedge hclk) begin
        if (ahb_reset) begin
            error_first  <= 1'b0;
            error_second <= 1'b0;
        end else begin
            error_first  <= selected && !legal;
            error_second <= error_first;
        end
    end

    // A settings or COMMIT write waits while a transfer is in flight, so
    // that the shadows hold still until the core has taken them.
    assign stall          = data_valid && data_write && (data_settings || data_index == REG_COMMIT) && in_flight;
    assign write_now      = data_valid && data_write && !stall;
    assign settings_write = write_now && data_settings;
    assign commit_write   = write_now && data_index == REG_COMMIT && hwdata[0];

    assign hreadyout = !error_first && !stall;
    assign hresp     = error_first || error_second;

    // ----------------------------------------------------------------------
    // Settings transfer
    // ----------------------------------------------------------------------

    assign acknowledged = acknowledge_seen != acknowledge_last;
    assign completed    = in_flight && acknowledged;

    // The core asks for a transfer after its own reset. Its request falls in
    // the cycle of the acknowledge, so a short guard keeps a finished
    // transfer from being repeated while the request is still seen high.
    assign start = settled && !in_flight && (owed || (core_request_seen && guard == '0));

    always_ff @(posedge hclk) begin
        acknowledge_last <= acknowledge_seen;
    end

    always_ff @(posedge hclk) begin
        if (ahb_reset) begin
            settings_request <= 1'b0;
            in_flight        <= 1'b0;
            owed             <= 1'b1;
            guard            <= '0;
            commit_count     <= '0;
        end else begin
            if (start) begin
                settings_request <= !settings_request;
                in_flight        <= 1'b1;
            end else if (completed) begin
                in_flight        <= 1'b0;
            end

            owed <= (owed || commit_write) && !start;

            if (completed) begin
                guard <= 2'd3;
            end else if (guard != '0) begin
                guard <= guard - 1'b1;
            end

            if (completed && !(&commit_count)) begin
                commit_count <= commit_count + 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Shadows
    // ----------------------------------------------------------------------

    assign shadow_enable = settings_write || completed || ahb_reset;

    // Override fields with the addressed tributary written
    always_comb begin
        override_enable_next                  = override_enable;
        override_delay_next                   = override_delay;
        override_enable_next[data_index[1:0]] = hwdata[31];
        override_delay_next[data_index[1:0]]  = hwdata[15:0];
    end

    dsk_clock_gate u_shadow_gate (
        .clk       (hclk),
        .enable    (shadow_enable),
        .scan_en   (scan_en),
        .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        if (ahb_reset) begin
            shadow <= SETTINGS_RESET;
        end else begin
            // Pulse fields are applied once, then cleared by the transfer
            if (completed) begin
                shadow.clear_slip     <= '0;
                shadow.clear_counters <= 1'b0;
                shadow.acquire        <= 1'b0;
            end
            if (settings_write) begin
                case (data_index)
                    REG_CONTROL: begin
                        shadow.enable      <= hwdata[0];
                        shadow.lane_enable <= hwdata[7:4];
                    end
                    REG_CLEAR: begin
                        shadow.clear_slip     <= hwdata[3:0];
                        shadow.clear_counters <= hwdata[4];
                    end
                    REG_BASE_DELAY: begin
                        shadow.base_delay <= hwdata[15:0];
                    end
                    REG_LOOP_GAIN: begin
                        shadow.kp <= hwdata[7:0];
                        shadow.ki <= hwdata[15:8];
                    end
                    REG_ESTIMATOR: begin
                        shadow.estimator_enable <= hwdata[0];
                        shadow.acquire          <= hwdata[1];
                        shadow.profile_shift    <= hwdata[7:4];
                        shadow.snapshot_wait    <= hwdata[11:8];
                        shadow.span             <= hwdata[21:16];
                    end
                    default: begin
                        shadow.override_enable <= override_enable_next;
                        shadow.override_delay  <= override_delay_next;
                    end
                endcase
            end
        end
    end

    // ----------------------------------------------------------------------
    // Status copies
    // ----------------------------------------------------------------------

    assign status_copy   = status_request_seen != status_acknowledge;
    assign status_enable = status_copy || ahb_reset;

    always_ff @(posedge hclk) begin
        if (ahb_reset) begin
            status_acknowledge <= 1'b0;
        end else if (status_copy) begin
            status_acknowledge <= status_request_seen;
        end
    end

    dsk_clock_gate u_status_gate (
        .clk       (hclk),
        .enable    (status_enable),
        .scan_en   (scan_en),
        .gated_clk (status_clk)
    );

    always_ff @(posedge status_clk) begin
        if (ahb_reset) begin
            status <= '0;
        end else begin
            status <= status_held;
        end
    end

    // ----------------------------------------------------------------------
    // Read data
    // ----------------------------------------------------------------------

    assign tributary = data_index[1:0];

    // The per-tributary fields are taken out of the structs before they are
    // indexed, because Icarus Verilog cannot select a struct member with a
    // variable index.
    assign override_enable = shadow.override_enable;
    assign override_delay  = shadow.override_delay;
    assign target          = status.target;
    assign realignments    = status.realignments;
    assign occupancy       = status.occupancy;
    assign correction      = status.correction;
    assign lag             = status.lag;
    assign error           = status.error;

    always_comb begin
        hrdata = '0;
        case (data_index)
            REG_ID: begin
                hrdata = BLOCK_ID;
            end
            REG_CONTROL: begin
                hrdata[0]   = shadow.enable;
                hrdata[7:4] = shadow.lane_enable;
            end
            REG_COMMIT: begin
                hrdata[0]     = in_flight || owed;
                hrdata[31:16] = commit_count;
            end
            REG_CLEAR: begin
                hrdata[3:0] = shadow.clear_slip;
                hrdata[4]   = shadow.clear_counters;
            end
            REG_BASE_DELAY: begin
                hrdata[15:0] = shadow.base_delay;
            end
            REG_LOOP_GAIN: begin
                hrdata[7:0]  = shadow.kp;
                hrdata[15:8] = shadow.ki;
            end
            REG_ESTIMATOR: begin
                hrdata[0]     = shadow.estimator_enable;
                hrdata[1]     = shadow.acquire;
                hrdata[7:4]   = shadow.profile_shift;
                hrdata[11:8]  = shadow.snapshot_wait;
                hrdata[21:16] = shadow.span;
            end
            REG_STATUS: begin
                hrdata[3:0]  = status.running;
                hrdata[7:4]  = status.slip;
                hrdata[8]    = status.read_running;
                hrdata[10:9] = status.estimator_state;
            end
            REG_SNAPSHOTS: begin
                hrdata[15:0]  = status.snapshots;
                hrdata[23:16] = status.framing_errors;
            end
            default: begin
            end
        endcase

        // Groups of four, one register for each tributary; XI has no
        // correction and no lag of its own and reads 0 there.
        case (data_index[4:2])
            REG_OVERRIDE[4:2]: begin
                hrdata[15:0] = override_delay[tributary];
                hrdata[31]   = override_enable[tributary];
            end
            REG_LANE[4:2]: begin
                hrdata[15:0]  = target[tributary];
                hrdata[23:16] = realignments[tributary];
                hrdata[29:24] = occupancy[tributary];
            end
            REG_CORRECTION[4:2]: begin
                if (tributary != '0) begin
                    hrdata[17:0] = correction[tributary - 2'd1];
                end
            end
            REG_LAG[4:2]: begin
                if (tributary != '0) begin
                    hrdata[7:0]   = 8'(signed'(lag[tributary - 2'd1]));
                    hrdata[28:16] = error[tributary - 2'd1];
                end
            end
            default: begin
            end
        endcase
    end

endmodule
