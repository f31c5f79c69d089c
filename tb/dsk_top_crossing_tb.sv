// ==========================================================================
// dsk_top_crossing_tb.sv
// Resets and elastic margin across the lane crossings
// ==========================================================================

`timescale 1ns/1ps

module dsk_top_crossing_tb;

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
    // Messages
    // ======================================================================

    string first_fault;

    function automatic void fault(input string message);
        if (first_fault == "") begin
            first_fault = message;
        end
        fail(message);
    endfunction

    // ======================================================================
    // Settings model
    // ======================================================================

    localparam int SETTLE_CYCLES         = 40;
    localparam int RESET_TRANSFER_CYCLES = 400;

    // A flag set in the core reaches the STATUS copy within 9 hclk cycles
    localparam int STATUS_CYCLES         = 64;

    localparam logic [31:0] ESTIMATOR_OFF = ESTIMATOR_RESET & ~32'h1;

    logic [31:0] shadow_base;
    logic [31:0] core_base;
    int          tributaries;

    // These runs set no override and run no acquisition pass, so every
    // tributary's target is BASE_DELAY, clamped.
    function automatic void settings_land(input longint first, input longint last);
        if (shadow_base[15:0] != core_base[15:0]) begin
            for (int t = 0; t < tributaries; t++) begin
                change_add(t, int'(shadow_base[15:0]), CHANGE_EITHER, first, last);
            end
        end
        core_base = shadow_base;
    endfunction

    // The core takes its reset values at the release, then the shadows
    function automatic void core_restarted(input longint release_cycle);
        core_base = 32'(DELAY_RESET);
        for (int t = 0; t < tributaries; t++) begin
            change_add(t, DELAY_RESET, CHANGE_REALIGN, release_cycle, release_cycle);
        end
        settings_land(release_cycle, release_cycle + RESET_TRANSFER_CYCLES);
    endfunction

    // ======================================================================
    // Register access
    // ======================================================================

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        int waits;
        u_ahb.access(1'b0, address, 3'd2, 32'h0, data, error, waits);
        if (error) begin
            fault($sformatf("AHB read of 0x%03h gave ERROR", address));
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        bit error;
        int waits;
        logic [31:0] ignored;
        u_ahb.access(1'b1, address, 3'd2, data, ignored, error, waits);
        if (error) begin
            fault($sformatf("AHB write of 0x%08h to 0x%03h gave ERROR", data, address));
        end
        if (address == REG_BASE_DELAY) begin
            shadow_base = data & 32'h0000FFFF;
        end
    endtask

    task automatic commit();
        logic [31:0] data;
        int polls;
        settings_land(core_cycle, NEVER);
        reg_write(REG_COMMIT, 32'h1);
        polls = 0;
        do begin
            reg_read(REG_COMMIT, data);
            polls++;
        end while (data[0] && polls < 200);
        if (data[0]) begin
            fault("COMMIT bit 0 stayed 1 for 200 reads");
        end
        for (int t = 0; t < tributaries; t++) begin
            change_close(t, core_cycle + SETTLE_CYCLES);
        end
        cycles(SETTLE_CYCLES);
    endtask

    function automatic int occupancy_of(input logic [31:0] lane_register);
        return int'(lane_register[29:24]);
    endfunction

    // Occupancy difference taken modulo 64, the width of the field
    function automatic int deviation_of(input int occupancy, input int reference);
        int difference;
        difference = (occupancy - reference) & 63;
        return (difference >= 32) ? difference - 64 : difference;
    endfunction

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
            fault($sformatf("%s: tributaries 0x%h not locked within %0d cycles", what, lanes, limit));
        end
    endtask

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
            fault($sformatf("%s: tributaries 0x%h not settled at their targets within %0d cycles", what, lanes, limit));
        end
    endtask

    // ======================================================================
    // Start and status
    // ======================================================================

    // Every reset low, AHB released first, the core next, the settings
    // committed and then the converters started.
    task automatic power_up(input logic [31:0] base, input logic [31:0] estimator);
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
        for (int t = 0; t < tributaries; t++) begin
            mark_mode[t] = MARK_UNKNOWN;
        end
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(posedge core_clk);
        core_restarted(core_cycle);
        cycles(RESET_TRANSFER_CYCLES);
        reg_write(REG_BASE_DELAY, base);
        reg_write(REG_ESTIMATOR, estimator);
        commit();

        for (int t = 0; t < tributaries; t++) begin
            valid_from[t] = word_next[t] + 4;
            check_seek(t, core_cycle + 600, NEVER, 0);
        end
        fork
            begin
                cycles(64);
                for (int t = 0; t < tributaries; t++) begin
                    mark_mode[t] = MARK_NORMAL;
                end
            end
        join_none
        wait_locked(4'hF, 1200, "start");
        wait_settled(4'hF, 2000, "start");
    endtask

    task automatic read_occupancies(output int occupancy [4]);
        logic [31:0] data;
        for (int t = 0; t < tributaries; t++) begin
            reg_read(REG_LANE + 12'(4 * t), data);
            occupancy[t] = occupancy_of(data);
        end
    endtask

    task automatic expect_running(input string what);
        logic [31:0] status;
        reg_read(REG_STATUS, status);
        if (status[3:0] !== 4'hF || status[8] !== 1'b1 || status[7:4] !== 4'h0) begin
            fault($sformatf("%s: STATUS reads 0x%08h, expected every lane and the read count running and no slip flag",
                            what, status));
        end
    endtask

    task automatic clear_slip(input int trib);
        reg_write(REG_CLEAR, 32'h1 << trib);
        commit();
    endtask

    // ======================================================================
    // Core reset of one sampled edge
    // ======================================================================

    // One edge that samples core_rst_n low is a whole reset. The buffers
    // restart empty and the read count waits for 8 new words, so tap_ready
    // must stay low from that edge to the 8th edge after the release.
    localparam int START_EDGES = 8;

    bit     ready_watch;
    longint ready_release;
    longint ready_quiet_until;
    int     ready_violations;

    always @(negedge core_clk) begin
        if (ready_watch && core_cycle <= ready_quiet_until && tap_ready !== 1'b0) begin
            ready_violations++;
            if (ready_violations == 1) begin
                fault($sformatf("tap_ready is 1 after edge %0d, %0d edges after the release of a core reset, before the 8 words of the start depth can be written",
                                core_cycle, core_cycle - ready_release));
            end
        end
    end

    // Word offsets and occupancies of the power-up start, and the cycle
    // at which tap_ready last rose, one cycle after the read count started
    longint offset_start [4];
    int     occupancy_start [4];
    longint read_start;

    // The lane phases are those of the power-up start, so after a core
    // reset every word must leave as many cycles after its arrival as it
    // did then, whatever the delay, and every lane must hold as many words.
    task automatic core_reset(input string what, input int low_edges, input int position);
        int     occupancy [4];
        longint edge_low;
        longint edge_high;
        longint open_cycle;
        longint first_valid;
        logic [31:0] data;

        for (int t = 0; t < tributaries; t++) begin
            mark_mode[t] = MARK_UNKNOWN;
        end
        u_tap.abort = 1'b0;
        ready_violations = 0;

        // A stale write count below the start depth hides the fault, so
        // the reset is placed where the write count is far from its wrap.
        while ((core_cycle - read_start) % 128 != position) begin
            @(posedge core_clk);
        end

        @(negedge core_clk);
        core_rst_n = 1'b0;
        @(posedge core_clk);
        edge_low = core_cycle;
        ready_release = edge_low + low_edges;
        ready_quiet_until = ready_release + START_EDGES;
        ready_watch = 1'b1;
        for (int t = 0; t < tributaries; t++) begin
            check_mode[t] = CHECK_QUIET;
            check_relaxed[t] = 1'b0;
        end
        repeat (low_edges - 1) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;

        // A snapshot waits at the release and must be taken whole
        fork
            u_tap.offer(128, 127, 1'b1);
        join_none
        @(posedge core_clk);
        edge_high = core_cycle;
        core_restarted(edge_high);
        for (int t = 0; t < tributaries; t++) begin
            check_seek(t, edge_high + 400, offset_start[t], 1);
        end
        fork
            begin
                cycles(64);
                for (int t = 0; t < tributaries; t++) begin
                    mark_mode[t] = MARK_NORMAL;
                end
            end
        join_none

        open_cycle = NEVER;
        first_valid = NEVER;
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
        ready_watch = 1'b0;
        read_start = open_cycle;
        note($sformatf("%s: core_rst_n sampled low from edge %0d to %0d, tap_ready rose at edge %0d after the release and the first valid word left at edge %0d",
                       what, edge_low, edge_high - 1, open_cycle - edge_high, first_valid - edge_high));
        if (first_valid < open_cycle) begin
            fault($sformatf("%s: a valid word left %0d cycles before tap_ready rose, both follow the start",
                            what, open_cycle - first_valid));
        end

        wait (!u_tap.request_pending);
        wait_locked(4'hF, 1200, what);
        wait_settled(4'hF, 4000, what);
        for (int t = 0; t < tributaries; t++) begin
            note($sformatf("%s: tributary %0d word offset %0d, %0d after the power-up start",
                           what, t, lock_offset[t], offset_start[t]));
        end

        cycles(STATUS_CYCLES);
        read_occupancies(occupancy);
        for (int t = 0; t < tributaries; t++) begin
            if (occupancy[t] > occupancy_start[t] + 1 || occupancy[t] < occupancy_start[t] - 1) begin
                fault($sformatf("%s: LANE_%0d occupancy %0d after the restart, %0d after the power-up start",
                                what, t, occupancy[t], occupancy_start[t]));
            end
        end
        expect_running(what);
        reg_read(REG_SNAPSHOTS, data);
        if (data[23:0] !== 24'h00_0001) begin
            fault($sformatf("%s: SNAPSHOTS reads 0x%08h, expected the one snapshot offered at the release and no framing error",
                            what, data));
        end
    endtask

    // Every lane's clock moves by the given number of words at 1 ps per
    // cycle and stops
    task automatic move_lanes(input real words);
        real step;
        step = (words > 0.0) ? -0.001 : 0.001;
        for (int t = 0; t < tributaries; t++) begin
            creep_ns[t] = step;
        end
        cycles($rtoi((words > 0.0 ? words : -words) * period_ns / 0.001));
        for (int t = 0; t < tributaries; t++) begin
            creep_ns[t] = 0.0;
        end
    endtask

    task automatic run_core_edge();
        logic [31:0] status;

        lane_phase[0] = 0.90 * period_ns;
        lane_phase[1] = 0.38 * period_ns;
        lane_phase[2] = 0.72 * period_ns;
        lane_phase[3] = 0.46 * period_ns;
        fork
            begin
                wait (core_rst_n === 1'b1);
                wait (tap_ready === 1'b1);
                read_start = core_cycle;
            end
        join_none
        power_up(32'h0000_0100, ESTIMATOR_RESET);
        cycles(STATUS_CYCLES);
        read_occupancies(occupancy_start);
        for (int t = 0; t < tributaries; t++) begin
            offset_start[t] = lock_offset[t];
            note($sformatf("lane %0d after the power-up start: word offset %0d, occupancy %0d",
                           t, offset_start[t], occupancy_start[t]));
        end

        // Coarse delay 0, the reset at two read counts
        core_reset("one-edge core reset at BASE_DELAY 0x0100", 1, 40);
        cycles(300);
        core_reset("second one-edge core reset at BASE_DELAY 0x0100", 1, 100);

        // Coarse delay 23, after a clean reset of four edges. A misplaced
        // buffer then shows in the margin as well as in the words.
        reg_write(REG_BASE_DELAY, 32'h0000_6000);
        commit();
        wait_settled(4'hF, 3000, "BASE_DELAY 0x6000");
        core_reset("core reset of four edges at BASE_DELAY 0x6000", 4, 40);
        cycles(300);
        core_reset("one-edge core reset at BASE_DELAY 0x6000", 1, 70);

        // 2.5 words of wander keep every lane inside the margin, 3 more
        // take every lane out of it
        move_lanes(2.5);
        cycles(STATUS_CYCLES);
        expect_running("lane clocks 2.5 words ahead after the one-edge reset");
        for (int t = 0; t < tributaries; t++) begin
            check_mode[t] = CHECK_IDLE;
        end
        move_lanes(3.0);
        cycles(STATUS_CYCLES);
        reg_read(REG_STATUS, status);
        if (status[7:4] !== 4'hF) begin
            fault($sformatf("lane clocks 5.5 words ahead after the one-edge reset: slip flags 0x%h, expected all four",
                            status[7:4]));
        end
        cycles(100);
    endtask

    // ======================================================================
    // Lane reset pulse shorter than a core cycle
    // ======================================================================

    localparam int PULSE_LANE   = 2;
    localparam int PULSE_WIDTHS = 6;

    // Pulses up to this width end 89 ps before a core edge
    localparam int SHORT_PS     = 800;

    // The read side stops within three cycles and two top registers follow.
    // No word is written before the 7th lane clock edge after the release,
    // so out_valid stays low for 10 more cycles at least.
    localparam int STOP_EDGES  = 5;
    localparam int QUIET_EDGES = 15;

    // Beats of a snapshot that the estimator discards while it waits
    task automatic discarded_snapshot();
        u_tap.offer(128, 127, 1'b1);
        u_tap.wait_ready(2000);
    endtask

    task automatic estimator_state_expect(input int expected, input string what, output int state);
        logic [31:0] status;
        reg_read(REG_STATUS, status);
        state = int'(status[10:9]);
        if (state != expected) begin
            fault($sformatf("%s: estimator state %0d in STATUS, expected %0d", what, state, expected));
        end
    endtask

    task automatic run_lane_pulse();
        int          widths_ps [PULSE_WIDTHS];
        int          width;
        int          state;
        longint      reference;
        longint      pulse_cycle;
        logic [31:0] lane_before;
        logic [31:0] lane_after;
        logic [31:0] status;
        string       what;

        // A reset of 40 cycles first, as the reference for the pulses
        widths_ps[0] = 35560;
        widths_ps[1] = 120;
        widths_ps[2] = 38;
        widths_ps[3] = 250;
        widths_ps[4] = 480;
        widths_ps[5] = 672;

        // YI's rising edge 50 ps after core_clk's, so that a pulse placed
        // 89 ps before the next core edge meets neither clock's rising edge
        lane_phase[0] = 0.90 * period_ns;
        lane_phase[1] = 0.38 * period_ns;
        lane_phase[2] = 0.30;
        lane_phase[3] = 0.46 * period_ns;

        // wait = 1: one discarded snapshot takes the estimator from waiting
        // to acquisition, and a restart must bring the wait back
        power_up(32'(DELAY_RESET), 32'h0030_0111);
        cycles(STATUS_CYCLES);
        estimator_state_expect(2, "after the start", state);
        discarded_snapshot();
        cycles(STATUS_CYCLES);
        estimator_state_expect(1, "after the snapshot of the wait", state);

        for (int i = 0; i < PULSE_WIDTHS; i++) begin
            width = widths_ps[i];
            what = $sformatf("lane_rst_n%0d low for %0d ps", PULSE_LANE, width);
            reg_read(REG_LANE + 12'(4 * PULSE_LANE), lane_before);
            reference = lock_offset[PULSE_LANE];
            check_relaxed[PULSE_LANE] = 1'b1;

            // The driver marks the last two words before a reset as unknown
            // only when a lane clock edge sees the reset, so a pulse between
            // edges is marked here.
            @(posedge core_clk);
            pulse_cycle = core_cycle;
            if (width < SHORT_PS) begin
                #(0.80 - real'(width) / 1000.0);
            end else begin
                #(0.13);
            end
            for (longint back = word_next[PULSE_LANE] - 2; back < word_next[PULSE_LANE]; back++) begin
                word_mark[PULSE_LANE][int'(back % HISTORY)] = WORD_UNKNOWN;
            end
            lane_rst_n[PULSE_LANE] = 1'b0;
            if (width < SHORT_PS) begin
                #(real'(width) / 1000.0);
                lane_rst_n[PULSE_LANE] = 1'b1;
                cycles(STOP_EDGES);
                check_mode[PULSE_LANE] = CHECK_QUIET;
                check_relaxed[PULSE_LANE] = 1'b0;
            end else begin
                cycles(STOP_EDGES);
                check_mode[PULSE_LANE] = CHECK_QUIET;
                check_relaxed[PULSE_LANE] = 1'b0;
                #(real'(width) / 1000.0 - real'(STOP_EDGES) * period_ns);
                lane_rst_n[PULSE_LANE] = 1'b1;
            end
            cycles(QUIET_EDGES - STOP_EDGES);
            check_seek(PULSE_LANE, core_cycle + 400, reference, 2);
            wait_locked(4'hF, 600, what);
            wait_settled(4'hF, 2000, what);
            note($sformatf("%s after edge %0d: word offset %0d, %0d before", what, pulse_cycle,
                           lock_offset[PULSE_LANE], reference));

            // One realignment, no slip, and the estimator waits again
            cycles(STATUS_CYCLES);
            reg_read(REG_LANE + 12'(4 * PULSE_LANE), lane_after);
            if (lane_after[23:16] !== lane_before[23:16] + 8'd1) begin
                fault($sformatf("%s: LANE_%0d realignments went from %0d to %0d, a restart is one",
                                what, PULSE_LANE, lane_before[23:16], lane_after[23:16]));
            end
            reg_read(REG_STATUS, status);
            if (status[3:0] !== 4'hF || status[8] !== 1'b1 || status[7:4] !== 4'h0) begin
                fault($sformatf("%s: STATUS reads 0x%08h, expected every lane and the read count running and no slip flag",
                                what, status));
                if (status[4 + PULSE_LANE]) begin
                    clear_slip(PULSE_LANE);
                end
            end
            estimator_state_expect(2, what, state);

            // Back to acquisition without a wait. A snapshot is offered
            // only while the estimator waits, so that no pass runs.
            if (state == 2) begin
                discarded_snapshot();
                cycles(STATUS_CYCLES);
                estimator_state_expect(1, $sformatf("%s, after the snapshot of the wait", what), state);
            end
            cycles(200);
        end
    endtask

    // ======================================================================
    // Lane restart released at every read count position
    // ======================================================================

    localparam int RESTART_LANE = 1;
    localparam int POSITIONS    = 128;

    task automatic run_restart_slip();
        longint      anchor;
        longint      fall_cycle;
        longint      release_cycle;
        longint      reference;
        int          hold;
        int          flagged;
        logic [31:0] status;

        lane_phase[0] = 0.27 * period_ns;
        lane_phase[1] = 0.81 * period_ns;
        lane_phase[2] = 0.55 * period_ns;
        lane_phase[3] = 0.06 * period_ns;
        power_up(32'(DELAY_RESET), ESTIMATOR_OFF);
        cycles(STATUS_CYCLES);
        expect_running("after the start");

        // The read count wraps at 128, so releases on 128 consecutive
        // residues of the cycle count meet every read count. Holds lie in 1
        // to 400 cycles.
        anchor = core_cycle;
        flagged = 0;
        for (int position = 0; position < POSITIONS; position++) begin
            reference = lock_offset[RESTART_LANE];
            check_relaxed[RESTART_LANE] = 1'b1;
            @(posedge core_clk);
            #(0.13);
            lane_rst_n[RESTART_LANE] = 1'b0;
            fall_cycle = core_cycle;
            hold = 1 + random_below(272);
            release_cycle = fall_cycle + hold;
            release_cycle += ((anchor + position - release_cycle) % POSITIONS + POSITIONS) % POSITIONS;
            if (release_cycle - fall_cycle > STOP_EDGES) begin
                cycles(STOP_EDGES);
                check_mode[RESTART_LANE] = CHECK_QUIET;
                check_relaxed[RESTART_LANE] = 1'b0;
            end
            while (core_cycle < release_cycle) begin
                @(posedge core_clk);
            end
            #(0.29);
            lane_rst_n[RESTART_LANE] = 1'b1;
            check_seek(RESTART_LANE, core_cycle + 400, reference, 2);
            wait_locked(4'hF, 600, $sformatf("restart at position %0d", position));

            cycles(STATUS_CYCLES);
            reg_read(REG_STATUS, status);
            if (status[3:0] !== 4'hF || status[8] !== 1'b1) begin
                fault($sformatf("restart of lane %0d released at position %0d: STATUS reads 0x%08h, expected every lane and the read count running",
                                RESTART_LANE, position, status));
            end
            if (status[7:4] !== 4'h0) begin
                flagged++;
                fault($sformatf("restart of lane %0d held %0d cycles and released at position %0d (cycle %0d): slip flags 0x%h, a restart sets none",
                                RESTART_LANE, release_cycle - fall_cycle, position, release_cycle, status[7:4]));
                for (int t = 0; t < tributaries; t++) begin
                    if (status[4 + t]) begin
                        clear_slip(t);
                    end
                end
                cycles(STATUS_CYCLES);
                reg_read(REG_STATUS, status);
                if (status[7:4] !== 4'h0) begin
                    fault($sformatf("slip flags 0x%h stay set after CLEAR with every lane in its margin", status[7:4]));
                end
            end
        end
        note($sformatf("lane %0d restarted at %0d read count positions, %0d of them set a slip flag",
                       RESTART_LANE, POSITIONS, flagged));
        wait_settled(4'hF, 2000, "after the restarts");
        cycles(200);
    endtask

    // ======================================================================
    // Elastic margin
    // ======================================================================

    localparam int MARGIN_WORDS = 4;
    localparam int READ_GAP     = 25;
    localparam int MARGIN_READS = 1500;

    localparam int DRIFT_AHEAD  = 0;
    localparam int DRIFT_BACK   = 1;
    localparam int DRIFT_BEHIND = 2;
    localparam int DRIFT_DONE   = 3;

    // A flag read inside the margin fails, and so does an occupancy two
    // words outside it without the flag. The first read that shows the flag
    // must find the occupancy exactly one word outside.
    task automatic margin_judge(input int trib, input bit flag, input int deviation,
                                input string direction, output bit slipped);
        int limit;
        limit = MARGIN_WORDS + 1;
        slipped = 1'b0;
        if (flag) begin
            slipped = 1'b1;
            if (deviation >= -MARGIN_WORDS && deviation <= MARGIN_WORDS) begin
                fault($sformatf("lane %0d drifting %s: slip flag read set with the occupancy %0d words from its value after the start, inside the margin of %0d",
                                trib, direction, deviation, MARGIN_WORDS));
            end else if (deviation != limit && deviation != -limit) begin
                fault($sformatf("lane %0d drifting %s: slip flag first read set with the occupancy %0d words from its value after the start, expected %0d",
                                trib, direction, deviation, (deviation > 0) ? limit : -limit));
            end else begin
                note($sformatf("lane %0d drifting %s: slip flag first read set with the occupancy %0d words from its value after the start",
                               trib, direction, deviation));
            end
        end else if (deviation > limit || deviation < -limit) begin
            slipped = 1'b1;
            fault($sformatf("lane %0d drifting %s: occupancy %0d words from its value after the start and no slip flag",
                            trib, direction, deviation));
        end
    endtask

    task automatic run_slip_margin();
        int          state [4];
        int          reference [4];
        int          again [4];
        int          occupancy;
        int          deviation;
        int          reads;
        bit          busy;
        bit          slipped;
        logic [31:0] status;
        logic [31:0] data;

        lane_phase[0] = 0.64 * period_ns;
        lane_phase[1] = 0.12 * period_ns;
        lane_phase[2] = 0.33 * period_ns;
        lane_phase[3] = 0.95 * period_ns;
        power_up(32'(DELAY_RESET), ESTIMATOR_OFF);
        cycles(STATUS_CYCLES);
        expect_running("after the start");
        read_occupancies(reference);
        cycles(100);
        read_occupancies(again);
        for (int t = 0; t < tributaries; t++) begin
            if (again[t] != reference[t]) begin
                fault($sformatf("LANE_%0d occupancy moved from %0d to %0d without drift", t, reference[t], again[t]));
            end
            note($sformatf("lane %0d occupancy after the start %0d", t, reference[t]));
        end

        // Every lane clock 1 ps per cycle ahead
        for (int t = 0; t < tributaries; t++) begin
            state[t] = DRIFT_AHEAD;
            creep_ns[t] = -0.001;
        end
        reads = 0;
        do begin
            cycles(READ_GAP);
            reads++;
            reg_read(REG_STATUS, status);
            busy = 1'b0;
            for (int t = 0; t < tributaries; t++) begin
                if (state[t] == DRIFT_DONE) begin
                    continue;
                end
                busy = 1'b1;
                reg_read(REG_LANE + 12'(4 * t), data);
                occupancy = occupancy_of(data);
                deviation = deviation_of(occupancy, reference[t]);
                case (state[t])
                    DRIFT_AHEAD: begin
                        margin_judge(t, status[4 + t], deviation, "ahead", slipped);
                        if (slipped) begin
                            check_mode[t] = CHECK_IDLE;
                            creep_ns[t] = 0.001;
                            state[t] = DRIFT_BACK;
                        end
                    end
                    DRIFT_BACK: begin
                        if (deviation <= 0) begin
                            clear_slip(t);
                            cycles(STATUS_CYCLES);
                            reg_read(REG_STATUS, status);
                            if (status[4 + t] !== 1'b0) begin
                                fault($sformatf("lane %0d back at its occupancy after the start: slip flag still set after CLEAR",
                                                t));
                            end
                            check_seek(t, core_cycle + 400, lock_offset[t], 0);
                            state[t] = DRIFT_BEHIND;
                        end
                    end
                    DRIFT_BEHIND: begin
                        margin_judge(t, status[4 + t], deviation, "behind", slipped);
                        if (slipped) begin
                            check_mode[t] = CHECK_IDLE;
                            creep_ns[t] = 0.0;
                            state[t] = DRIFT_DONE;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end while (busy && reads < MARGIN_READS);
        if (busy) begin
            fault($sformatf("slip margin: lanes still drifting after %0d reads, states %0d %0d %0d %0d",
                            reads, state[0], state[1], state[2], state[3]));
        end
        note($sformatf("slip margin: %0d reads of STATUS", reads));
        cycles(100);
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
        first_fault = "";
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
        shadow_base = 32'(DELAY_RESET);
        core_base = 32'(DELAY_RESET);
        ready_watch = 1'b0;
        ready_release = 0;
        ready_quiet_until = 0;
        ready_violations = 0;
        read_start = 0;
    endfunction

    string   test;
    real     limit_ns;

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
            test = "core_edge";
        end
        run_name = test;
        random_state = 32'h2545_F491;
        init_state();
        u_ahb.hclk_ns = HCLK_NS;

        case (test)
            "core_edge":    run_core_edge();
            "lane_pulse":   run_lane_pulse();
            "restart_slip": run_restart_slip();
            "slip_margin":  run_slip_margin();
            default:        fault($sformatf("unknown test %s", test));
        endcase

        finish_run();
    end

    task automatic finish_run();
        for (int t = 0; t < tributaries; t++) begin
            note($sformatf("tributary %0d: %0d samples checked in %0d valid words, %0d locks",
                           t, samples_checked[t], words_valid[t], lock_count[t]));
            if (samples_checked[t] < 16 * 500) begin
                fault($sformatf("tributary %0d: only %0d samples checked", t, samples_checked[t]));
            end
        end
        $display("FIGURE cycles %0d", core_cycle);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors (%s)", run_name, error_count,
                     (first_fault == "") ? "output checker, see the ERROR lines" : first_fault);
        end
        $finish;
    endtask

    // Watchdog
    initial begin
        if (!$value$plusargs("limit_ns=%f", limit_ns)) begin
            limit_ns = 1.0e5;
        end
        #(limit_ns);
        $display("BENCH FAIL %s: watchdog, the run did not end within %0.0f ns", run_name, limit_ns);
        $finish;
    end

endmodule
