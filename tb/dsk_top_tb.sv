// ==========================================================================
// dsk_top_tb.sv
// Self-checking testbench of the skew aligner top
// ==========================================================================

`timescale 1ns/1ps

module dsk_top_tb;

    import dsk_tb_pkg::*;

    // ======================================================================
    // Ports of the design
    // ======================================================================

    logic         core_clk;
    logic         hclk;
    logic         core_rst_n;
    logic         hresetn;
    logic [3:0]   lane_rst_n;
    logic [3:0]   lane_clk;
    logic [127:0] adc0_data;
    logic [127:0] adc1_data;
    logic [127:0] adc2_data;
    logic [127:0] adc3_data;
    logic [3:0]   adc_valid;
    logic [511:0] out_data;
    logic [3:0]   out_valid;
    logic [63:0]  tap_data;
    logic         tap_valid;
    logic         tap_last;
    logic         tap_ready;
    logic         hsel;
    logic [11:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [31:0]  hwdata;
    logic         hready;
    logic         hreadyout;
    logic [31:0]  hrdata;
    logic         hresp;
    logic         scan_en;
    logic         test_mode;
    logic [19:0]  scan_in;
    logic [19:0]  scan_out;

    // Single slave on the bus
    assign hready = hreadyout;

    dsk_top dut (
        .lane_clk0   (lane_clk[0]),
        .lane_clk1   (lane_clk[1]),
        .lane_clk2   (lane_clk[2]),
        .lane_clk3   (lane_clk[3]),
        .lane_rst_n0 (lane_rst_n[0]),
        .lane_rst_n1 (lane_rst_n[1]),
        .lane_rst_n2 (lane_rst_n[2]),
        .lane_rst_n3 (lane_rst_n[3]),
        .adc0_data   (adc0_data),
        .adc1_data   (adc1_data),
        .adc2_data   (adc2_data),
        .adc3_data   (adc3_data),
        .adc0_valid  (adc_valid[0]),
        .adc1_valid  (adc_valid[1]),
        .adc2_valid  (adc_valid[2]),
        .adc3_valid  (adc_valid[3]),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .tap_data    (tap_data),
        .tap_valid   (tap_valid),
        .tap_last    (tap_last),
        .tap_ready   (tap_ready),
        .hclk        (hclk),
        .hresetn     (hresetn),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hsize       (hsize),
        .hwdata      (hwdata),
        .hready      (hready),
        .hreadyout   (hreadyout),
        .hrdata      (hrdata),
        .hresp       (hresp),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ======================================================================
    // Bench components
    // ======================================================================

    dsk_tb_adc #(.LANE(0)) u_adc_xi (.lane_rst_n(lane_rst_n[0]), .lane_clk(lane_clk[0]), .adc_data(adc0_data), .adc_valid(adc_valid[0]));
    dsk_tb_adc #(.LANE(1)) u_adc_xq (.lane_rst_n(lane_rst_n[1]), .lane_clk(lane_clk[1]), .adc_data(adc1_data), .adc_valid(adc_valid[1]));
    dsk_tb_adc #(.LANE(2)) u_adc_yi (.lane_rst_n(lane_rst_n[2]), .lane_clk(lane_clk[2]), .adc_data(adc2_data), .adc_valid(adc_valid[2]));
    dsk_tb_adc #(.LANE(3)) u_adc_yq (.lane_rst_n(lane_rst_n[3]), .lane_clk(lane_clk[3]), .adc_data(adc3_data), .adc_valid(adc_valid[3]));

    dsk_tb_check u_check_xi (.trib(0), .core_clk(core_clk), .out_data(out_data[127:0]),   .out_valid(out_valid[0]));
    dsk_tb_check u_check_xq (.trib(1), .core_clk(core_clk), .out_data(out_data[255:128]), .out_valid(out_valid[1]));
    dsk_tb_check u_check_yi (.trib(2), .core_clk(core_clk), .out_data(out_data[383:256]), .out_valid(out_valid[2]));
    dsk_tb_check u_check_yq (.trib(3), .core_clk(core_clk), .out_data(out_data[511:384]), .out_valid(out_valid[3]));

    dsk_tb_tap u_tap (
        .core_clk  (core_clk),
        .tap_ready (tap_ready),
        .tap_data  (tap_data),
        .tap_valid (tap_valid),
        .tap_last  (tap_last)
    );

    dsk_tb_ahb u_ahb (
        .hclk      (hclk),
        .hreadyout (hreadyout),
        .hrdata    (hrdata),
        .hresp     (hresp),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata)
    );

    dsk_tb_estimator u_estimator ();

    // ======================================================================
    // Clocks
    // ======================================================================

    localparam real HCLK_NS = 4.0;

    realtime core_origin;
    realtime hclk_origin;
    longint  hclk_index;

    // The cycle count moves before the edge, so that every process woken
    // by the edge sees the new count.
    initial begin
        core_clk = 1'b0;
        wait (clocks_run);
        core_origin = $realtime + 0.25;
        forever begin
            #(core_origin + real'(core_cycle) * period_ns - $realtime);
            core_cycle++;
            core_edge_time = $realtime;
            core_clk = 1'b1;
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    initial begin
        hclk = 1'b0;
        hclk_index = 0;
        wait (clocks_run);
        hclk_origin = $realtime + 1.37;
        forever begin
            #(hclk_origin + real'(hclk_index) * HCLK_NS - $realtime);
            hclk_index++;
            hclk = 1'b1;
            #(HCLK_NS / 2.0);
            hclk = 1'b0;
        end
    end

    // ======================================================================
    // Settings model
    // ======================================================================

    localparam logic [31:0] MASK_CONTROL   = 32'h000000F1;
    localparam logic [31:0] MASK_CLEAR     = 32'h0000001F;
    localparam logic [31:0] MASK_DELAY     = 32'h0000FFFF;
    localparam logic [31:0] MASK_GAIN      = 32'h0000FFFF;
    localparam logic [31:0] MASK_ESTIMATOR = 32'h003F0FF3;
    localparam logic [31:0] MASK_OVERRIDE  = 32'h8000FFFF;

    // Commits and post-reset transfers are given this many core cycles
    // beyond what the bench can observe of them
    localparam int SETTLE_CYCLES         = 40;
    localparam int RESET_TRANSFER_CYCLES = 400;

    // Status copies on hclk are read this long after the event they show
    localparam int STATUS_CYCLES         = 200;

    logic [31:0] shadow_control;
    logic [31:0] shadow_clear;
    logic [31:0] shadow_base;
    logic [31:0] shadow_gain;
    logic [31:0] shadow_estimator;
    logic [31:0] shadow_override [4];

    logic [31:0] core_control;
    logic [31:0] core_base;
    logic [31:0] core_gain;
    logic [31:0] core_estimator;
    logic [31:0] core_override [4];

    int commit_writes;
    int tributaries;

    function automatic logic [31:0] mask_of(input logic [11:0] address);
        case (address)
            REG_CONTROL:    return MASK_CONTROL;
            REG_CLEAR:      return MASK_CLEAR;
            REG_BASE_DELAY: return MASK_DELAY;
            REG_LOOP_GAIN:  return MASK_GAIN;
            REG_ESTIMATOR:  return MASK_ESTIMATOR;
            default: begin
                if (address >= REG_OVERRIDE && address <= REG_OVERRIDE + 12 && address[1:0] == 2'b00) begin
                    return MASK_OVERRIDE;
                end
                return 32'hFFFFFFFF;
            end
        endcase
    endfunction

    function automatic void shadow_reset();
        shadow_control = CONTROL_RESET;
        shadow_clear = 32'h0;
        shadow_base = 32'(DELAY_RESET);
        shadow_gain = LOOP_GAIN_RESET;
        shadow_estimator = ESTIMATOR_RESET;
        for (int t = 0; t < tributaries; t++) begin
            shadow_override[t] = 32'h0;
        end
    endfunction

    function automatic void shadow_store(input logic [11:0] address, input logic [31:0] data);
        case (address)
            REG_CONTROL:    shadow_control = data & MASK_CONTROL;
            REG_CLEAR:      shadow_clear = data & MASK_CLEAR;
            REG_BASE_DELAY: shadow_base = data & MASK_DELAY;
            REG_LOOP_GAIN:  shadow_gain = data & MASK_GAIN;
            REG_ESTIMATOR:  shadow_estimator = data & MASK_ESTIMATOR;
            default: begin
                if (address >= REG_OVERRIDE && address <= REG_OVERRIDE + 12) begin
                    shadow_override[(address - REG_OVERRIDE) >> 2] = data & MASK_OVERRIDE;
                end
            end
        endcase
    endfunction

    function automatic logic [31:0] shadow_of(input logic [11:0] address);
        case (address)
            REG_CONTROL:    return shadow_control;
            REG_CLEAR:      return shadow_clear;
            REG_BASE_DELAY: return shadow_base;
            REG_LOOP_GAIN:  return shadow_gain;
            REG_ESTIMATOR:  return shadow_estimator;
            default: begin
                if (address >= REG_OVERRIDE && address <= REG_OVERRIDE + 12) begin
                    return shadow_override[(address - REG_OVERRIDE) >> 2];
                end
                return 32'h0;
            end
        endcase
    endfunction

    function automatic int base_of(input logic [31:0] base, input logic [31:0] override_xi);
        return override_xi[31] ? int'(override_xi[15:0]) : int'(base[15:0]);
    endfunction

    // Target of a tributary under the given settings and the model's
    // corrections
    function automatic int target_of(input int trib, input logic [31:0] base,
                                     input logic [31:0] override_value, input logic [31:0] override_xi);
        int origin;
        origin = base_of(base, override_xi);
        if (override_value[31]) begin
            return clamp_delay(int'(override_value[15:0]));
        end
        if (trib == 0) begin
            return clamp_delay(origin);
        end
        return clamp_delay(longint'(origin) + u_estimator.correction[trib]);
    endfunction

    function automatic int core_target(input int trib);
        return target_of(trib, core_base, core_override[trib], core_override[0]);
    endfunction

    // The core takes the shadows: the estimator model follows, and each
    // tributary's target change is recorded from cycle first on.
    function automatic void settings_land(input longint first, input longint last, input bit from_reset);
        int  old_target [4];
        int  new_target [4];
        int  old_origin;
        int  new_origin;
        bit  override_moved;
        int  kind;

        for (int t = 0; t < tributaries; t++) begin
            old_target[t] = core_target(t);
        end
        old_origin = base_of(core_base, core_override[0]);
        new_origin = base_of(shadow_base, shadow_override[0]);

        // Estimator side of the same transfer. A release takes the override
        // delay that was in force, whatever the register's new delay field.
        u_estimator.set_settings(shadow_estimator, shadow_gain);
        for (int t = 1; t < tributaries; t++) begin
            u_estimator.set_override(t, shadow_override[t][31], int'(core_override[t][15:0]), new_origin);
        end
        override_moved = 1'b0;
        for (int t = 0; t < tributaries; t++) begin
            if (core_override[t][31] != shadow_override[t][31]
                || (shadow_override[t][31] && core_override[t][15:0] != shadow_override[t][15:0])) begin
                override_moved = 1'b1;
            end
        end
        if (!from_reset && (override_moved || old_origin != new_origin)) begin
            u_estimator.step();
        end
        if (shadow_estimator[1]) begin
            u_estimator.acquire();
        end
        if (shadow_estimator[0] && !core_estimator[0] && !from_reset) begin
            u_estimator.restart();
        end

        for (int t = 0; t < tributaries; t++) begin
            new_target[t] = target_of(t, shadow_base, shadow_override[t], shadow_override[0]);
            kind = -1;
            if (core_override[t][31] != shadow_override[t][31]) begin
                kind = shadow_override[t][31] ? CHANGE_REALIGN : CHANGE_EITHER;
            end else if (shadow_override[t][31] && core_override[t][15:0] != shadow_override[t][15:0]) begin
                kind = CHANGE_REALIGN;
            end else if (new_target[t] != old_target[t]) begin
                kind = CHANGE_EITHER;
            end else if (old_origin != new_origin && !shadow_override[t][31]) begin
                // T_0 moved but the clamp holds the target
                kind = CHANGE_EITHER;
            end
            if (kind >= 0) begin
                change_add(t, new_target[t], kind, first, last);
            end
        end

        core_control = shadow_control;
        core_base = shadow_base;
        core_gain = shadow_gain;
        core_estimator = shadow_estimator;
        for (int t = 0; t < tributaries; t++) begin
            core_override[t] = shadow_override[t];
        end
        shadow_clear = 32'h0;
        shadow_estimator[1] = 1'b0;
    endfunction

    // ======================================================================
    // Register access
    // ======================================================================

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        int waits;
        u_ahb.access(1'b0, address, 3'd2, 32'h0, data, error, waits);
        if (error) begin
            fail($sformatf("AHB read of 0x%03h gave ERROR", address));
        end
        if (waits != 0) begin
            fail($sformatf("AHB read of 0x%03h took %0d wait states, reads have none", address, waits));
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        bit error;
        int waits;
        logic [31:0] ignored;
        u_ahb.access(1'b1, address, 3'd2, data, ignored, error, waits);
        if (error) begin
            fail($sformatf("AHB write of 0x%08h to 0x%03h gave ERROR", data, address));
        end
        shadow_store(address, data);
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                           what, address, data, expected, mask));
        end
    endtask

    // Status copies are read once they have caught up with the core
    task automatic status_expect(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
        cycles(STATUS_CYCLES);
        reg_expect(address, expected, mask, what);
    endtask

    task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                                    input string what);
        bit error;
        int waits;
        logic [31:0] data;
        u_ahb.access(write, address, size, 32'hA5A5_5A5A, data, error, waits);
        if (!error) begin
            fail($sformatf("%s: %s of 0x%03h with size %0d gave OKAY, expected ERROR",
                           what, write ? "write" : "read", address, size));
        end
    endtask

    // Writes COMMIT and waits until the core has taken the shadows
    task automatic commit_transfer();
        longint first;
        logic [31:0] data;
        int polls;
        bit error;
        int waits;
        logic [31:0] ignored;
        first = core_cycle;
        settings_land(first, NEVER, 1'b0);
        control_prepare();
        u_ahb.access(1'b1, REG_COMMIT, 3'd2, 32'h1, ignored, error, waits);
        if (error) begin
            fail("COMMIT write gave ERROR");
        end
        commit_writes++;
        polls = 0;
        do begin
            reg_read(REG_COMMIT, data);
            polls++;
        end while (data[0] && polls < 200);
        if (data[0]) begin
            fail("COMMIT bit 0 stayed 1 for 200 reads");
        end
        for (int t = 0; t < tributaries; t++) begin
            change_close(t, core_cycle + SETTLE_CYCLES);
        end
        control_followup();
    endtask

    // Output rules of CONTROL around a transfer. A tributary that stops
    // may drop out_valid from the start of the transfer and must have done
    // so shortly after its end; one that starts is sought from the start.
    logic [31:0] control_applied;

    function automatic bit lane_on(input logic [31:0] control, input int trib);
        return control[0] && control[4 + trib];
    endfunction

    task automatic control_prepare();
        for (int t = 0; t < tributaries; t++) begin
            if (lane_on(control_applied, t) && !lane_on(core_control, t)) begin
                check_relaxed[t] = 1'b1;
            end else if (!lane_on(control_applied, t) && lane_on(core_control, t)) begin
                if (control_applied[0]) begin
                    check_seek(t, core_cycle + 800, lock_offset[t], 0);
                end else begin
                    check_seek(t, core_cycle + 800, NEVER, 0);
                end
            end
        end
        if (control_applied[0] != core_control[0]) begin
            for (int t = 0; t < tributaries; t++) begin
                mark_mode[t] = MARK_UNKNOWN;
            end
        end
    endtask

    task automatic control_followup();
        logic [31:0] previous;
        previous = control_applied;
        control_applied = core_control;
        if (previous[0] && !core_control[0]) begin
            cycles(SETTLE_CYCLES);
        end else if (!previous[0] && core_control[0]) begin
            fork
                begin
                    cycles(64);
                    for (int t = 0; t < tributaries; t++) begin
                        mark_mode[t] = MARK_NORMAL;
                    end
                end
            join_none
        end else begin
            cycles(SETTLE_CYCLES);
        end
        for (int t = 0; t < tributaries; t++) begin
            if (lane_on(previous, t) && !lane_on(core_control, t)) begin
                check_mode[t] = CHECK_QUIET;
                check_relaxed[t] = 1'b0;
            end
        end
    endtask

    // ======================================================================
    // Operations
    // ======================================================================

    // Commits and snapshots run in one process, so that the simulator
    // compiles each once instead of at every call.
    localparam int OPERATION_NONE     = 0;
    localparam int OPERATION_COMMIT   = 1;
    localparam int OPERATION_SNAPSHOT = 2;

    int operation;
    bit operation_back_to_back;
    int operation_kind;

    task automatic commit();
        operation = OPERATION_COMMIT;
        wait (operation == OPERATION_NONE);
    endtask

    task automatic snapshot(input bit back_to_back, output int kind);
        operation_back_to_back = back_to_back;
        operation = OPERATION_SNAPSHOT;
        wait (operation == OPERATION_NONE);
        kind = operation_kind;
    endtask

    initial begin
        operation = OPERATION_NONE;
        forever begin
            wait (operation != OPERATION_NONE);
            if (operation == OPERATION_COMMIT) begin
                commit_transfer();
            end else begin
                snapshot_pass(operation_back_to_back, operation_kind);
            end
            operation = OPERATION_NONE;
        end
    end

    // ======================================================================
    // Waiting
    // ======================================================================

    task automatic cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_locked(input logic [3:0] lanes, input int limit, input string what);
        int waited;
        bit done;
        waited = 0;
        do begin
            done = 1'b1;
            for (int t = 0; t < tributaries; t++) begin
                if (lanes[t] && check_mode[t] != CHECK_LOCKED) begin
                    done = 1'b0;
                end
            end
            if (!done) begin
                cycles(1);
                waited++;
            end
        end while (!done && waited < limit);
        if (!done) begin
            fail($sformatf("%s: tributaries 0x%h not locked within %0d cycles", what, lanes, limit));
        end
    endtask

    // Waits until each lane's active delay has reached its target
    task automatic wait_settled(input logic [3:0] lanes, input int limit, input string what);
        int waited;
        bit done;
        waited = 0;
        do begin
            cycles(1);
            waited++;
            done = 1'b1;
            for (int t = 0; t < tributaries; t++) begin
                if (lanes[t] && (check_mode[t] != CHECK_LOCKED || !lock_settled[t])) begin
                    done = 1'b0;
                end
            end
        end while (!done && waited < limit);
        if (!done) begin
            fail($sformatf("%s: tributaries 0x%h not settled at their targets within %0d cycles", what, lanes, limit));
        end
    endtask

    task automatic check_offsets_agree(input string what);
        longint low;
        longint high;
        low = lock_offset[0];
        high = lock_offset[0];
        for (int t = 1; t < tributaries; t++) begin
            if (lock_offset[t] < low) begin
                low = lock_offset[t];
            end
            if (lock_offset[t] > high) begin
                high = lock_offset[t];
            end
        end
        note($sformatf("%s: word offsets %0d %0d %0d %0d", what,
                       lock_offset[0], lock_offset[1], lock_offset[2], lock_offset[3]));
        if (high - low > 1) begin
            fail($sformatf("%s: word offsets of the tributaries differ by %0d words, more than one",
                           what, high - low));
        end
    endtask

    // ======================================================================
    // Resets
    // ======================================================================

    // Power-up: every reset low and the converters idle. AHB is released
    // first and the reset values are read while the core is still in reset.
    // The bench's settings are committed before the converters start, so
    // that the lanes start on them.
    task automatic power_up(input bit check_reset_values, input int settings_count,
                            input logic [11:0] settings_address [8], input logic [31:0] settings_data [8],
                            input int valid_lead [4]);
        lane_rst_n = 4'h0;
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        for (int t = 0; t < tributaries; t++) begin
            mark_mode[t] = MARK_INVALID;
            valid_from[t] = NEVER;
        end
        clocks_run = 1'b1;
        cycles(24);
        #(0.37);
        lane_rst_n = 4'hF;
        @(negedge hclk);
        hresetn = 1'b1;
        @(posedge hclk);
        if (check_reset_values) begin
            check_register_resets();
        end
        for (int t = 0; t < tributaries; t++) begin
            mark_mode[t] = MARK_UNKNOWN;
        end
        core_release(NEVER);
        cycles(RESET_TRANSFER_CYCLES);
        for (int i = 0; i < settings_count; i++) begin
            reg_write(settings_address[i], settings_data[i]);
        end
        if (settings_count > 0) begin
            commit();
        end

        // The start waits as after a step, with the settings in force then
        u_estimator.restart();

        // Converters start, each after its own lead
        for (int t = 0; t < tributaries; t++) begin
            valid_from[t] = word_next[t] + 4 + valid_lead[t];
            check_seek(t, core_cycle + 600 + valid_lead[t], NEVER, 0);
        end
        fork
            begin
                int lead;
                lead = 0;
                for (int t = 0; t < tributaries; t++) begin
                    if (valid_lead[t] > lead) begin
                        lead = valid_lead[t];
                    end
                end
                cycles(lead + 64);
                for (int t = 0; t < tributaries; t++) begin
                    mark_mode[t] = MARK_NORMAL;
                end
            end
        join_none
    endtask

    // Ends a core reset: the core takes reset values, then the shadows.
    // Checkers wait for the first valid word until the deadline.
    task automatic core_release(input longint seek_cycles);
        longint release_cycle;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(posedge core_clk);
        release_cycle = core_cycle;
        u_tap.ready_low_required = 1'b0;
        u_tap.abort = 1'b0;

        // Reset values first
        core_control = CONTROL_RESET;
        core_base = 32'(DELAY_RESET);
        core_gain = LOOP_GAIN_RESET;
        core_estimator = ESTIMATOR_RESET;
        for (int t = 0; t < tributaries; t++) begin
            core_override[t] = 32'h0;
        end
        u_estimator.set_settings(shadow_estimator, shadow_gain);
        u_estimator.reset_state();
        for (int t = 0; t < tributaries; t++) begin
            change_add(t, DELAY_RESET, CHANGE_REALIGN, release_cycle, release_cycle);
        end
        settings_land(release_cycle, release_cycle + RESET_TRANSFER_CYCLES, 1'b1);
        control_applied = core_control;

        for (int t = 0; t < tributaries; t++) begin
            if (core_control[0] && core_control[4 + t]) begin
                check_seek(t, (seek_cycles == NEVER) ? NEVER : release_cycle + seek_cycles, NEVER, 0);
            end else begin
                check_mode[t] = CHECK_QUIET;
            end
        end
        if (seek_cycles != NEVER) begin
            fork
                begin
                    cycles(64);
                    for (int t = 0; t < tributaries; t++) begin
                        mark_mode[t] = MARK_NORMAL;
                    end
                end
            join_none
        end
    endtask

    // Core reset in mid-traffic, held for the given number of cycles. A
    // snapshot may be offered from before the release, so that a beat waits
    // at the release edge.
    task automatic core_reset_pulse(input int low_cycles, input bit offer_at_release);
        for (int t = 0; t < tributaries; t++) begin
            mark_mode[t] = MARK_UNKNOWN;
        end
        @(negedge core_clk);
        core_rst_n = 1'b0;
        @(posedge core_clk);

        // From the first edge that samples the reset low
        for (int t = 0; t < tributaries; t++) begin
            check_mode[t] = CHECK_QUIET;
            check_relaxed[t] = 1'b0;
        end
        u_tap.ready_low_required = 1'b1;
        u_tap.ready_pending = 1'b0;
        u_tap.abort = 1'b1;
        cycles(3);
        for (int t = 0; t < tributaries; t++) begin
            mark_mode[t] = MARK_INVALID;
        end
        cycles(low_cycles);
        for (int t = 0; t < tributaries; t++) begin
            mark_mode[t] = MARK_UNKNOWN;
        end
        if (offer_at_release) begin
            u_tap.abort = 1'b0;
            fork
                u_tap.offer(128, 127, 1'b1);
            join_none
            cycles(2);
        end
        core_release(800);
    endtask

    // Lane reset of one lane, asynchronous to every clock
    task automatic lane_reset_pulse(input int trib, input int lane_cycles);
        longint reference;
        longint fall_cycle;
        logic [31:0] status;
        reference = lock_offset[trib];
        check_relaxed[trib] = 1'b1;
        #(0.13 + 0.21 * real'(trib));
        lane_rst_n[trib] = 1'b0;
        fall_cycle = core_cycle;

        // Read side stopped within three cycles, plus the two top stages
        cycles(5);
        check_mode[trib] = CHECK_QUIET;
        check_relaxed[trib] = 1'b0;
        u_estimator.restart();

        cycles(lane_cycles / 2);
        reg_read(REG_STATUS, status);
        if (status[trib] !== 1'b0) begin
            fail($sformatf("STATUS reads 0x%08h during the reset of lane %0d, its running bit is set", status, trib));
        end
        #(real'(lane_cycles / 2) * period_ns + 0.29);
        lane_rst_n[trib] = 1'b1;
        check_seek(trib, core_cycle + 400, reference, 2);
        note($sformatf("lane %0d reset from cycle %0d to %0d", trib, fall_cycle, core_cycle));
    endtask

    // AHB reset alone; a write during the reset must not be taken, and the
    // first transfer after it must be served.
    task automatic ahb_reset_pulse(input int low_cycles, input logic [31:0] first_write);
        longint release_cycle;
        logic [31:0] data;
        bit error;
        int waits;
        @(negedge hclk);
        hresetn = 1'b0;
        @(posedge hclk);

        // A write offered to the slave in reset
        u_ahb.offer_write(REG_BASE_DELAY, 32'h0000_1234);
        repeat (low_cycles) @(negedge hclk);
        hresetn = 1'b1;
        @(posedge hclk);
        release_cycle = core_cycle;

        // Shadows back to reset values, then one transfer to the core
        shadow_reset();
        settings_land(release_cycle, release_cycle + RESET_TRANSFER_CYCLES, 1'b0);
        control_prepare();
        commit_writes = 0;

        // First transfer, address phase on the first edge after release
        u_ahb.access(1'b1, REG_LOOP_GAIN, 3'd2, first_write, data, error, waits);
        if (error) begin
            fail("the first AHB write after hresetn gave ERROR");
        end
        shadow_store(REG_LOOP_GAIN, first_write);
        note($sformatf("first write after hresetn took %0d wait states", waits));
        reg_expect(REG_LOOP_GAIN, first_write, MASK_GAIN, "read-back of the first write after hresetn");
        reg_expect(REG_BASE_DELAY, 32'(DELAY_RESET), MASK_DELAY, "BASE_DELAY after a write offered in AHB reset");
        control_followup();
    endtask

    // ======================================================================
    // Register reset values
    // ======================================================================

    task automatic check_register_resets();
        logic [31:0] data;
        reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "reset value of ID");
        reg_expect(REG_CONTROL, CONTROL_RESET, 32'hFFFFFFFF, "reset value of CONTROL");
        reg_read(REG_COMMIT, data);
        if (data[31:1] !== 31'h0) begin
            fail($sformatf("reset value of COMMIT: reads 0x%08h, expected 0 (bit 0 aside)", data));
        end
        reg_expect(REG_CLEAR, 32'h0, 32'hFFFFFFFF, "reset value of CLEAR");
        reg_expect(REG_BASE_DELAY, 32'(DELAY_RESET), 32'hFFFFFFFF, "reset value of BASE_DELAY");
        reg_expect(REG_LOOP_GAIN, LOOP_GAIN_RESET, 32'hFFFFFFFF, "reset value of LOOP_GAIN");
        reg_expect(REG_ESTIMATOR, ESTIMATOR_RESET, 32'hFFFFFFFF, "reset value of ESTIMATOR");
        for (int t = 0; t < tributaries; t++) begin
            reg_expect(REG_OVERRIDE + 12'(4 * t), 32'h0, 32'hFFFFFFFF, "reset value of OVERRIDE");
            reg_expect(REG_LANE + 12'(4 * t), 32'h0, 32'hFFFFFFFF, "reset value of LANE");
            reg_expect(REG_CORRECTION + 12'(4 * t), 32'h0, 32'hFFFFFFFF, "reset value of CORRECTION");
            reg_expect(REG_LAG + 12'(4 * t), 32'h0, 32'hFFFFFFFF, "reset value of LAG");
        end
        reg_expect(REG_STATUS, 32'h0, 32'hFFFFFFFF, "reset value of STATUS");
        reg_expect(REG_SNAPSHOTS, 32'h0, 32'hFFFFFFFF, "reset value of SNAPSHOTS");
    endtask

    // ======================================================================
    // Equalizer model
    // ======================================================================

    localparam int  PULSE_CENTER = 60;
    localparam real PULSE_SIGMA  = 2.0;
    localparam real PULSE_HEIGHT = 12000.0;

    localparam int RESIDUALS = 64;

    real residual_history [RESIDUALS][4];
    int  snapshot_index;
    int  equalizer_lag;

    // Skew of tributary t at the output against XI, in samples, from the
    // applied skews, the delays in force and the word offsets
    function automatic real residual(input int trib);
        return 16.0 * real'(lock_offset[0] - lock_offset[trib])
             + real'(lock_delay[trib] - lock_delay[0]) / 64.0
             + signal_skew[trib] - signal_skew[0];
    endfunction

    function automatic int pulse(input real position);
        real value;
        value = PULSE_HEIGHT * $exp(-0.5 * (position / PULSE_SIGMA) * (position / PULSE_SIGMA));
        return $rtoi(value + 0.5);
    endfunction

    // A tributary that lags XI by e samples shows the XI profile displaced
    // by e taps toward lower tap index.
    function automatic void profiles_for(input real lag [4]);
        for (int t = 0; t < tributaries; t++) begin
            for (int i = 0; i < 128; i++) begin
                snapshot_taps[t][i] = pulse(real'(i - PULSE_CENTER) + lag[t]);
            end
        end
    endfunction

    // Profiles of tributaries that lag XI by the given numbers of samples
    function automatic void profiles_lagging(input real xq, input real yi, input real yq);
        real lag [4];
        lag[0] = 0.0;
        lag[1] = xq;
        lag[2] = yi;
        lag[3] = yq;
        profiles_for(lag);
    endfunction

    // The equalizer has adapted to the present skews
    function automatic void equalizer_catch_up();
        for (int back = 1; back <= equalizer_lag; back++) begin
            for (int t = 0; t < tributaries; t++) begin
                residual_history[(snapshot_index - back + RESIDUALS) % RESIDUALS][t] = (t == 0) ? 0.0 : residual(t);
            end
        end
    endfunction

    function automatic void equalizer_profiles();
        real lag [4];
        int  slot;
        int  source;
        slot = snapshot_index % RESIDUALS;
        for (int t = 0; t < tributaries; t++) begin
            residual_history[slot][t] = (t == 0) ? 0.0 : residual(t);
        end
        source = snapshot_index - equalizer_lag;
        if (source < 0) begin
            source = 0;
        end
        for (int t = 0; t < tributaries; t++) begin
            lag[t] = residual_history[source % RESIDUALS][t];
        end
        profiles_for(lag);
        snapshot_index++;
    endfunction

    // ======================================================================
    // Snapshots and estimator passes
    // ======================================================================

    // Cycles a pass may take once its snapshot is complete
    function automatic int pass_bound(input int state);
        if (state == u_estimator.STATE_ACQUISITION) begin
            return 400 + (2 * u_estimator.span + 1) * 128 * 2 * 13 / 10 + 2000;
        end
        return 400 + 4000;
    endfunction

    // Sends one snapshot from snapshot_taps, runs the model's pass on it
    // and records the target changes it makes.
    int pass_backlog;

    task automatic snapshot_pass(input bit back_to_back, output int kind);
        u_tap.offer(128, 127, back_to_back);
        pass_model(u_tap.last_beat_cycle, kind);
    endtask

    // The model's pass on the snapshot just sent, whose last beat was taken
    // in cycle first
    function automatic void pass_model(input longint first, output int kind);
        int state;
        int old_target [4];
        int bound;
        state = u_estimator.state();
        for (int t = 0; t < tributaries; t++) begin
            old_target[t] = core_target(t);
        end
        kind = u_estimator.pass();
        bound = pass_bound(state) + pass_backlog;
        for (int t = 1; t < tributaries; t++) begin
            if (core_target(t) != old_target[t]) begin
                change_add(t, core_target(t),
                           (kind == u_estimator.PASS_STEPPED) ? CHANGE_EITHER : CHANGE_SLEW,
                           first, first + bound);
            end
        end
    endfunction

    // Waits for the pass of the last snapshot to end. An acquisition pass
    // is followed in STATUS; other passes get their bound.
    task automatic wait_pass(input int kind);
        logic [31:0] status;
        int waited;
        u_tap.wait_ready(20000 + pass_bound(u_estimator.STATE_ACQUISITION));
        if (kind == u_estimator.PASS_ACQUIRED || kind == u_estimator.PASS_STEPPED) begin
            waited = 0;
            do begin
                cycles(64);
                waited += 64;
                reg_read(REG_STATUS, status);
            end while (status[10:9] == 2'd1 && waited < pass_bound(u_estimator.STATE_ACQUISITION));
            cycles(64);
        end else if (kind == u_estimator.PASS_TRACKED) begin
            cycles(1500);
        end else begin
            cycles(16);
        end
    endtask

    // Compares CORRECTION, LAG and the estimator state with the model. On a
    // mismatch the model takes the design's correction, and the lane's new
    // target is given to the checker, so that later passes and the data
    // are checked from where the design stands.
    task automatic check_estimator(input string what);
        logic [31:0] data;
        int          expected_state;
        longint      value;
        int          target;
        for (int t = 1; t < tributaries; t++) begin
            reg_read(REG_CORRECTION + 12'(4 * t), data);
            value = longint'($signed(data[17:0]));
            if (value != u_estimator.correction[t]) begin
                fail($sformatf("%s: CORRECTION_%0d reads %0d, model %0d", what, t, value,
                               u_estimator.correction[t]));
                u_estimator.adopt(t, value);
                target = core_target(t);
                change_add(t, target, CHANGE_EITHER, core_cycle - 2000, core_cycle + 4000);
            end
            if (!u_estimator.lag_unknown[t]) begin
                reg_expect(REG_LAG + 12'(4 * t),
                           {3'b000, 13'(u_estimator.last_error[t]), 8'h00, 8'(u_estimator.last_lag[t])},
                           32'h1FFF00FF, $sformatf("%s: LAG_%0d", what, t));
            end
        end
        expected_state = u_estimator.state();
        reg_read(REG_STATUS, data);
        if (int'(data[10:9]) != expected_state) begin
            fail($sformatf("%s: estimator state %0d in STATUS, model %0d", what, data[10:9], expected_state));
        end
    endtask

    // ======================================================================
    // Latency and throughput
    // ======================================================================

    real latency_cycles [4];

    // With the delay a whole number of words, output word m carries input
    // word m + offset - d/16, so latency is read from the word times.
    task automatic measure_latency(input int words);
        real    total [4];
        real    low;
        real    high;
        longint word;
        int     d;
        for (int t = 0; t < tributaries; t++) begin
            total[t] = 0.0;
        end
        for (int n = 0; n < words; n++) begin
            @(negedge core_clk);
            for (int t = 0; t < tributaries; t++) begin
                d = lock_delay[t] >>> 6;
                if ((lock_delay[t] & 63) != 0 || (d % 16) != 0) begin
                    fail("latency is measured with whole-word delays only");
                end
                word = core_cycle + lock_offset[t] - d / 16;
                total[t] += (core_edge_time - word_time[t][int'(word % HISTORY)]) / period_ns;
            end
        end
        low = 1.0e9;
        high = -1.0e9;
        for (int t = 0; t < tributaries; t++) begin
            latency_cycles[t] = total[t] / real'(words);
            $display("FIGURE latency_t%0d %0d", t, $rtoi(latency_cycles[t] + 0.5));
            note($sformatf("latency of tributary %0d: %0.3f cycles from converter word to output word",
                           t, latency_cycles[t]));
            if (latency_cycles[t] < low) begin
                low = latency_cycles[t];
            end
            if (latency_cycles[t] > high) begin
                high = latency_cycles[t];
            end
        end
        if (high - low >= 2.0) begin
            fail($sformatf("latencies differ by %0.2f cycles with equal delays", high - low));
        end
    endtask

    // ======================================================================
    // Common checks
    // ======================================================================

    task automatic expect_status(input logic [3:0] running, input logic [3:0] slip, input string what);
        logic [31:0] status;
        reg_read(REG_STATUS, status);
        if (status[3:0] !== running || status[7:4] !== slip || status[8] !== 1'b1) begin
            fail($sformatf("%s: STATUS reads 0x%08h, expected running 0x%h, slip 0x%h and the read count running",
                           what, status, running, slip));
        end
    endtask

    // ======================================================================
    // Runs
    // ======================================================================

    logic [11:0] setting_address [8];
    logic [31:0] setting_data [8];
    int          setting_count;

    function automatic void setting(input logic [11:0] address, input logic [31:0] data);
        setting_address[setting_count] = address;
        setting_data[setting_count] = data;
        setting_count++;
    endfunction

    int valid_lead [4];

    task automatic start_default(input bit check_reset_values);
        power_up(check_reset_values, setting_count, setting_address, setting_data, valid_lead);
        wait_locked(4'hF, 1200, "start");
        check_offsets_agree("start");
    endtask

    // Sustained traffic, throughput and latency; the activity for power
    task automatic run_workload();
        longint valid_words;
        int     window;
        real    per_cycle;

        // Equal lane phases: every tributary then has the same word offset
        // and the same latency, since start and read count reach the lanes
        // through equal pipelines.
        signal_scale = 1.15;
        for (int t = 0; t < tributaries; t++) begin
            set_skew(t, 0.25 * real'(t));
            lane_phase[t] = 0.37 * period_ns;
        end
        setting(REG_ESTIMATOR, ESTIMATOR_RESET & ~32'h1);
        start_default(1'b0);
        wait_settled(4'hF, 2000, "start");
        for (int t = 1; t < tributaries; t++) begin
            if (lock_offset[t] != lock_offset[0]) begin
                fail($sformatf("tributary %0d has word offset %0d and XI %0d with equal lane phases",
                               t, lock_offset[t], lock_offset[0]));
            end
        end
        measure_latency(64);

        // Equal fractional delays for the measured window
        for (int t = 0; t < tributaries; t++) begin
            reg_write(REG_OVERRIDE + 12'(4 * t), 32'h8000_5F2B);
        end
        commit();
        wait_settled(4'hF, 2000, "equal fractional delays");

        // A burst of full-scale words, whose interpolation saturates
        for (int t = 0; t < tributaries; t++) begin
            burst_from[t] = word_next[t] + 40;
        end

        // Snapshots keep the link busy; the disabled estimator discards them
        u_tap.ready_high_required = 1'b1;
        u_tap.ready_rule_active = 1'b0;
        fork
            begin
                while (!u_tap.abort) begin
                    for (int t = 0; t < tributaries; t++) begin
                        for (int i = 0; i < 128; i++) begin
                            snapshot_taps[t][i] = random_below(65536);
                        end
                    end
                    u_tap.offer(128, 127, 1'b1);
                end
            end
        join_none

        window = 6000;
        valid_words = 0;
        for (int n = 0; n < window; n++) begin
            @(negedge core_clk);
            for (int t = 0; t < tributaries; t++) begin
                valid_words += out_valid[t];
            end
        end
        u_tap.abort = 1'b1;
        per_cycle = 16.0 * real'(valid_words) / real'(window);
        $display("FIGURE samples_per_cycle %0.2f", per_cycle);
        if (valid_words != 4 * window) begin
            fail($sformatf("%0d of %0d output words valid in the window, all expected", valid_words, 4 * window));
        end
        cycles(200);
        u_tap.abort = 1'b0;
        u_tap.ready_high_required = 1'b0;
    endtask

    // Every lane runs again and none shows a slip: the restarted lane does
    // not raise its flag while it waits to rejoin.
    task automatic restart_status(input int trib);
        logic [31:0] status;
        cycles(STATUS_CYCLES);
        reg_read(REG_STATUS, status);
        if (status[3:0] !== 4'hF || status[8] !== 1'b1 || status[7:4] !== 4'h0) begin
            fail($sformatf("after the restart of lane %0d: STATUS reads 0x%08h, expected every lane and the read count running and no slip",
                           trib, status));
        end
    endtask

    // The driver leaves the words taken at the 6th to 8th lane clock edges
    // after a release open, because its edge count can be one off. Where no
    // lane edge lies within 20 ps of the release the count is exact, so the
    // 6th word is marked as never written and the 7th and 8th as taken.
    task automatic restart_first_word(input int trib, input realtime released);
        longint first;
        int     slot;
        int     edge_number;
        bit     close;
        bit     valid;
        cycles(16);
        first = word_next[trib] - 24;
        close = 1'b0;
        for (longint word = first; word < word_next[trib]; word++) begin
            slot = int'(word % HISTORY);
            if (word_time[trib][slot] > released - 0.02 && word_time[trib][slot] < released + 0.02) begin
                close = 1'b1;
            end
        end
        if (close || mark_mode[trib] != MARK_NORMAL) begin
            note($sformatf("lane %0d: first word after the release left open", trib));
            return;
        end

        edge_number = 0;
        for (longint word = first; word < word_next[trib]; word++) begin
            slot = int'(word % HISTORY);
            if (word_time[trib][slot] > released) begin
                edge_number++;
                valid = word >= valid_from[trib] && word != valid_gap[trib];
                if (word_mark[trib][slot] == WORD_UNKNOWN && edge_number >= 6 && edge_number <= 8) begin
                    word_mark[trib][slot] = (edge_number > 6 && valid) ? WORD_VALID : WORD_INVALID;
                end
            end
        end
        if (edge_number < 9) begin
            fail($sformatf("lane %0d: only %0d words taken since the release", trib, edge_number));
        end
    endtask

    // Words that two lanes hold at one buffer address must have been taken
    // within two words of each other. With equal delays the lanes read the
    // same address in the same cycle.
    task automatic restart_arrival(input int trib);
        longint word;
        longint other_word;
        real    skew;
        real    largest;
        word = word_next[trib] - 8;
        largest = 0.0;
        for (int other = 0; other < tributaries; other++) begin
            if (other != trib) begin
                if (lock_delay[other] != lock_delay[trib]) begin
                    fail($sformatf("after the restart of lane %0d: delays differ, arrival times not compared", trib));
                end
                other_word = word - lock_offset[trib] + lock_offset[other];
                skew = (word_time[trib][int'(word % HISTORY)] - word_time[other][int'(other_word % HISTORY)]) / period_ns;
                largest = (skew > largest) ? skew : largest;
                largest = (-skew > largest) ? -skew : largest;
                if (skew > 2.0 || skew < -2.0) begin
                    fail($sformatf("after the restart of lane %0d: its words arrive %0.2f words from those of lane %0d at the same buffer address, more than two",
                                   trib, skew, other));
                end
            end
        end
        note($sformatf("lane %0d: arrival times at one buffer address within %0.2f words of the other lanes", trib, largest));
    endtask

    // Each reset alone in mid-traffic, with an access right after it
    task automatic run_resets();
        logic [31:0] data;
        int kind;

        // Fixed lane phases. XI takes its words half a word after XQ, so the
        // two-word limit after a restart of XI is met with half a word to
        // spare, and a restart that maps arrival one word later breaks it.
        lane_phase[0] = 0.90 * period_ns;
        lane_phase[1] = 0.38 * period_ns;
        lane_phase[2] = 0.72 * period_ns;
        lane_phase[3] = 0.46 * period_ns;
        note($sformatf("lane phases %0.3f %0.3f %0.3f %0.3f ns", lane_phase[0], lane_phase[1], lane_phase[2],
                       lane_phase[3]));
        start_default(1'b0);
        wait_settled(4'hF, 2000, "start");

        // Lane resets
        for (int t = 0; t < tributaries; t++) begin
            lane_reset_pulse(t, 40 + 12 * t);
            restart_first_word(t, $realtime);
            wait_locked(4'hF, 600, $sformatf("restart of lane %0d", t));
            wait_settled(4'hF, 2000, $sformatf("restart of lane %0d", t));
            note($sformatf("lane %0d back with word offset %0d", t, lock_offset[t]));
            restart_arrival(t);
            restart_status(t);
            cycles(300);
        end

        // Core reset with a snapshot in progress and new settings in the
        // shadows; the core must come back on the shadows.
        reg_write(REG_BASE_DELAY, 32'h0000_6013);
        commit();
        wait_settled(4'hF, 4000, "BASE_DELAY 0x6013");
        reg_write(REG_BASE_DELAY, 32'h0000_5FE5);
        reg_write(REG_OVERRIDE + 12'd8, 32'h8000_6111);
        reg_read(REG_SNAPSHOTS, data);
        equalizer_lag = 0;
        for (int t = 0; t < tributaries; t++) begin
            for (int i = 0; i < 128; i++) begin
                snapshot_taps[t][i] = pulse(real'(i - PULSE_CENTER));
            end
        end
        fork
            u_tap.offer(128, 127, 1'b0);
        join_none
        cycles(70);
        core_reset_pulse(20, 1'b0);

        // A snapshot offered from the first edge after release
        u_tap.gap_percent = 0;
        snapshot(1'b0, kind);
        u_tap.gap_percent = 25;
        wait_locked(4'hF, 1200, "core reset");
        check_offsets_agree("core reset");
        wait_settled(4'hF, 4000, "core reset");
        cycles(STATUS_CYCLES);
        reg_expect(REG_SNAPSHOTS, 32'h0000_0001, 32'h00FF_FFFF,
                   "SNAPSHOTS after a core reset with a snapshot in progress and one after it");
        status_expect(REG_LANE + 12'd8, 32'h0000_6111, 32'h0000_FFFF, "LANE_2 target after the core reset");
        reg_expect(REG_LANE + 12'd0, 32'h0000_5FE5, 32'h0000_FFFF, "LANE_0 target after the core reset");

        // AHB reset alone: the core returns to the reset values
        reg_write(REG_OVERRIDE + 12'd8, 32'h0000_6111);
        commit();
        wait_settled(4'hF, 4000, "release of YI");
        reg_write(REG_BASE_DELAY, 32'h0000_6040);
        commit();
        wait_settled(4'hF, 4000, "BASE_DELAY 0x6040");
        ahb_reset_pulse(6, 32'h0000_2010);
        wait_settled(4'hF, 6000, "AHB reset");
        status_expect(REG_LANE + 12'd0, 32'(DELAY_RESET), 32'h0000_FFFF, "LANE_0 target after the AHB reset");
        reg_read(REG_COMMIT, data);
        if (data[31:16] > 16'd1) begin
            fail($sformatf("COMMIT count %0d after an AHB reset and no commit", data[31:16]));
        end
        cycles(500);
    endtask

    // Delay steps by override and by the loop, realignment and slewing
    task automatic run_delays();
        logic [31:0] lane_before;
        logic [31:0] lane_after;
        int          kind;
        int          own_before [4];
        int          target_before [4];
        int          low_exits [4];
        int          high_exits [4];
        int          overrides [6];
        real         lag [4];
        overrides[0] = 32'h6420;
        overrides[1] = 32'h5DFF;
        overrides[2] = 32'h0000;
        overrides[3] = 32'h5C41;
        overrides[4] = 32'hFFFF;
        overrides[5] = 32'h6007;

        // Tracking from the first pass: no wait, no profile memory
        setting(REG_ESTIMATOR, 32'h0028_0001);
        setting(REG_LOOP_GAIN, 32'h0000_2000);
        start_default(1'b0);
        wait_settled(4'hF, 2000, "start");
        realign_counts("start");

        // Override steps on XQ, each a realignment
        for (int i = 0; i < 6; i++) begin
            reg_read(REG_LANE + 12'd4, lane_before);
            reg_write(REG_OVERRIDE + 12'd4, 32'h8000_0000 | overrides[i]);
            commit();
            wait_settled(4'hF, 3000, $sformatf("override 0x%04h on XQ", overrides[i]));
            cycles(100);
            reg_read(REG_LANE + 12'd4, lane_after);
            if (lane_after[15:0] !== 16'(clamp_delay(overrides[i]))) begin
                fail($sformatf("LANE_1 target 0x%04h after override 0x%04h, expected 0x%04h",
                               lane_after[15:0], overrides[i], clamp_delay(overrides[i])));
            end
            if (lane_after[23:16] !== lane_before[23:16] + 8'd1) begin
                fail($sformatf("LANE_1 realignments went from %0d to %0d for one override step",
                               lane_before[23:16], lane_after[23:16]));
            end
        end

        // Release keeps the target, whatever the new delay field; XI
        // override moves every origin
        reg_write(REG_OVERRIDE + 12'd4, 32'h0000_1234);
        commit();
        wait_settled(4'hF, 3000, "release of XQ");
        reg_expect(REG_CORRECTION + 12'd4, 32'(32'h6007 - DELAY_RESET), 32'h0003FFFF,
                   "CORRECTION_1 after the release of the override");
        reg_write(REG_OVERRIDE, 32'h8000_6222);
        commit();
        wait_settled(4'hF, 3000, "override on XI");
        reg_write(REG_OVERRIDE, 32'h0000_0000);
        commit();
        wait_settled(4'hF, 3000, "release of XI");

        // Origin beyond the delay range: every target is clamped
        reg_write(REG_BASE_DELAY, 32'h0000_FFFF);
        commit();
        wait_settled(4'hF, 3000, "BASE_DELAY 0xFFFF");
        reg_write(REG_BASE_DELAY, 32'(DELAY_RESET));
        commit();
        wait_settled(4'hF, 3000, "BASE_DELAY back to its reset value");
        realign_counts("override and origin steps");

        // XI and YI disabled and enabled again
        reg_write(REG_CONTROL, 32'h0000_00A1);
        commit();
        cycles(300);
        reg_write(REG_CONTROL, 32'h0000_00F1);
        commit();
        wait_locked(4'hF, 600, "XI and YI enabled again");
        wait_settled(4'hF, 3000, "XI and YI enabled again");

        // The checkers do not count a realignment made while they seek, so
        // the counts start again once XI and YI are followed
        realign_restart();

        // Loop-driven slewing: first pass finds every lag 0
        equalizer_lag = 0;
        for (int t = 0; t < tributaries; t++) begin
            lag[t] = 0.0;
        end
        profiles_for(lag);
        snapshot(1'b0, kind);
        wait_pass(kind);
        check_estimator("acquisition with every lag 0");

        // Tracking passes whose errors slew the delays up and down across
        // samples and words; the last two make every tributary but XI leave
        // the fine range at both ends. XI follows T_0 alone and never slews.
        for (int t = 0; t < tributaries; t++) begin
            low_exits[t] = 0;
            high_exits[t] = 0;
        end
        for (int step = 0; step < 6; step++) begin
            for (int t = 0; t < tributaries; t++) begin
                own_before[t] = realign_own[t];
                target_before[t] = core_target(t);
            end
            case (step)
                0: begin lag[1] = 1.5;  lag[2] = -1.0; lag[3] = 0.5;  end
                1: begin lag[1] = -2.0; lag[2] = 1.2;  lag[3] = -0.7; end
                2: begin lag[1] = 0.9;  lag[2] = 0.4;  lag[3] = 2.5;  end
                3: begin lag[1] = -0.3; lag[2] = -2.5; lag[3] = -1.5; end
                4: begin lag[1] = 3.0;  lag[2] = -3.0; lag[3] = 3.0;  end
                default: begin lag[1] = -3.0; lag[2] = 3.0; lag[3] = -3.0; end
            endcase
            if (step == 4) begin
                reg_write(REG_LOOP_GAIN, 32'h0000_FFFF);
                commit();
            end
            profiles_for(lag);
            snapshot(1'b0, kind);
            wait_pass(kind);
            check_estimator($sformatf("tracking pass %0d", step));
            wait_settled(4'hF, 6000, $sformatf("slewing after tracking pass %0d", step));
            fine_range_exits(own_before, target_before, low_exits, high_exits);
        end

        // YQ under override keeps its correction through a pass, and takes
        // the override less the origin on release
        reg_write(REG_LOOP_GAIN, 32'h0000_2010);
        reg_write(REG_OVERRIDE + 12'd12, 32'h8000_6055);
        commit();
        wait_settled(4'hF, 6000, "override on YQ");
        lag[1] = 0.7;
        lag[2] = -0.4;
        lag[3] = 1.1;
        profiles_for(lag);
        snapshot(1'b0, kind);
        wait_pass(kind);
        check_estimator("tracking pass with YQ under override");
        wait_settled(4'hF, 6000, "tracking pass with YQ under override");
        reg_write(REG_OVERRIDE + 12'd12, 32'h0000_6055);
        commit();
        wait_settled(4'hF, 6000, "release of YQ");
        cycles(STATUS_CYCLES);
        check_estimator("release of YQ");
        snapshot(1'b0, kind);
        wait_pass(kind);
        check_estimator("tracking pass after the release of YQ");
        wait_settled(4'hF, 6000, "tracking pass after the release of YQ");

        // Slewing down toward targets below 0x4000, where bit 14 is 0 in
        // every target, unlike the steps above
        reg_write(REG_BASE_DELAY, 32'h0000_2000);
        commit();
        wait_settled(4'hF, 6000, "BASE_DELAY 0x2000");
        for (int t = 0; t < tributaries; t++) begin
            own_before[t] = realign_own[t];
            target_before[t] = core_target(t);
        end
        lag[1] = 1.5;
        lag[2] = 2.0;
        lag[3] = 1.0;
        profiles_for(lag);
        snapshot(1'b0, kind);
        wait_pass(kind);
        check_estimator("tracking pass below 0x4000");
        for (int t = 1; t < tributaries; t++) begin
            if (core_target(t) >= target_before[t] || core_target(t) >= 32'h4000) begin
                fail($sformatf("tributary %0d target moved from 0x%04h to 0x%04h, a step down below 0x4000 is needed",
                               t, target_before[t], core_target(t)));
            end
        end
        wait_settled(4'hF, 6000, "slewing down below 0x4000");
        fine_range_exits(own_before, target_before, low_exits, high_exits);

        // Every slewing tributary left the fine range at both ends, each
        // exit a realignment counted in LANE_t
        realign_counts("slewing out of the fine range");
        for (int t = 1; t < tributaries; t++) begin
            if (low_exits[t] == 0 || high_exits[t] == 0) begin
                fail($sformatf("tributary %0d left the fine range %0d times below FINE_MIN and %0d times above FINE_MAX, at least once at each end is needed",
                               t, low_exits[t], high_exits[t]));
            end
        end
        cycles(300);
    endtask

    // A realignment of its own during a slew is the exit from the fine range
    // at the end toward which the lane slewed, since the lane then stands
    // at its target.
    task automatic fine_range_exits(input int own_before [4], input int target_before [4],
                                    inout int low_exits [4], inout int high_exits [4]);
        for (int t = 1; t < tributaries; t++) begin
            if (realign_own[t] != own_before[t]) begin
                if (core_target(t) < target_before[t]) begin
                    low_exits[t]++;
                    note($sformatf("tributary %0d slewed down from 0x%04h, left the fine range below FINE_MIN and realigned to 0x%04h",
                                   t, target_before[t], core_target(t)));
                end else begin
                    high_exits[t]++;
                    note($sformatf("tributary %0d slewed up from 0x%04h, left the fine range above FINE_MAX and realigned to 0x%04h",
                                   t, target_before[t], core_target(t)));
                end
                u_estimator.step();
            end
        end
    endtask

    // Realignments counted in LANE_t against those the checkers saw, over
    // the span since the previous call
    int lane_realigns [4];
    int seen_realigns [4];

    task automatic realign_counts(input string what);
        logic [31:0] data;
        int          counted;
        int          seen;
        cycles(STATUS_CYCLES);
        for (int t = 0; t < tributaries; t++) begin
            reg_read(REG_LANE + 12'(4 * t), data);
            counted = int'(data[23:16]) - lane_realigns[t];
            seen = realign_seen[t] - seen_realigns[t];
            if (lane_realigns[t] >= 0 && counted != seen) begin
                fail($sformatf("%s: LANE_%0d counted %0d realignments, the output showed %0d",
                               what, t, counted, seen));
            end
            lane_realigns[t] = int'(data[23:16]);
            seen_realigns[t] = realign_seen[t];
        end
    endtask

    task automatic realign_restart();
        for (int t = 0; t < tributaries; t++) begin
            lane_realigns[t] = -1;
        end
        realign_counts("count restart");
    endtask

    // XI moved by OVERRIDE_0 and BASE_DELAY to both ends of the fine range
    localparam int REFERENCE_STEPS = 29;
    localparam int REFERENCE_DWELL = 150;

    localparam int SOURCE_OVERRIDE = 0;
    localparam int SOURCE_BASE     = 1;

    // Runs of invalid words of XI at the port
    bit reference_watch;
    int reference_gap;
    int reference_gaps;

    always @(negedge core_clk) begin
        if (reference_watch) begin
            if (out_valid[0] !== 1'b1) begin
                reference_gap++;
            end else if (reference_gap > 0) begin
                reference_gaps++;
                if (reference_gap != 3) begin
                    fail($sformatf("tributary 0: a realignment cleared out_valid for %0d words, section 3.4 gives three",
                                   reference_gap));
                end
                reference_gap = 0;
            end
        end
    end

    logic [11:0] reference_address [REFERENCE_STEPS];
    logic [31:0] reference_data [REFERENCE_STEPS];
    int          reference_count;

    function automatic void reference_add(input logic [11:0] address, input logic [31:0] data);
        if (reference_count < REFERENCE_STEPS) begin
            reference_address[reference_count] = address;
            reference_data[reference_count] = data;
        end
        reference_count++;
    endfunction

    int reference_done;
    int reference_realigns;
    int reference_ends [2][2];
    int reference_words [2][2];

    task automatic reference_step(input logic [11:0] address, input logic [31:0] data);
        int          source;
        int          old_target;
        int          new_target;
        int          old_coarse;
        int          new_coarse;
        int          expected;
        int          seen_before;
        longint      words_before;
        logic [31:0] lane_before;
        logic [31:0] lane_after;
        int          counted;
        string       what;
        bit          good;

        source = (address == REG_BASE_DELAY) ? SOURCE_BASE : SOURCE_OVERRIDE;
        old_target = core_target(0);
        reg_read(REG_LANE, lane_before);
        reg_write(address, data);
        new_target = target_of(0, shadow_base, shadow_override[0], shadow_override[0]);
        what = $sformatf("%s 0x%08h, XI from 0x%04h to 0x%04h",
                         (source == SOURCE_BASE) ? "BASE_DELAY" : "OVERRIDE_0", data, old_target, new_target);

        // Realignments of XI that the interface requires: 1, none, or -1
        // where it leaves the choice between a realignment and a slew
        if (core_override[0][31] != shadow_override[0][31]) begin
            expected = shadow_override[0][31] ? 1 : -1;
        end else if (shadow_override[0][31] && core_override[0][15:0] != shadow_override[0][15:0]) begin
            expected = 1;
        end else if (base_of(core_base, core_override[0]) != base_of(shadow_base, shadow_override[0])) begin
            expected = -1;
        end else begin
            expected = 0;
        end

        seen_before = realign_seen[0];
        reference_gap = 0;
        reference_gaps = 0;
        reference_watch = 1'b1;
        commit();
        wait_settled(4'hF, 4000, what);
        words_before = words_valid[0];
        cycles(REFERENCE_DWELL);
        reference_watch = 1'b0;
        reg_read(REG_LANE, lane_after);

        good = 1'b1;
        if (reference_gap != 0) begin
            fail($sformatf("%s: out_valid of XI still low %0d words into the new delay", what, reference_gap));
            good = 1'b0;
        end
        if ((expected >= 0 && reference_gaps != expected) || (expected < 0 && reference_gaps > 1)) begin
            fail($sformatf("%s: %0d runs of invalid words on XI, expected %s", what, reference_gaps,
                           (expected < 0) ? "at most one" : $sformatf("%0d", expected)));
            good = 1'b0;
        end
        if (realign_seen[0] - seen_before != reference_gaps) begin
            fail($sformatf("%s: the checker followed %0d realignments of XI, the port showed %0d",
                           what, realign_seen[0] - seen_before, reference_gaps));
            good = 1'b0;
        end
        counted = int'(lane_after[23:16]) - int'(lane_before[23:16]);
        if (counted != reference_gaps) begin
            fail($sformatf("%s: LANE_0 counted %0d realignments, the port showed %0d", what, counted, reference_gaps));
            good = 1'b0;
        end
        if (lane_after[15:0] !== 16'(new_target)) begin
            fail($sformatf("%s: LANE_0 shows target 0x%04h", what, lane_after[15:0]));
            good = 1'b0;
        end
        if (check_mode[0] != CHECK_LOCKED || !lock_settled[0] || lock_delay[0] != new_target
            || words_valid[0] - words_before < REFERENCE_DWELL - 1) begin
            fail($sformatf("%s: XI not followed at the new delay, %0d output words checked", what,
                           words_valid[0] - words_before));
            good = 1'b0;
        end
        if (!good) begin
            return;
        end

        old_coarse = coarse_of(old_target);
        new_coarse = coarse_of(new_target);
        if (new_target == old_target && reference_gaps == 0) begin
            reference_done++;
            note($sformatf("%s: no realignment", what));
            return;
        end
        if (fine_of(new_target, new_coarse) == FINE_MIN) begin
            reference_ends[source][0]++;
        end
        if (fine_of(new_target, new_coarse) == FINE_MAX) begin
            reference_ends[source][1]++;
        end
        if (new_coarse < old_coarse) begin
            reference_words[source][0]++;
        end
        if (new_coarse > old_coarse) begin
            reference_words[source][1]++;
        end
        reference_realigns += reference_gaps;
        reference_done++;
        note($sformatf("%s: c %0d to %0d, f %0d, %0d realignment", what, old_coarse, new_coarse,
                       fine_of(new_target, new_coarse), reference_gaps));
    endtask

    task automatic run_reference();

        // Steps, each with the d, c and f of XI's new target
        reference_count = 0;
        reference_add(REG_OVERRIDE,     32'h8000_6000);   // 384  23  16  in place
        reference_add(REG_OVERRIDE,     32'h8000_0040);   //   1   0   1
        reference_add(REG_OVERRIDE,     32'h8000_003F);   //   1   0   1  clamped, in place
        reference_add(REG_OVERRIDE,     32'h8000_007F);   //   1   0   1
        reference_add(REG_OVERRIDE,     32'h8000_0080);   //   2   0   2
        reference_add(REG_OVERRIDE,     32'h8000_0040);   //   1   0   1
        reference_add(REG_OVERRIDE,     32'h8000_07FF);   //  31   0  31
        reference_add(REG_OVERRIDE,     32'h8000_0800);   //  32   1  16
        reference_add(REG_OVERRIDE,     32'h8000_07FF);   //  31   0  31
        reference_add(REG_OVERRIDE,     32'h8000_C780);   // 798  47  46
        reference_add(REG_OVERRIDE,     32'h8000_FFFF);   // 798  47  46  clamped, in place
        reference_add(REG_OVERRIDE,     32'h8000_C77F);   // 797  47  45
        reference_add(REG_OVERRIDE,     32'h8000_C780);   // 798  47  46
        reference_add(REG_OVERRIDE,     32'h8000_C000);   // 768  47  16
        reference_add(REG_OVERRIDE,     32'h8000_BFFF);   // 767  46  31
        reference_add(REG_OVERRIDE,     32'h8000_C000);   // 768  47  16
        reference_add(REG_OVERRIDE,     32'h8000_C780);   // 798  47  46
        reference_add(REG_OVERRIDE,     32'h8000_0040);   //   1   0   1
        reference_add(REG_BASE_DELAY,   32'h0000_1234);   //   1   0   1  no move
        reference_add(REG_OVERRIDE,     32'h0000_0000);   //  72   3  24  release
        reference_add(REG_BASE_DELAY,   32'h0000_0040);   //   1   0   1
        reference_add(REG_BASE_DELAY,   32'h0000_0041);   //   1   0   1
        reference_add(REG_BASE_DELAY,   32'h0000_C780);   // 798  47  46
        reference_add(REG_BASE_DELAY,   32'h0000_FFFF);   // 798  47  46  clamped, in place
        reference_add(REG_BASE_DELAY,   32'h0000_C77F);   // 797  47  45
        reference_add(REG_BASE_DELAY,   32'h0000_0800);   //  32   1  16
        reference_add(REG_BASE_DELAY,   32'h0000_07FF);   //  31   0  31
        reference_add(REG_BASE_DELAY,   32'h0000_0800);   //  32   1  16
        reference_add(REG_BASE_DELAY,   32'h0000_6000);   // 384  23  16

        reference_done = 0;
        reference_realigns = 0;
        for (int s = 0; s < 2; s++) begin
            for (int e = 0; e < 2; e++) begin
                reference_ends[s][e] = 0;
                reference_words[s][e] = 0;
            end
        end

        start_default(1'b0);
        wait_settled(4'hF, 2000, "start");
        realign_counts("start");
        for (int i = 0; i < reference_count && i < REFERENCE_STEPS; i++) begin
            reference_step(reference_address[i], reference_data[i]);
        end
        realign_counts("steps of XI");

        // Every step must have been reached and checked
        note($sformatf("XI: %0d of %0d steps checked, %0d realignments, f = 1 by OVERRIDE_0 %0d and by BASE_DELAY %0d, f = 46 by OVERRIDE_0 %0d and by BASE_DELAY %0d, coarse down %0d and up %0d",
                       reference_done, reference_count, reference_realigns, reference_ends[SOURCE_OVERRIDE][0],
                       reference_ends[SOURCE_BASE][0], reference_ends[SOURCE_OVERRIDE][1],
                       reference_ends[SOURCE_BASE][1],
                       reference_words[SOURCE_OVERRIDE][0] + reference_words[SOURCE_BASE][0],
                       reference_words[SOURCE_OVERRIDE][1] + reference_words[SOURCE_BASE][1]));
        if (reference_count != REFERENCE_STEPS || reference_done != REFERENCE_STEPS) begin
            fail($sformatf("XI: %0d of %0d steps reached and checked", reference_done, REFERENCE_STEPS));
        end
        for (int s = 0; s < 2; s++) begin
            for (int e = 0; e < 2; e++) begin
                if (reference_ends[s][e] == 0 || reference_words[s][e] == 0) begin
                    fail($sformatf("XI: no checked step by %s to f = %0d or across a word %s",
                                   (s == SOURCE_BASE) ? "BASE_DELAY" : "OVERRIDE_0",
                                   (e == 0) ? FINE_MIN : FINE_MAX, (e == 0) ? "downwards" : "upwards"));
                end
            end
        end
        if (reference_realigns < 18) begin
            fail($sformatf("XI: %0d realignments seen, the override steps alone require 18", reference_realigns));
        end
        cycles(100);
    endtask

    // Acquisition, tracking, skew steps and a lagging equalizer
    task automatic track(input int passes, input string what);
        int kind;
        for (int p = 0; p < passes; p++) begin
            wait_settled(4'hF, 8000, what);
            equalizer_profiles();
            snapshot(1'b0, kind);
            wait_pass(kind);
            check_estimator($sformatf("%s, pass %0d", what, p));
        end
    endtask

    task automatic expect_aligned(input real tolerance, input string what);
        wait_settled(4'hF, 8000, what);
        for (int t = 1; t < tributaries; t++) begin
            note($sformatf("%s: residual skew of tributary %0d is %0.3f samples", what, t, residual(t)));
            if (residual(t) > tolerance || residual(t) < -tolerance) begin
                fail($sformatf("%s: residual skew of tributary %0d is %0.3f samples, more than %0.3f",
                               what, t, residual(t), tolerance));
            end
        end
    endtask

    task automatic run_estimator();
        longint first_correction;
        longint next_correction;
        set_skew(0, 0.0);
        set_skew(1, 3.4);
        set_skew(2, -5.7);
        set_skew(3, 7.25);
        // A span of 8 acts as 40, which the first acquisition needs
        setting(REG_ESTIMATOR, 32'h0008_0211);
        setting(REG_LOOP_GAIN, LOOP_GAIN_RESET);
        start_default(1'b0);
        wait_settled(4'hF, 2000, "start");
        equalizer_lag = 0;

        // Acquisition from the start, then tracking
        track(14, "acquisition and tracking");
        expect_aligned(0.125, "after acquisition and tracking");

        // Small skew step on YI, followed by the loop
        set_skew(2, signal_skew[2] + 0.6);
        track(10, "skew step of 0.6 samples on YI");
        expect_aligned(0.125, "after the skew step on YI");

        // Large step on XQ, long enough ago that the equalizer shows it,
        // then acquisition with the equalizer three snapshots behind the
        // delays and a wait of four: the step is corrected once.
        equalizer_lag = 3;
        set_skew(1, signal_skew[1] - 5.3);
        equalizer_catch_up();
        reg_write(REG_ESTIMATOR, 32'h0028_0403);
        commit();
        track(5, "re-acquisition with wait 4 and equalizer lag 3");
        first_correction = u_estimator.correction[1];
        track(1, "first pass after the wait");
        next_correction = u_estimator.correction[1];
        if (next_correction - first_correction > 32 || first_correction - next_correction > 32) begin
            fail($sformatf("with wait 4 and lag 3 the first pass after the step moved CORRECTION_1 by %0d, the step was applied twice",
                           next_correction - first_correction));
        end
        track(12, "tracking with lag 3");
        expect_aligned(0.25, "after re-acquisition with wait 4");

        // The same with a wait of two, shorter than the lag: the first pass
        // sees the profile from before the step and corrects again. Model
        // and design must agree pass by pass.
        set_skew(3, signal_skew[3] + 4.6);
        equalizer_catch_up();
        reg_write(REG_ESTIMATOR, 32'h0028_0203);
        commit();
        track(12, "re-acquisition with wait 2 and equalizer lag 3");
        equalizer_lag = 0;
        track(6, "tracking after the lag");
        expect_aligned(0.25, "after re-acquisition with wait 2");

        // Restart of YI: the lane is back within two words, and the
        // estimator waits, then acquires it again
        lane_reset_pulse(2, 40);
        wait_locked(4'hF, 600, "restart of YI");
        note($sformatf("lane 2 back with word offset %0d", lock_offset[2]));
        cycles(STATUS_CYCLES);
        check_estimator("after the restart of YI");
        track(10, "acquisition after the restart of YI");
        expect_aligned(0.125, "after the restart of YI");
    endtask

    // Back-pressure, back-to-back snapshots and framing errors
    task automatic run_taplink();
        int  kind;
        int  second_kind;
        real lag [4];
        setting(REG_ESTIMATOR, 32'h0028_0201);
        setting(REG_LOOP_GAIN, 32'h0000_1010);
        start_default(1'b0);
        wait_settled(4'hF, 2000, "start");
        u_tap.gap_percent = 30;
        for (int t = 0; t < tributaries; t++) begin
            lag[t] = 0.0;
        end

        // Two discarded snapshots back to back, then acquisition with every
        // lag 0 and a tracking snapshot sent during its pass
        profiles_for(lag);
        snapshot(1'b1, kind);
        snapshot(1'b1, kind);
        u_tap.wait_ready(1000);
        cycles(100);
        snapshot(1'b1, kind);
        u_tap.wait_ready(1000);
        u_tap.quick_ready_expected = 1'b0;
        lag[1] = 0.8;
        lag[2] = -0.6;
        lag[3] = 0.3;
        profiles_for(lag);
        pass_backlog = pass_bound(u_estimator.STATE_ACQUISITION);
        snapshot(1'b1, second_kind);
        pass_backlog = 0;
        u_tap.wait_ready(20000 + pass_bound(u_estimator.STATE_ACQUISITION));
        note($sformatf("tap_ready was low for up to %0d cycles behind an acquisition pass", u_tap.ready_low_longest));
        u_tap.quick_ready_expected = 1'b1;
        wait_pass(second_kind);
        check_estimator("tracking snapshot queued behind the acquisition pass");
        reg_expect(REG_SNAPSHOTS, 32'h0000_0004, 32'h00FF_FFFF, "SNAPSHOTS after four snapshots");

        // Framing error: tap_last early
        lag[1] = 3.0;
        lag[2] = 3.0;
        lag[3] = 3.0;
        profiles_for(lag);
        u_tap.offer(51, 50, 1'b0);
        lag[1] = -0.4;
        lag[2] = 0.2;
        lag[3] = 0.6;
        profiles_for(lag);
        snapshot(1'b0, kind);
        wait_pass(kind);
        check_estimator("snapshot after an early tap_last");
        reg_expect(REG_SNAPSHOTS, 32'h0001_0005, 32'h00FF_FFFF, "SNAPSHOTS after an early tap_last");

        // tap_last missing on beat 127, so that beats are dropped up to the
        // next tap_last; then tap_last on beat 0 alone and on beat 126
        profiles_for(lag);
        u_tap.offer(131, 130, 1'b0);
        u_tap.offer(1, 0, 1'b0);
        u_tap.offer(127, 126, 1'b0);
        lag[1] = 0.5;
        lag[2] = -0.5;
        lag[3] = 0.0;
        profiles_for(lag);
        snapshot(1'b0, kind);
        wait_pass(kind);
        check_estimator("snapshot after a missing tap_last");
        begin
            logic [31:0] counts;
            reg_read(REG_SNAPSHOTS, counts);
            if (counts[15:0] !== 16'd6 || (counts[23:16] !== 8'd4 && counts[23:16] !== 8'd5)) begin
                fail($sformatf("SNAPSHOTS reads 0x%08h after framing errors, expected 6 taken and 4 or 5 framing errors",
                               counts));
            end
        end

        // Acquisition on exact ties: profiles half a sample apart correlate
        // equally at two lags, and the first maximum in rising lag wins. YQ
        // lies beyond the span and is found at its end.
        reg_write(REG_ESTIMATOR, 32'h0028_0203);
        commit();
        lag[1] = 0.5;
        lag[2] = -0.5;
        lag[3] = -42.0;
        profiles_for(lag);
        snapshot(1'b0, kind);
        wait_pass(kind);
        check_estimator("acquisition on tied correlations");
        for (int n = 0; n < 2; n++) begin
            snapshot(1'b0, kind);
            wait_pass(kind);
        end
        check_estimator("wait after the acquisition step");

        // Lags beyond both ends of the span: XQ's first maximum lies on the
        // last lag of the sweep, +span, and YI's on the first, -span
        reg_write(REG_ESTIMATOR, 32'h0028_0203);
        commit();
        lag[1] = -44.0;
        lag[2] = 44.0;
        lag[3] = 0.0;
        profiles_for(lag);
        snapshot(1'b0, kind);
        wait_pass(kind);
        check_estimator("acquisition with lags beyond both ends of the span");
        for (int n = 0; n < 2; n++) begin
            snapshot(1'b0, kind);
            wait_pass(kind);
        end
        check_estimator("wait after the steps to both ends of the span");

        // Tracking errors beyond both limits: XQ's and YI's profiles five
        // times as high
        lag[1] = 1.0;
        lag[2] = -1.0;
        lag[3] = -0.2;
        profiles_for(lag);
        for (int i = 0; i < 128; i++) begin
            snapshot_taps[1][i] = 5 * snapshot_taps[1][i];
            snapshot_taps[2][i] = 5 * snapshot_taps[2][i];
        end
        snapshot(1'b0, kind);
        wait_pass(kind);
        check_estimator("tracking error at its limit");

        // No XI profile: tracking gives no error, acquisition takes no step
        for (int i = 0; i < 128; i++) begin
            snapshot_taps[0][i] = 0;
        end
        snapshot(1'b0, kind);
        wait_pass(kind);
        check_estimator("tracking without an XI profile");
        reg_write(REG_ESTIMATOR, 32'h0028_0203);
        commit();
        snapshot(1'b0, kind);
        wait_pass(kind);
        for (int t = 1; t < tributaries; t++) begin
            reg_expect(REG_CORRECTION + 12'(4 * t), 32'(u_estimator.correction[t]), 32'h0003FFFF,
                       "acquisition without an XI profile takes no step");
        end

        // Acquisition again, with every lag 0, brings model and design to
        // tracking whatever the pass without a profile did
        reg_write(REG_ESTIMATOR, 32'h0028_0203);
        commit();
        lag[1] = 0.0;
        lag[2] = 0.0;
        lag[3] = 0.0;
        profiles_for(lag);
        snapshot(1'b0, kind);
        wait_pass(kind);
        check_estimator("acquisition with every lag 0");

        // Estimator disabled: the link never stops
        reg_write(REG_ESTIMATOR, 32'h0028_0200);
        commit();
        cycles(50);
        u_tap.ready_high_required = 1'b1;
        u_tap.ready_rule_active = 1'b0;
        for (int n = 0; n < 4; n++) begin
            snapshot(1'b1, kind);
        end
        u_tap.idle();
        cycles(STATUS_CYCLES);
        u_tap.ready_high_required = 1'b0;
        u_tap.ready_rule_active = 1'b1;
        begin
            logic [31:0] counts;
            reg_read(REG_SNAPSHOTS, counts);
            if (counts[15:0] !== 16'd20) begin
                fail($sformatf("SNAPSHOTS counts %0d snapshots, expected 20", counts[15:0]));
            end
        end

        // Enabled again: acquisition after a wait
        reg_write(REG_ESTIMATOR, 32'h0028_0201);
        commit();
        cycles(STATUS_CYCLES);
        check_estimator("estimator enabled again");
        cycles(200);
    endtask

    // Register access rules, transfers and commits around resets
    task automatic run_ahb();
        logic [31:0] data;
        logic [31:0] count_before;
        bit          error;
        int          waits;
        logic [11:0] unmapped [6];
        logic [11:0] read_only [6];
        unmapped[0] = 12'h01C;
        unmapped[1] = 12'h030;
        unmapped[2] = 12'h048;
        unmapped[3] = 12'h04C;
        unmapped[4] = 12'h080;
        unmapped[5] = 12'hFFC;
        read_only[0] = REG_ID;
        read_only[1] = REG_STATUS;
        read_only[2] = REG_SNAPSHOTS;
        read_only[3] = REG_LANE + 12'd4;
        read_only[4] = REG_CORRECTION + 12'd8;
        read_only[5] = REG_LAG + 12'd12;

        start_default(1'b1);
        wait_settled(4'hF, 2000, "start");
        expect_status(4'hF, 4'h0, "after the start");

        // Access types of the settings registers
        for (int t = 0; t < tributaries; t++) begin
            reg_write(REG_OVERRIDE + 12'(4 * t), 32'h7FFF_5A5A ^ 32'(t));
            reg_expect(REG_OVERRIDE + 12'(4 * t), 32'h7FFF_5A5A ^ 32'(t), MASK_OVERRIDE, "OVERRIDE read-back");
            reg_write(REG_OVERRIDE + 12'(4 * t), 32'h0);
        end
        reg_write(REG_LOOP_GAIN, 32'hFFFF_A55A);
        reg_expect(REG_LOOP_GAIN, 32'h0000_A55A, MASK_GAIN, "LOOP_GAIN read-back");
        reg_write(REG_LOOP_GAIN, LOOP_GAIN_RESET);
        reg_write(REG_ESTIMATOR, 32'hFFFF_FFFD);
        reg_expect(REG_ESTIMATOR, 32'hFFFF_FFFD, MASK_ESTIMATOR, "ESTIMATOR read-back");
        reg_write(REG_ESTIMATOR, ESTIMATOR_RESET);
        reg_write(REG_BASE_DELAY, 32'hFFFF_6001);
        reg_expect(REG_BASE_DELAY, 32'h0000_6001, MASK_DELAY, "BASE_DELAY read-back");
        reg_write(REG_BASE_DELAY, 32'(DELAY_RESET));
        reg_expect(REG_CONTROL, CONTROL_RESET, MASK_CONTROL, "CONTROL read-back");

        // ERROR responses change nothing
        for (int i = 0; i < 6; i++) begin
            reg_expect_error(1'b0, unmapped[i], 3'd2, "unmapped address");
            reg_expect_error(1'b1, unmapped[i], 3'd2, "unmapped address");
        end
        for (int i = 0; i < 6; i++) begin
            reg_read(read_only[i], data);
            reg_expect_error(1'b1, read_only[i], 3'd2, "write to a read-only register");
        end
        reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
        reg_expect_error(1'b1, REG_BASE_DELAY + 12'd2, 3'd2, "unaligned address");
        reg_expect_error(1'b0, REG_BASE_DELAY + 12'd1, 3'd2, "unaligned address");
        reg_expect_error(1'b1, REG_BASE_DELAY, 3'd1, "16-bit transfer");
        reg_expect_error(1'b1, REG_BASE_DELAY, 3'd0, "8-bit transfer");
        reg_expect_error(1'b0, REG_CONTROL, 3'd1, "16-bit transfer");
        reg_expect(REG_BASE_DELAY, 32'(DELAY_RESET), 32'hFFFFFFFF, "BASE_DELAY after ERROR writes");

        // Wait states: a settings write during a transfer waits, reads and
        // idle writes do not
        reg_read(REG_COMMIT, count_before);
        reg_write(REG_BASE_DELAY, 32'h0000_6020);
        if (u_ahb.last_waits != 0) begin
            fail($sformatf("idle settings write took %0d wait states", u_ahb.last_waits));
        end
        settings_land(core_cycle, NEVER, 1'b0);
        u_ahb.access(1'b1, REG_COMMIT, 3'd2, 32'h1, data, error, waits);
        u_ahb.access(1'b1, REG_BASE_DELAY, 3'd2, 32'h0000_6030, data, error, waits);
        shadow_store(REG_BASE_DELAY, 32'h0000_6030);
        if (waits == 0) begin
            fail("settings write during a transfer took no wait state");
        end
        note($sformatf("settings write during a transfer took %0d wait states", waits));
        reg_read(REG_COMMIT, data);
        if (data[0]) begin
            fail("COMMIT bit 0 still 1 after a settings write that waited for the transfer");
        end
        for (int t = 0; t < tributaries; t++) begin
            change_close(t, core_cycle + SETTLE_CYCLES);
        end
        commit_writes++;
        wait_settled(4'hF, 4000, "BASE_DELAY 0x6020");
        cycles(200);
        status_expect(REG_LANE, 32'h0000_6020, 32'h0000_FFFF, "LANE_0 target before the next commit");

        // COMMIT reads 1 while in flight, and a read then takes no wait state
        settings_land(core_cycle, NEVER, 1'b0);
        u_ahb.access(1'b1, REG_COMMIT, 3'd2, 32'h1, data, error, waits);
        u_ahb.access(1'b0, REG_COMMIT, 3'd2, 32'h0, data, error, waits);
        if (!data[0]) begin
            fail("COMMIT bit 0 reads 0 right after a commit, expected 1 while in flight");
        end
        if (waits != 0) begin
            fail($sformatf("read during a transfer took %0d wait states", waits));
        end
        commit_writes++;
        do begin
            reg_read(REG_COMMIT, data);
        end while (data[0]);
        for (int t = 0; t < tributaries; t++) begin
            change_close(t, core_cycle + SETTLE_CYCLES);
        end
        wait_settled(4'hF, 4000, "BASE_DELAY 0x6030");

        // COMMIT during a transfer waits, then starts a second one
        settings_land(core_cycle, NEVER, 1'b0);
        u_ahb.access(1'b1, REG_COMMIT, 3'd2, 32'h1, data, error, waits);
        u_ahb.access(1'b1, REG_COMMIT, 3'd2, 32'h1, data, error, waits);
        if (waits == 0) begin
            fail("COMMIT during a transfer took no wait state");
        end
        commit_writes += 2;
        do begin
            reg_read(REG_COMMIT, data);
        end while (data[0]);
        for (int t = 0; t < tributaries; t++) begin
            change_close(t, core_cycle + SETTLE_CYCLES);
        end
        if (data[31:16] !== count_before[31:16] + 16'd4) begin
            fail($sformatf("COMMIT count went from %0d to %0d over four commits",
                           count_before[31:16], data[31:16]));
        end

        // CLEAR is applied once and reads 0 after its transfer
        reg_write(REG_CLEAR, 32'h0000_001F);
        reg_expect(REG_CLEAR, 32'h0000_001F, MASK_CLEAR, "CLEAR before its transfer");
        commit();
        reg_expect(REG_CLEAR, 32'h0, MASK_CLEAR, "CLEAR after its transfer");
        cycles(STATUS_CYCLES);
        reg_expect(REG_SNAPSHOTS, 32'h0, 32'h00FF_FFFF, "SNAPSHOTS after CLEAR");
        reg_expect(REG_LANE, 32'h0, 32'h00FF_0000, "LANE_0 realignments after CLEAR");
        reg_write(REG_ESTIMATOR, ESTIMATOR_RESET | 32'h2);
        commit();
        reg_expect(REG_ESTIMATOR, ESTIMATOR_RESET, MASK_ESTIMATOR, "ESTIMATOR.acquire after its transfer");

        // Core resets after an odd and after an even number of commits
        // since the AHB reset
        reg_write(REG_OVERRIDE + 12'd12, 32'h8000_6101);
        commit();
        if (commit_writes % 2 == 0) begin
            commit();
        end
        reg_write(REG_BASE_DELAY, 32'h0000_5FC0);
        core_reset_pulse(12, 1'b0);
        wait_locked(4'hF, 1200, "core reset after an odd number of commits");
        wait_settled(4'hF, 4000, "core reset after an odd number of commits");
        status_expect(REG_LANE, 32'h0000_5FC0, 32'h0000_FFFF, "LANE_0 target after a core reset");
        reg_expect(REG_LANE + 12'd12, 32'h0000_6101, 32'h0000_FFFF, "LANE_3 target after a core reset");

        reg_write(REG_OVERRIDE + 12'd12, 32'h8000_5F00);
        commit();
        reg_write(REG_BASE_DELAY, 32'h0000_6044);
        commit();
        if (commit_writes % 2 == 1) begin
            commit();
        end
        reg_write(REG_OVERRIDE + 12'd4, 32'h8000_6300);
        core_reset_pulse(9, 1'b0);
        wait_locked(4'hF, 1200, "core reset after an even number of commits");
        wait_settled(4'hF, 4000, "core reset after an even number of commits");
        status_expect(REG_LANE + 12'd4, 32'h0000_6300, 32'h0000_FFFF, "LANE_1 target after a core reset");
        check_offsets_agree("core reset after an even number of commits");

        // AHB resets after an odd and after an even number of commits
        reg_write(REG_OVERRIDE + 12'd4, 32'h0000_6300);
        reg_write(REG_OVERRIDE + 12'd12, 32'h0000_5F00);
        commit();
        wait_settled(4'hF, 4000, "overrides released");
        reg_write(REG_BASE_DELAY, 32'h0000_6050);
        commit();
        if (commit_writes % 2 == 0) begin
            commit();
        end
        ahb_reset_pulse(5, 32'h0000_1122);
        wait_settled(4'hF, 6000, "AHB reset after an odd number of commits");
        status_expect(REG_LANE, 32'(DELAY_RESET), 32'h0000_FFFF, "LANE_0 target after an AHB reset");
        reg_write(REG_BASE_DELAY, 32'h0000_5FF0);
        commit();
        reg_write(REG_BASE_DELAY, 32'h0000_6008);
        commit();
        reg_read(REG_COMMIT, data);
        if (data[31:16] > 16'd3 || data[31:16] < 16'd2) begin
            fail($sformatf("COMMIT count %0d after an AHB reset and two commits, expected 2 or 3", data[31:16]));
        end
        ahb_reset_pulse(7, 32'h0000_1234);
        wait_settled(4'hF, 6000, "AHB reset after an even number of commits");
        status_expect(REG_LANE, 32'(DELAY_RESET), 32'h0000_FFFF, "LANE_0 target after an AHB reset");
        check_register_shadows("after the AHB reset");
        cycles(300);
    endtask

    task automatic check_register_shadows(input string what);
        reg_expect(REG_CONTROL, shadow_control, 32'hFFFFFFFF, what);
        reg_expect(REG_BASE_DELAY, shadow_base, 32'hFFFFFFFF, what);
        reg_expect(REG_ESTIMATOR, shadow_estimator, 32'hFFFFFFFF, what);
        for (int t = 0; t < tributaries; t++) begin
            reg_expect(REG_OVERRIDE + 12'(4 * t), shadow_override[t], 32'hFFFFFFFF, what);
        end
    endtask

    // Slowly moving lane clock phases
    task automatic run_drift();
        logic [31:0] lane_status [4];
        logic [31:0] data;
        int          reference [4];
        int          occupancy;
        for (int t = 0; t < tributaries; t++) begin
            setting(REG_OVERRIDE + 12'(4 * t), 32'h8000_5E31 + 32'(7 * t));
        end
        setting(REG_ESTIMATOR, ESTIMATOR_RESET & ~32'h1);
        start_default(1'b0);
        wait_settled(4'hF, 2000, "start");

        // Phases start to wander once the lanes are aligned
        for (int t = 0; t < tributaries; t++) begin
            drift_from[t] = word_next[t] + 2;
            drift_cycles[t] = 1500.0 + 350.0 * real'(t);
            drift_ns[t] = 1.1 + 0.1 * real'(t);
        end
        for (int t = 0; t < tributaries; t++) begin
            reg_read(REG_LANE + 12'(4 * t), lane_status[t]);
            reference[t] = int'(lane_status[t][29:24]);
        end
        for (int n = 0; n < 24; n++) begin
            cycles(800);
            reg_read(REG_STATUS, data);
            if (data[7:4] !== 4'h0) begin
                fail($sformatf("slip flags 0x%h set by a phase drift within the margin", data[7:4]));
            end
            for (int t = 0; t < tributaries; t++) begin
                reg_read(REG_LANE + 12'(4 * t), lane_status[t]);
                occupancy = int'(lane_status[t][29:24]);
                if (occupancy > reference[t] + 4 || occupancy < reference[t] - 4) begin
                    fail($sformatf("lane %0d occupancy %0d, started at %0d", t, occupancy, reference[t]));
                end
            end
        end
        for (int t = 0; t < tributaries; t++) begin
            if (lock_count[t] != 1) begin
                fail($sformatf("tributary %0d lost its word alignment during the drift", t));
            end
        end

        // YQ's clock then runs 0.9 % fast until its phase has moved by more
        // than the margin: only its slip flag rises. Its output is not
        // checked from here on.
        check_mode[3] = CHECK_IDLE;
        creep_ns[3] = -0.008;
        cycles(900);
        creep_ns[3] = 0.0;
        cycles(STATUS_CYCLES);
        reg_read(REG_STATUS, data);
        if (data[7:4] !== 4'h8) begin
            fail($sformatf("slip flags 0x%h after YQ moved 8 ns, expected YQ's alone", data[7:4]));
        end

        // Clearing YQ's flag while its lane is still outside the margin
        // leaves the flag set
        reg_write(REG_CLEAR, 32'h8);
        commit();
        cycles(STATUS_CYCLES);
        reg_read(REG_STATUS, data);
        if (data[7:4] !== 4'h8) begin
            fail($sformatf("slip flags 0x%h after YQ's CLEAR while it is still outside the margin, expected 0x8",
                           data[7:4]));
        end

        // The other lanes slip the same way, then every lane moves back
        // into the margin. The flags are sticky until their own CLEAR bit.
        for (int t = 0; t < tributaries - 1; t++) begin
            check_mode[t] = CHECK_IDLE;
            creep_ns[t] = -0.008;
        end
        cycles(900);
        for (int t = 0; t < tributaries; t++) begin
            creep_ns[t] = 0.008;
        end
        cycles(900);
        for (int t = 0; t < tributaries; t++) begin
            creep_ns[t] = 0.0;
        end
        cycles(STATUS_CYCLES);
        for (int t = 0; t < tributaries; t++) begin
            reg_read(REG_LANE + 12'(4 * t), lane_status[t]);
            occupancy = int'(lane_status[t][29:24]);
            if (occupancy > reference[t] + 4 || occupancy < reference[t] - 4) begin
                fail($sformatf("lane %0d occupancy %0d after it moved back, started at %0d", t, occupancy, reference[t]));
            end
        end
        reg_read(REG_STATUS, data);
        if (data[7:4] !== 4'hF) begin
            fail($sformatf("slip flags 0x%h after every lane moved 8 ns and back, expected all four", data[7:4]));
        end
        for (int t = 0; t < tributaries; t++) begin
            reg_write(REG_CLEAR, 32'h1 << t);
            commit();
            cycles(STATUS_CYCLES);
            reg_read(REG_STATUS, data);
            if (data[7:4] !== 4'(4'hE << t)) begin
                fail($sformatf("slip flags 0x%h after CLEAR bit %0d, expected 0x%h", data[7:4], t, 4'(4'hE << t)));
            end
        end

        // Every lane is back at its word offset
        for (int t = 0; t < tributaries; t++) begin
            check_seek(t, core_cycle + 400, lock_offset[t], 0);
        end
        wait_locked(4'hF, 600, "lanes moved back into the margin");
        cycles(300);
    endtask

    // Lanes that start apart, gaps in adc_valid and a restart by CONTROL
    task automatic run_start();
        longint gap;
        valid_lead[2] = 30;
        setting(REG_ESTIMATOR, ESTIMATOR_RESET & ~32'h1);
        setting(REG_OVERRIDE + 12'd12, 32'h8000_5F19);
        start_default(1'b0);
        wait_settled(4'hF, 2000, "start");

        // One-word gaps on XQ and on YQ, whose delay has a fraction
        gap = word_next[1] + 40;
        valid_gap[1] = gap;
        valid_gap[3] = word_next[3] + 57;
        cycles(300);
        for (int t = 0; t < tributaries; t++) begin
            if (lock_count[t] != 1) begin
                fail($sformatf("tributary %0d lost its word alignment at a gap in adc_valid", t));
            end
        end

        // Whole block stopped and started again
        reg_write(REG_CONTROL, 32'h0000_00F0);
        commit();
        cycles(300);
        reg_write(REG_CONTROL, 32'h0000_00F1);
        commit();
        wait_locked(4'hF, 1200, "restart by CONTROL.enable");
        check_offsets_agree("restart by CONTROL.enable");
        wait_settled(4'hF, 2000, "restart by CONTROL.enable");
        valid_gap[2] = word_next[2] + 33;
        cycles(1200);
    endtask

    // ======================================================================
    // Requests that meet
    // ======================================================================

    localparam logic [31:0] GAIN_LOW  = 32'h0000_1010;
    localparam logic [31:0] GAIN_HIGH = 32'h0000_2840;

    localparam int GAIN_NEW   = 0;
    localparam int GAIN_MIXED = 1;
    localparam int GAIN_OLD   = 2;

    // First hclk edge after the last beat at which the sweep commits a new
    // gain, and the number of passes it may take
    localparam int SWEEP_FIRST  = 248;
    localparam int SWEEP_PASSES = 12;

    // The tap handshake on the coming core edge: a beat is offered, and is
    // taken or waits
    task automatic expect_beat(input bit taken, input string what);
        bit ready;
        #(period_ns / 2.0 - 0.05);
        ready = (tap_ready === 1'b1);
        if (tap_valid !== 1'b1 || ready != taken) begin
            fail($sformatf("tap_valid %0b and tap_ready %0b %s, a beat must %s", tap_valid, ready, what,
                           taken ? "be taken" : "wait"));
        end
    endtask

    // The pass from the snapshot whose last beat was taken in cycle first
    // has ended, and its results have reached the status copies
    task automatic wait_tracked(input longint first);
        while (core_cycle < first + 1400) begin
            cycles(1);
        end
        cycles(STATUS_CYCLES);
    endtask

    // Which gains a tracking pass used, from the corrections it left. The
    // model keeps the design's result.
    task automatic gains_used(input logic [31:0] old_gain, input logic [31:0] new_gain,
                              input longint integral_held [4], output int outcome);
        logic [31:0] data;
        longint      value;
        int          found;
        outcome = -1;
        for (int t = 1; t < tributaries; t++) begin
            reg_read(REG_CORRECTION + 12'(4 * t), data);
            value = longint'($signed(data[17:0]));
            found = -1;
            if (value == u_estimator.track_with(t, integral_held[t], new_gain[7:0], new_gain[15:8], 1'b0)) begin
                found = GAIN_NEW;
                void'(u_estimator.track_with(t, integral_held[t], new_gain[7:0], new_gain[15:8], 1'b1));
            end else if (value == u_estimator.track_with(t, integral_held[t], old_gain[7:0], new_gain[15:8], 1'b0)) begin
                found = GAIN_MIXED;
                void'(u_estimator.track_with(t, integral_held[t], old_gain[7:0], new_gain[15:8], 1'b1));
            end else if (value == u_estimator.track_with(t, integral_held[t], old_gain[7:0], old_gain[15:8], 1'b0)) begin
                found = GAIN_OLD;
                void'(u_estimator.track_with(t, integral_held[t], old_gain[7:0], old_gain[15:8], 1'b1));
            end
            if (found < 0) begin
                fail($sformatf("CORRECTION_%0d reads %0d, which neither LOOP_GAIN 0x%04h nor 0x%04h nor their mix gives",
                               t, value, old_gain[15:0], new_gain[15:0]));
                u_estimator.adopt(t, value);
            end else if (t > 1 && found != outcome) begin
                fail($sformatf("tributary %0d used other gains than XQ in the same pass", t));
            end
            if (t == 1) begin
                outcome = found;
            end
        end
    endtask

    // Settings that reach the estimator during a pass, a lane restart
    // during a pass, and overrides against the loop
    task automatic run_collide();
        int          kind;
        longint      first;
        longint      integral_held [4];
        logic [31:0] old_gain;
        logic [31:0] new_gain;
        logic [31:0] data;
        logic [31:0] correction_now;
        int          outcome;
        int          outcome_last;
        bit          mixed_seen;
        int          delay_before;
        int          seen_before;
        int          waited;

        // Tracking with no wait and no profile memory
        setting(REG_ESTIMATOR, 32'h0028_0001);
        setting(REG_LOOP_GAIN, GAIN_LOW);
        start_default(1'b0);
        wait_settled(4'hF, 2000, "start");
        u_tap.gap_percent = 0;
        profiles_lagging(0.0, 0.0, 0.0);
        snapshot(1'b0, kind);
        wait_pass(kind);
        check_estimator("acquisition with every lag 0");

        // A gain that reaches the core early in a tracking pass is used by it
        profiles_lagging(0.8, -0.6, 0.3);
        u_tap.offer(128, 127, 1'b0);
        first = u_tap.last_beat_cycle;
        reg_write(REG_LOOP_GAIN, GAIN_HIGH);
        commit();
        pass_model(first, kind);
        wait_pass(kind);
        check_estimator("LOOP_GAIN committed early in a tracking pass");

        // An override on YI that lands during a pass: the pass leaves YI's
        // correction as it was
        profiles_lagging(-0.5, 0.9, -0.4);
        u_tap.offer(128, 127, 1'b0);
        first = u_tap.last_beat_cycle;
        reg_write(REG_OVERRIDE + 12'd8, 32'h8000_6123);
        commit();
        pass_model(first, kind);
        wait_pass(kind);
        check_estimator("override on YI during a tracking pass");
        wait_settled(4'hF, 6000, "override on YI during a tracking pass");

        // YI's override released during a pass: the release sets YI's
        // integrator, and the pass then adds its update
        profiles_lagging(0.4, -0.8, 0.5);
        u_tap.offer(128, 127, 1'b0);
        first = u_tap.last_beat_cycle;
        reg_write(REG_OVERRIDE + 12'd8, 32'h0000_6123);
        commit();
        pass_model(first, kind);
        wait_pass(kind);
        check_estimator("release of YI during a tracking pass");
        wait_settled(4'hF, 6000, "release of YI during a tracking pass");

        // An override on XQ while the loop slews XQ's delay. The realignment
        // to the override ends the slew.
        profiles_lagging(1.5, 0.0, 0.2);
        delay_before = lock_delay[1];
        seen_before = realign_seen[1];
        snapshot(1'b0, kind);
        waited = 0;
        while (lock_delay[1] == delay_before && waited < 3000) begin
            cycles(1);
            waited++;
        end
        if (lock_delay[1] - core_target(1) < 100 && core_target(1) - lock_delay[1] < 100) begin
            fail($sformatf("XQ is at 0x%04h, too near its target 0x%04h to be slewing when the override lands",
                           lock_delay[1], core_target(1)));
        end
        reg_write(REG_OVERRIDE + 12'd4, 32'h8000_5F80);
        commit();
        wait_settled(4'hF, 6000, "override on XQ while it slews");
        if (realign_seen[1] != seen_before + 1) begin
            fail($sformatf("XQ realigned %0d times for one override during its slew", realign_seen[1] - seen_before));
        end
        status_expect(REG_LANE + 12'd4, 32'h0000_5F80, 32'h0000_FFFF, "LANE_1 target after an override during its slew");

        // XQ's override released with a new origin in one transfer: XQ takes
        // the override delay less the new origin, and stays put
        reg_write(REG_OVERRIDE + 12'd4, 32'h0000_5F80);
        reg_write(REG_BASE_DELAY, 32'h0000_6020);
        commit();
        wait_settled(4'hF, 6000, "release of XQ with a new origin");
        cycles(STATUS_CYCLES);
        check_estimator("release of XQ with a new origin");
        reg_expect(REG_LANE + 12'd4, 32'h0000_5F80, 32'h0000_FFFF, "LANE_1 target after its release with a new origin");

        // LOOP_GAIN committed ever later in a tracking pass. The outcome
        // moves from the new gains to the old ones, through one pass with
        // the old kp and the new ki, which are loaded eight cycles apart.
        // The tributaries' outputs are not followed meanwhile.
        for (int t = 1; t < tributaries; t++) begin
            check_mode[t] = CHECK_IDLE;
        end
        profiles_lagging(1.0, -0.7, 0.4);
        outcome_last = GAIN_NEW;
        mixed_seen = 1'b0;
        for (int n = 0; n < SWEEP_PASSES && outcome_last != GAIN_OLD; n++) begin
            old_gain = core_gain;
            new_gain = (old_gain == GAIN_LOW) ? GAIN_HIGH : GAIN_LOW;
            for (int t = 1; t < tributaries; t++) begin
                integral_held[t] = u_estimator.integral[t];
            end
            u_tap.offer(128, 127, 1'b0);
            first = u_tap.last_beat_cycle;
            kind = u_estimator.pass();
            repeat (SWEEP_FIRST + n) @(posedge hclk);
            reg_write(REG_LOOP_GAIN, new_gain);
            commit();
            wait_tracked(first);
            gains_used(old_gain, new_gain, integral_held, outcome);
            check_estimator($sformatf("LOOP_GAIN committed %0d hclk cycles after the snapshot", SWEEP_FIRST + n));
            note($sformatf("LOOP_GAIN committed %0d hclk cycles after the snapshot: %s", SWEEP_FIRST + n,
                           (outcome == GAIN_NEW) ? "new gains" : (outcome == GAIN_MIXED) ? "old kp with new ki" : "old gains"));
            if (n == 0 && outcome != GAIN_NEW) begin
                fail("the gain sweep began after the pass had loaded its gains");
            end
            if (outcome >= 0 && outcome < outcome_last) begin
                fail("a later LOOP_GAIN commit reached an earlier part of the pass");
            end
            if (outcome == GAIN_MIXED) begin
                mixed_seen = 1'b1;
            end
            if (outcome >= 0) begin
                outcome_last = outcome;
            end
        end
        if (outcome_last != GAIN_OLD) begin
            fail($sformatf("LOOP_GAIN committed %0d hclk cycles after the snapshot still reached the pass",
                           SWEEP_FIRST + SWEEP_PASSES - 1));
        end
        if (!mixed_seen) begin
            fail("no pass took kp and ki from different LOOP_GAIN settings");
        end

        // A new origin realigns every lane, and the checkers follow them
        // again from their word offsets
        reg_write(REG_BASE_DELAY, 32'h0000_6100);
        commit();
        for (int t = 1; t < tributaries; t++) begin
            check_seek(t, core_cycle + 800, lock_offset[t], 0);
        end
        wait_locked(4'hF, 1200, "new origin after the gain sweep");
        wait_settled(4'hF, 6000, "new origin after the gain sweep");

        // ESTIMATOR.acquire during a tracking pass: the pass ends as it
        // began, and acquisition follows without a wait
        profiles_lagging(-0.3, 0.5, -0.6);
        u_tap.offer(128, 127, 1'b0);
        pass_model(u_tap.last_beat_cycle, kind);
        reg_write(REG_ESTIMATOR, 32'h0028_0003);
        commit();
        wait_pass(kind);
        check_estimator("ESTIMATOR.acquire during a tracking pass");

        // Estimator disabled during an acquisition pass: the pass ends with
        // no result, so the next snapshot after the enable is read at once
        profiles_lagging(3.0, -2.0, 1.0);
        u_tap.offer(128, 127, 1'b0);
        cycles(300);
        reg_write(REG_ESTIMATOR, 32'h0028_0000);
        commit();
        cycles(STATUS_CYCLES);
        check_estimator("estimator disabled during an acquisition pass");
        reg_write(REG_ESTIMATOR, 32'h0028_0001);
        commit();

        // Restart of YI during an acquisition pass: the pass applies its
        // steps, and the estimator stays in acquisition
        profiles_lagging(-2.0, 2.0, -1.0);
        reg_read(REG_CORRECTION + 12'd4, data);
        u_tap.offer(128, 127, 1'b0);
        pass_model(u_tap.last_beat_cycle, kind);
        lane_reset_pulse(2, 40);
        u_tap.wait_ready(400);
        waited = 0;
        do begin
            cycles(256);
            waited += 256;
            reg_read(REG_CORRECTION + 12'd4, correction_now);
        end while (correction_now[17:0] == data[17:0] && waited < pass_bound(u_estimator.STATE_ACQUISITION));
        wait_locked(4'hF, 600, "restart of YI during an acquisition pass");
        cycles(STATUS_CYCLES);
        check_estimator("restart of YI during an acquisition pass");
        wait_settled(4'hF, 6000, "steps after the restart of YI");

        // A snapshot completed while YQ restarts is discarded at once
        reg_read(REG_SNAPSHOTS, data);
        fork
            lane_reset_pulse(3, 400);
            begin
                cycles(30);
                u_tap.offer(128, 127, 1'b1);
                u_tap.wait_ready(400);
                if (u_tap.ready_low_cycles > 8) begin
                    fail($sformatf("tap_ready was low for %0d cycles after a snapshot completed during a lane restart",
                                   u_tap.ready_low_cycles));
                end
            end
        join
        wait_locked(4'hF, 600, "restart of YQ with a snapshot");
        cycles(STATUS_CYCLES);
        check_estimator("snapshot during the restart of YQ");
        reg_expect(REG_SNAPSHOTS, data + 32'd1, 32'h0000_FFFF, "SNAPSHOTS after a snapshot during a lane restart");
        cycles(300);
    endtask

    // Tap beats on the edges of both synchronous resets, and AHB requests
    // that meet the transfer or the core's own updates
    task automatic run_edges();
        logic [31:0] data;
        bit          error;
        int          waits;
        longint      release_cycle;
        longint      open_cycle;
        longint      first_valid;

        // Snapshots are counted and discarded by the disabled estimator
        setting(REG_ESTIMATOR, ESTIMATOR_RESET & ~32'h1);
        start_default(1'b0);
        wait_settled(4'hF, 2000, "start");
        u_tap.gap_percent = 0;
        u_tap.ready_rule_active = 1'b0;

        // A CLEAR written while the transfer's acknowledge clears CLEAR
        // waits for it, and is applied once by the next transfer
        u_tap.offer(128, 127, 1'b1);
        reg_write(REG_CLEAR, 32'h0000_0010);
        settings_land(core_cycle, NEVER, 1'b0);
        u_ahb.access(1'b1, REG_COMMIT, 3'd2, 32'h1, data, error, waits);
        u_ahb.access(1'b1, REG_CLEAR, 3'd2, 32'h0000_0010, data, error, waits);
        shadow_store(REG_CLEAR, 32'h0000_0010);
        commit_writes++;
        if (waits == 0) begin
            fail("a CLEAR write during a transfer took no wait state");
        end
        reg_expect(REG_CLEAR, 32'h0000_0010, MASK_CLEAR, "CLEAR written while its transfer ended");
        status_expect(REG_SNAPSHOTS, 32'h0, 32'h00FF_FFFF, "SNAPSHOTS after CLEAR");
        u_tap.offer(128, 127, 1'b1);
        status_expect(REG_SNAPSHOTS, 32'h1, 32'h00FF_FFFF, "SNAPSHOTS before the second CLEAR is committed");
        commit();
        reg_expect(REG_CLEAR, 32'h0, MASK_CLEAR, "CLEAR after the transfer that applied it");
        status_expect(REG_SNAPSHOTS, 32'h0, 32'h00FF_FFFF, "SNAPSHOTS after the second CLEAR");

        // Counters clear before the realignments of the same transfer, and
        // the four lanes' realignments in one cycle each count
        reg_write(REG_CLEAR, 32'h0000_0010);
        reg_write(REG_BASE_DELAY, 32'h0000_6041);
        commit();
        wait_settled(4'hF, 3000, "BASE_DELAY 0x6041 with CLEAR");
        cycles(STATUS_CYCLES);
        for (int t = 0; t < tributaries; t++) begin
            reg_expect(REG_LANE + 12'(4 * t), 32'h0001_0000, 32'h00FF_0000,
                       $sformatf("LANE_%0d realignments after CLEAR and a new origin in one transfer", t));
        end

        // Core reset while a transfer is in flight: the core takes its reset
        // values, then the shadows
        reg_write(REG_BASE_DELAY, 32'h0000_5FD3);
        settings_land(core_cycle, NEVER, 1'b0);
        u_ahb.access(1'b1, REG_COMMIT, 3'd2, 32'h1, data, error, waits);
        commit_writes++;
        core_reset_pulse(12, 1'b0);
        wait_locked(4'hF, 1200, "core reset during a transfer");
        wait_settled(4'hF, 4000, "core reset during a transfer");
        status_expect(REG_LANE, 32'h0000_5FD3, 32'h0000_FFFF, "LANE_0 target after a core reset during a transfer");
        reg_read(REG_COMMIT, data);
        if (data[0]) begin
            fail("COMMIT still in flight after a core reset during a transfer");
        end

        // A beat on the edge that first samples core_rst_n low is taken and
        // its snapshot discarded. A beat offered at the release waits for
        // the start.
        fork
            u_tap.offer(128, 127, 1'b1);
            begin
                cycles(40);
                fork
                    core_reset_pulse(10, 1'b1);
                    begin
                        wait (core_rst_n === 1'b0);
                        expect_beat(1'b1, "on the edge that first samples core_rst_n low");
                        wait (core_rst_n === 1'b1);
                        release_cycle = core_cycle + 1;
                        expect_beat(1'b0, "on the edge that first samples core_rst_n high");
                    end
                join
            end
        join
        fork
            begin
                wait (tap_ready === 1'b1);
                open_cycle = core_cycle;
            end
            begin
                wait (out_valid !== 4'h0);
                first_valid = core_cycle;
            end
        join
        note($sformatf("after the core reset tap_ready rose %0d cycles after the release and the first valid word followed %0d cycles later",
                       open_cycle - release_cycle, first_valid - open_cycle));
        if (open_cycle - release_cycle < 8 || open_cycle > first_valid) begin
            fail("tap_ready rose after the core reset before the start");
        end
        wait (!u_tap.request_pending);
        wait_locked(4'hF, 1200, "core reset with a beat at each edge");
        status_expect(REG_SNAPSHOTS, 32'h1, 32'h00FF_FFFF, "SNAPSHOTS after a core reset with a beat at each edge");

        // The tap link takes beats on the hclk edges at which hresetn falls
        // and rises
        reg_read(REG_SNAPSHOTS, data);
        fork
            u_tap.offer(128, 127, 1'b1);
            begin
                cycles(20);
                fork
                    ahb_reset_pulse(6, 32'h0000_2010);
                    begin
                        wait (hresetn === 1'b0);
                        @(negedge core_clk);
                        expect_beat(1'b1, "as hresetn falls");
                        u_tap.ready_high_required = 1'b1;
                        wait (hresetn === 1'b1);
                        @(negedge core_clk);
                        expect_beat(1'b1, "as hresetn rises");
                        u_tap.ready_high_required = 1'b0;
                    end
                join
            end
        join
        wait_settled(4'hF, 6000, "AHB reset with beats");
        status_expect(REG_SNAPSHOTS, data + 32'd1, 32'h0000_FFFF, "SNAPSHOTS after beats across an AHB reset");

        // AHB reset while a transfer is in flight: the transfer that follows
        // the reset brings the core to the shadows' reset values
        reg_write(REG_BASE_DELAY, 32'h0000_6077);
        settings_land(core_cycle, NEVER, 1'b0);
        u_ahb.access(1'b1, REG_COMMIT, 3'd2, 32'h1, data, error, waits);
        ahb_reset_pulse(5, 32'h0000_1020);
        wait_settled(4'hF, 6000, "AHB reset during a transfer");
        status_expect(REG_LANE, 32'(DELAY_RESET), 32'h0000_FFFF, "LANE_0 target after an AHB reset during a transfer");
        check_register_shadows("after an AHB reset during a transfer");
        reg_read(REG_COMMIT, data);
        if (data[0] || data[31:16] > 16'd1) begin
            fail($sformatf("COMMIT reads 0x%08h after an AHB reset during a transfer and no commit since", data));
        end
        cycles(300);
    endtask

    // ======================================================================
    // Main
    // ======================================================================

    function automatic void init_state();
        tributaries = 4;
        clocks_run = 1'b0;
        core_cycle = 0;
        core_edge_time = 0.0;
        error_count = 0;
        signal_scale = 1.0;
        for (int t = 0; t < tributaries; t++) begin
            word_next[t] = 0;
            mark_mode[t] = MARK_INVALID;
            valid_from[t] = 0;
            valid_gap[t] = -1;
            lane_phase[t] = period_ns * (0.11 + 0.23 * real'(t));
            lane_period_ns[t] = period_ns;
            drift_ns[t] = 0.0;
            drift_cycles[t] = 1000.0;
            drift_from[t] = 0;
            creep_ns[t] = 0.0;
            burst_from[t] = NEVER;
            change_count[t] = 0;
            check_mode[t] = CHECK_IDLE;
            check_relaxed[t] = 1'b0;
            seek_deadline[t] = NEVER;
            seek_reference[t] = NEVER;
            seek_tolerance[t] = 0;
            lock_offset[t] = 0;
            lock_count[t] = 0;
            lock_delay[t] = DELAY_RESET;
            lock_settled[t] = 1'b0;
            samples_checked[t] = 0;
            words_valid[t] = 0;
            realign_seen[t] = 0;
            realign_own[t] = 0;
            hypothesis_peak[t] = 0;
            for (int i = 0; i < HISTORY; i++) begin
                word_data[t][i] = '0;
                word_mark[t][i] = WORD_INVALID;
                word_time[t][i] = 0.0;
            end
            for (int i = 0; i < 128; i++) begin
                snapshot_taps[t][i] = 0;
            end
            set_skew(t, 0.0);
        end
        shadow_reset();
        core_control = CONTROL_RESET;
        core_base = 32'(DELAY_RESET);
        core_gain = LOOP_GAIN_RESET;
        core_estimator = ESTIMATOR_RESET;
        for (int t = 0; t < tributaries; t++) begin
            core_override[t] = 32'h0;
        end
        control_applied = CONTROL_RESET;
        commit_writes = 0;
        setting_count = 0;
        for (int t = 0; t < tributaries; t++) begin
            valid_lead[t] = 0;
            lane_realigns[t] = -1;
            seen_realigns[t] = 0;
        end
        snapshot_index = 0;
        equalizer_lag = 0;
        pass_backlog = 0;
        for (int i = 0; i < RESIDUALS; i++) begin
            for (int t = 0; t < tributaries; t++) begin
                residual_history[i][t] = 0.0;
            end
        end
    endfunction

    string   test;
    int      seed;
    real     limit_ns;
    realtime wall_start;

    initial begin
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        lane_rst_n = 4'h0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 20'h0;
        $timeformat(-9, 3, " ns", 12);

        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.889;
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        run_name = test;
        random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
        if (random_state == 0) begin
            random_state = 1;
        end
        init_state();
        u_ahb.hclk_ns = HCLK_NS;
        for (int t = 0; t < tributaries; t++) begin
            lane_phase[t] = period_ns * (real'(random_below(1000)) / 1000.0);
        end
        note($sformatf("period %0.3f ns, lane phases %0.3f %0.3f %0.3f %0.3f ns", period_ns,
                       lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]));

        case (test)
            "workload":  run_workload();
            "resets":    run_resets();
            "delays":    run_delays();
            "estimator": run_estimator();
            "taplink":   run_taplink();
            "ahb":       run_ahb();
            "drift":     run_drift();
            "start":     run_start();
            "collide":   run_collide();
            "edges":     run_edges();
            "reference": run_reference();
            default:     fail($sformatf("unknown test %s", test));
        endcase

        finish_run();
    end

    task automatic finish_run();
        longint total;
        total = 0;
        for (int t = 0; t < tributaries; t++) begin
            note($sformatf("tributary %0d: %0d samples checked in %0d valid words, %0d realignments seen, %0d locks, at most %0d lane states",
                           t, samples_checked[t], words_valid[t], realign_seen[t], lock_count[t], hypothesis_peak[t]));
            total += samples_checked[t];
            if (samples_checked[t] < 16 * 1000) begin
                fail($sformatf("tributary %0d: only %0d samples checked", t, samples_checked[t]));
            end
        end
        $display("FIGURE cycles %0d", core_cycle);
        if (error_count == 0) begin
            $display("NOTE  %0d samples checked over %0d core cycles", total, core_cycle);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
        end
        $finish;
    endtask

    // Watchdog
    initial begin
        if (!$value$plusargs("limit_ns=%f", limit_ns)) begin
            limit_ns = 4.0e5;
        end
        #(limit_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
