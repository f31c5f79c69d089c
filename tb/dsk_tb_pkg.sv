// ==========================================================================
// dsk_tb_pkg.sv
// Shared constants and state of the testbench
// ==========================================================================

`timescale 1ns/1ps

package dsk_tb_pkg;

    // ======================================================================
    // Register map
    // ======================================================================

    localparam logic [11:0] REG_ID         = 12'h000;
    localparam logic [11:0] REG_CONTROL    = 12'h004;
    localparam logic [11:0] REG_COMMIT     = 12'h008;
    localparam logic [11:0] REG_CLEAR      = 12'h00C;
    localparam logic [11:0] REG_BASE_DELAY = 12'h010;
    localparam logic [11:0] REG_LOOP_GAIN  = 12'h014;
    localparam logic [11:0] REG_ESTIMATOR  = 12'h018;
    localparam logic [11:0] REG_OVERRIDE   = 12'h020;
    localparam logic [11:0] REG_STATUS     = 12'h040;
    localparam logic [11:0] REG_SNAPSHOTS  = 12'h044;
    localparam logic [11:0] REG_LANE       = 12'h050;
    localparam logic [11:0] REG_CORRECTION = 12'h060;
    localparam logic [11:0] REG_LAG        = 12'h070;

    localparam logic [31:0] ID_VALUE         = 32'h44534B01;
    localparam logic [31:0] CONTROL_RESET    = 32'h000000F1;
    localparam logic [31:0] LOOP_GAIN_RESET  = 32'h00000408;
    localparam logic [31:0] ESTIMATOR_RESET  = 32'h00300211;

    // ======================================================================
    // Delay range
    // ======================================================================

    localparam int DELAY_MIN   = 64;
    localparam int DELAY_MAX   = 51072;
    localparam int DELAY_RESET = 24576;
    localparam int FINE_MIN    = 1;
    localparam int FINE_MAX    = 46;
    localparam int COARSE_MAX  = 47;

    function automatic int clamp_delay(input longint value);
        if (value < DELAY_MIN) begin
            return DELAY_MIN;
        end
        if (value > DELAY_MAX) begin
            return DELAY_MAX;
        end
        return int'(value);
    endfunction

    // Coarse part in words taken at a realignment
    function automatic int coarse_of(input int delay);
        int coarse;
        coarse = (delay >>> 6) / 16 - 1;
        if (coarse < 0) begin
            coarse = 0;
        end
        if (coarse > COARSE_MAX) begin
            coarse = COARSE_MAX;
        end
        return coarse;
    endfunction

    function automatic int fine_of(input int delay, input int coarse);
        return (delay >>> 6) - 16 * coarse;
    endfunction

    // ======================================================================
    // Converter words
    // ======================================================================

    // A word is VALID when it was written with adc_valid high, INVALID when
    // it was written with adc_valid low or never written, and UNKNOWN near a
    // start or restart whose exact edge the bench cannot see.
    localparam byte WORD_UNKNOWN = 0;
    localparam byte WORD_VALID   = 1;
    localparam byte WORD_INVALID = 2;

    localparam int MARK_NORMAL  = 0;
    localparam int MARK_UNKNOWN = 1;
    localparam int MARK_INVALID = 2;

    localparam int HISTORY = 1024;

    logic [127:0] word_data [4][HISTORY];
    byte          word_mark [4][HISTORY];
    realtime      word_time [4][HISTORY];
    longint       word_next [4];
    int           mark_mode [4];

    // Converter stimulus controls
    longint valid_from   [4];
    longint valid_gap    [4];
    real    lane_phase   [4];
    real    drift_ns     [4];
    real    drift_cycles [4];
    longint drift_from   [4];
    real    creep_ns     [4];
    longint burst_from   [4];
    bit     clocks_run = 1'b0;
    real    period_ns;
    real    lane_period_ns [4];

    // ======================================================================
    // Test signal
    // ======================================================================

    // Sum of sinusoids with whole cycles in 4096 samples, all below 0.35 fs,
    // so that one table per tributary holds its stream.
    localparam int SIGNAL_SAMPLES = 4096;

    byte signal_table [4][SIGNAL_SAMPLES];
    real signal_skew  [4];
    real signal_scale;

    function automatic void set_skew(input int lane, input real skew);
        real pi;
        real value;
        real x;
        int  level;
        pi = 3.14159265358979;
        signal_skew[lane] = skew;
        for (int k = 0; k < SIGNAL_SAMPLES; k++) begin
            x = (real'(k) - skew) / real'(SIGNAL_SAMPLES);
            value = 38.0 * $sin(2.0 * pi * 301.0 * x + 0.3)
                  + 30.0 * $sin(2.0 * pi * 517.0 * x + 1.1)
                  + 26.0 * $sin(2.0 * pi * 1061.0 * x + 2.0)
                  + 20.0 * $sin(2.0 * pi * 1423.0 * x + 0.7);
            value = value * signal_scale;
            level = $rtoi(value + ((value >= 0.0) ? 0.5 : -0.5));
            if (level > 127) begin
                level = 127;
            end
            if (level < -128) begin
                level = -128;
            end
            signal_table[lane][k] = byte'(level);
        end
    endfunction

    // ======================================================================
    // Delay target changes seen by the checkers
    // ======================================================================

    // Each change of a tributary's target is known to reach the lane between
    // its first and last core cycle. A realignment change is applied with
    // delay_load, a slew change by slewing, and EITHER where the datasheet
    // leaves the choice open.
    localparam int CHANGE_SLEW    = 0;
    localparam int CHANGE_REALIGN = 1;
    localparam int CHANGE_EITHER  = 2;

    localparam int CHANGES = 256;
    localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

    int     change_value [4][CHANGES];
    int     change_kind  [4][CHANGES];
    longint change_first [4][CHANGES];
    longint change_last  [4][CHANGES];
    int     change_count [4];

    function automatic void change_add(input int trib, input int value, input int kind,
                                       input longint first, input longint last);
        int slot;
        slot = change_count[trib] % CHANGES;
        change_value[trib][slot] = clamp_delay(value);
        change_kind[trib][slot]  = kind;
        change_first[trib][slot] = first;
        change_last[trib][slot]  = last;
        change_count[trib]++;
    endfunction

    // Bound the newest open change once the bench knows it has landed. A
    // pass that ends after the transfer keeps its own bound.
    function automatic void change_close(input int trib, input longint last);
        int slot;
        if (change_count[trib] > 0) begin
            slot = (change_count[trib] - 1) % CHANGES;
            if (change_last[trib][slot] == NEVER) begin
                change_last[trib][slot] = last;
            end
        end
    endfunction

    function automatic int change_target(input int trib);
        return change_value[trib][(change_count[trib] - 1) % CHANGES];
    endfunction

    // ======================================================================
    // Checker control and results
    // ======================================================================

    localparam int CHECK_IDLE   = 0;
    localparam int CHECK_QUIET  = 1;
    localparam int CHECK_SEEK   = 2;
    localparam int CHECK_LOCKED = 3;

    int     check_mode      [4];
    bit     check_relaxed   [4];
    longint seek_deadline   [4];
    longint seek_reference  [4];
    int     seek_tolerance  [4];
    longint lock_offset     [4];
    int     lock_count      [4];
    int     lock_delay      [4];
    bit     lock_settled    [4];
    longint samples_checked [4];
    longint words_valid     [4];
    int     realign_seen    [4];
    int     realign_own     [4];
    int     hypothesis_peak [4];

    longint core_cycle;
    realtime core_edge_time;

    function automatic void check_seek(input int trib, input longint deadline,
                                       input longint reference, input int tolerance);
        check_mode[trib] = CHECK_SEEK;
        seek_deadline[trib] = deadline;
        seek_reference[trib] = reference;
        seek_tolerance[trib] = tolerance;
    endfunction

    // ======================================================================
    // Tap snapshots
    // ======================================================================

    int snapshot_taps [4][128];

    // ======================================================================
    // Messages
    // ======================================================================

    int    error_count;
    string run_name;

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= 80) begin
            $display("ERROR %t run=%s cycle=%0d: %s", $realtime, run_name, core_cycle, message);
        end else if (error_count == 81) begin
            $display("ERROR further errors are counted but not printed");
        end
    endfunction

    function automatic void note(input string message);
        $display("NOTE  %t run=%s cycle=%0d: %s", $realtime, run_name, core_cycle, message);
    endfunction

    // ======================================================================
    // Random numbers
    // ======================================================================

    // Own generator, so that a run does not depend on the simulator's seed
    int unsigned random_state;

    function automatic int unsigned random_next();
        int unsigned x;
        x = random_state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        random_state = x;
        return x;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_next() % 32'(limit));
    endfunction

endpackage
