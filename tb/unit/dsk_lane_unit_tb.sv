// ==========================================================================
// dsk_lane_unit_tb.sv
// Unit testbench of the lane partition
// ==========================================================================

`timescale 1ns/1ps

module dsk_lane_unit_tb;

    // ======================================================================
    // Interface figures (FARROW_TAPS = 4)
    // ======================================================================

    localparam real CORE_HALF   = 0.4445;
    localparam int  LATENCY     = 10;
    localparam int  DELAY_MIN   = 64;
    localparam int  DELAY_MAX   = 51072;
    localparam int  FINE_MIN    = 1;
    localparam int  FINE_MAX    = 46;
    localparam int  COARSE_MAX  = 47;
    localparam int  HISTORY     = 64;
    localparam int  MAX_WORDS   = 1 << 17;

    localparam int COEF [4][4] = '{
        '{  0,  64,   0,   0},
        '{-20, -32,  64, -12},
        '{ 32, -64,  32,   0},
        '{-12,  32, -32,  12}
    };

    // ======================================================================
    // Lane ports
    // ======================================================================

    logic         lane_clk;
    logic         lane_rst_n;
    logic [127:0] adc_data;
    logic         adc_valid;
    logic         core_clk;
    logic         core_rst_n;
    logic         wr_start;
    logic [6:0]   rd_count;
    logic         rd_run;
    logic [15:0]  delay_target;
    logic         delay_load;
    logic         lane_enable;
    logic [127:0] out_data;
    logic         out_valid;
    logic [15:0]  lane_status;
    logic         scan_en;
    logic         test_mode;
    logic [3:0]   scan_in;
    logic [3:0]   scan_out;

    dsk_lane dut (
        .lane_clk     (lane_clk),
        .lane_rst_n   (lane_rst_n),
        .adc_data     (adc_data),
        .adc_valid    (adc_valid),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .wr_start     (wr_start),
        .rd_count     (rd_count),
        .rd_run       (rd_run),
        .delay_target (delay_target),
        .delay_load   (delay_load),
        .lane_enable  (lane_enable),
        .out_data     (out_data),
        .out_valid    (out_valid),
        .lane_status  (lane_status),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ======================================================================
    // Clocks
    // ======================================================================

    real lane_half = 0.4445;

    initial begin
        core_clk = 1'b0;
        forever #(CORE_HALF) core_clk = ~core_clk;
    end

    // The lane clock starts 0.3 ns late; lane_half is changed to let its
    // phase wander against core_clk.
    initial begin
        lane_clk = 1'b0;
        #0.3;
        forever #(lane_half) lane_clk = ~lane_clk;
    end

    // ======================================================================
    // Converter source
    // ======================================================================

    // Sample k of the stream is a hash of k, so that any 16 samples
    // identify their position
    function automatic int source_sample(longint position);
        logic [63:0] mix;
        if (position < 0) begin
            return 0;
        end
        mix = 64'(position) * 64'h9E3779B97F4A7C15;
        mix = mix ^ (mix >> 29);
        mix = mix * 64'hBF58476D1CE4E5B9;
        mix = mix ^ (mix >> 32);
        // Full-scale samples of random sign in one word of eight, for the
        // largest sub-filter and Horner values and for saturation
        if (position % 128 >= 48 && position % 128 < 64) begin
            return mix[8] ? 127 : -128;
        end
        return int'($signed(mix[7:0]));
    endfunction

    longint lane_word;
    int     gap_words;
    bit     word_valid [MAX_WORDS];

    initial begin
        lane_word = 0;
        gap_words = 0;
        adc_data  = '0;
        adc_valid = 1'b0;
    end

    // Inputs change on falling edges, away from the sampling edges
    always @(negedge lane_clk) begin
        lane_word = lane_word + 1;
        for (int i = 0; i < 16; i++) begin
            adc_data[8*i +: 8] = 8'(source_sample(16 * lane_word + i));
        end
        adc_valid = gap_words == 0;
        word_valid[int'(lane_word)] = adc_valid;
        if (gap_words > 0) begin
            gap_words = gap_words - 1;
        end
    end

    // ======================================================================
    // Top side: reset register, start, read count
    // ======================================================================

    logic   core_reset_request_n;
    logic   run_request;
    longint read_count;
    longint rd_count_full;

    // Registers of the top, updated on the falling edge so that the lane
    // samples them at the next rising edge
    always @(negedge core_clk) begin
        core_rst_n = core_reset_request_n;
        if (!core_rst_n) begin
            wr_start      = 1'b0;
            run_request   = 1'b0;
            read_count    = 0;
            rd_run        = 1'b0;
            rd_count      = '0;
            rd_count_full = 0;
        end else begin
            if (lane_status[0]) begin
                wr_start = 1'b1;
            end
            rd_run        = run_request;
            rd_count      = 7'(read_count);
            rd_count_full = read_count;
            if (run_request) begin
                read_count = read_count + 1;
            end
            if (lane_status[1]) begin
                run_request = 1'b1;
            end
        end
    end

    // ======================================================================
    // Reference arithmetic of the interface
    // ======================================================================

    function automatic int clamp_delay(int value);
        if (value < DELAY_MIN) begin
            return DELAY_MIN;
        end
        if (value > DELAY_MAX) begin
            return DELAY_MAX;
        end
        return value;
    endfunction

    function automatic int coarse_for(int delay);
        int coarse;
        coarse = (delay >> 6) / 16 - 1;
        if (coarse < 0) begin
            coarse = 0;
        end
        if (coarse > COARSE_MAX) begin
            coarse = COARSE_MAX;
        end
        return coarse;
    endfunction

    function automatic int step_toward(int delay, int target);
        if (target > delay) begin
            return delay + 1;
        end
        if (target < delay) begin
            return delay - 1;
        end
        return delay;
    endfunction

    function automatic bit leaves_range(int delay, int coarse, int target);
        int fine;
        if (target == delay) begin
            return 1'b0;
        end
        fine = (step_toward(delay, target) >> 6) - 16 * coarse;
        return fine < FINE_MIN || fine > FINE_MAX;
    endfunction

    // Output sample for x[a] at absolute stream position, fraction mu
    function automatic int farrow(longint position, int mu);
        longint sub [4];
        longint horner;
        longint rounded;
        for (int m = 0; m < 4; m++) begin
            sub[m] = 0;
            for (int k = 0; k < 4; k++) begin
                sub[m] = sub[m] + COEF[m][k] * source_sample(position + 1 - k);
            end
        end
        horner = sub[3];
        for (int m = 2; m >= 0; m--) begin
            horner = sub[m] + ((horner * mu) >>> 6);
        end
        rounded = (horner + 32) >>> 6;
        if (rounded > 127) begin
            rounded = 127;
        end
        if (rounded < -128) begin
            rounded = -128;
        end
        return int'(rounded);
    endfunction

    function automatic logic [127:0] expected_word(longint read_index, int delay, longint first_word);
        logic [127:0] word;
        longint       position;
        for (int j = 0; j < 16; j++) begin
            position = 16 * first_word + 16 * read_index + j - (delay >> 6);
            word[8*j +: 8] = 8'(farrow(position, delay & 63));
        end
        return word;
    endfunction

    // ======================================================================
    // Lane model and checker, sampled mid-cycle
    // ======================================================================

    typedef struct {
        longint read_index;
        int     delay;
        int     coarse;
        bit     active;
        bit     realign;
        bit     alive;
    } record_t;

    record_t records [HISTORY];
    longint  interval;

    // Delay control registers as the interface defines them
    int      model_target;
    bit      model_load;
    int      model_delay;
    int      model_coarse;
    bit      model_active;
    int      previous_target;
    bit      previous_load;
    bit      previous_enable;

    // Word mapping: x[k] is stream sample 16 * first_word + k
    bit      locked;
    longint  first_word;
    longint  word_floor;
    bit      restart_pending;
    longint  previous_first_word;

    // Figures
    int      errors;
    int      words_checked;
    int      realign_count;
    int      invalid_run;
    int      runs [$];
    bit      slip_seen;
    bit      restarting_seen;
    int      reset_edges;
    bit      lane_in_reset;

    task automatic fail(string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at %t: %s", $realtime, text);
        end
    endtask

    function automatic bit mark(longint word);
        if (!locked || word < word_floor || word < 0) begin
            return 1'b0;
        end
        return word_valid[int'(word + first_word)];
    endfunction

    task automatic try_lock(record_t word);
        int     hits;
        longint found;
        hits = 0;
        found   = 0;
        // The word read now arrived about one occupancy ago, so the offset
        // lies a little below the converter word count minus the read count.
        for (longint candidate = lane_word - word.read_index + 16; candidate > lane_word - word.read_index - 200 && candidate >= 0; candidate--) begin
            if (expected_word(word.read_index, word.delay, candidate) == out_data) begin
                hits++;
                found = candidate;
            end
        end
        if (hits != 1) begin
            fail($sformatf("word mapping not found (%0d candidates)", hits));
            return;
        end
        if (restart_pending) begin
            if (found - previous_first_word > 2 || previous_first_word - found > 2) begin
                fail($sformatf("restart moved the mapping by %0d words", found - previous_first_word));
            end
            $display("restart: mapping moved by %0d words", found - previous_first_word);
            restart_pending = 1'b0;
        end
        locked     = 1'b1;
        first_word = found;
        invalid_run = 0;
        runs.delete();
        word_floor = word.read_index - word.coarse - 3;
        $display("locked at %t: read index %0d, first word %0d, delay %0d", $realtime, word.read_index, found, word.delay);
    endtask

    always @(negedge core_clk) begin
        record_t current;
        record_t word;
        bit      active_now;
        bit      predicted;
        bit      expected_valid;
        int      slot;

        #0.1;

        // Delay control
        active_now = lane_status[4] && previous_enable && core_rst_n;
        predicted  = active_now && (!model_active || model_load
                                    || leaves_range(model_delay, model_coarse, model_target));
        if (predicted != lane_status[3] && core_rst_n && !lane_in_reset) begin
            fail($sformatf("realign %0b, expected %0b (delay %0d target %0d)", lane_status[3], predicted, model_delay, model_target));
        end
        if (lane_status[3]) begin
            realign_count++;
            model_delay  = model_target;
            model_coarse = coarse_for(model_target);
        end else if (model_active) begin
            model_delay = step_toward(model_delay, model_target);
        end
        model_target    = clamp_delay(previous_target);
        model_load      = previous_load && core_rst_n;
        model_active    = active_now;
        previous_target = delay_target;
        previous_load   = delay_load;
        previous_enable = lane_enable;

        // Word read at the next edge
        current.read_index = rd_count_full;
        current.delay      = model_delay;
        current.coarse     = model_coarse;
        current.active     = active_now;
        current.realign    = lane_status[3];
        current.alive      = active_now;
        records[int'(interval % HISTORY)] = current;
        for (int age = 1; age < LATENCY; age++) begin
            slot = int'((interval - age + HISTORY) % HISTORY);
            records[slot].alive = records[slot].alive && active_now;
        end

        // Output word formed LATENCY intervals ago
        if (interval >= LATENCY + 2) begin
            word = records[int'((interval - LATENCY) % HISTORY)];
            expected_valid = word.alive && !word.realign
                && !records[int'((interval - LATENCY - 1) % HISTORY)].realign
                && !records[int'((interval - LATENCY - 2) % HISTORY)].realign;
            for (int b = 0; b < 4; b++) begin
                expected_valid = expected_valid && mark(word.read_index - word.coarse - b);
            end

            if (out_valid && !locked && !lane_in_reset) begin
                try_lock(word);
            end else if (locked && out_valid != expected_valid) begin
                fail($sformatf("out_valid %0b, expected %0b (read index %0d)", out_valid, expected_valid, word.read_index));
            end

            if (locked && out_valid) begin
                if (out_data != expected_word(word.read_index, word.delay, first_word)) begin
                    fail($sformatf("data %h, expected %h (read index %0d, delay %0d)", out_data,
                                   expected_word(word.read_index, word.delay, first_word), word.read_index, word.delay));
                end
                words_checked++;
            end

            if (out_valid) begin
                if (invalid_run > 0) begin
                    runs.push_back(invalid_run);
                end
                invalid_run = 0;
            end else begin
                invalid_run++;
            end
        end

        // Status
        if (lane_status[2]) begin
            slip_seen = 1'b1;
        end
        if (lane_status[5]) begin
            restarting_seen = 1'b1;
        end
        if (lane_in_reset && reset_edges >= 3 && out_valid) begin
            fail("out_valid high three cycles into a lane reset");
        end
        if (lane_in_reset) begin
            reset_edges++;
        end
        if (scan_out != '0) begin
            fail("scan_out not 0");
        end

        interval++;
    end

    // ======================================================================
    // Test steps
    // ======================================================================

    task automatic cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic set_target(int value, bit load);
        @(negedge core_clk);
        delay_target = 16'(value);
        delay_load   = load;
        @(negedge core_clk);
        delay_load   = 1'b0;
    endtask

    task automatic wait_locked(string step);
        int count;
        count = 0;
        while (!locked && count < 400) begin
            cycles(1);
            count++;
        end
        if (!locked) begin
            fail($sformatf("%s: no valid output", step));
        end
    endtask

    task automatic wait_settled(int limit);
        int count;
        count = 0;
        while (model_delay != clamp_delay(delay_target) && count < limit) begin
            cycles(1);
            count++;
        end
        cycles(LATENCY + 8);
    endtask

    task automatic expect_runs(string step, int expected []);
        if (runs.size() != expected.size()) begin
            fail($sformatf("%s: %0d invalid runs, expected %0d", step, runs.size(), expected.size()));
        end else begin
            foreach (expected[i]) begin
                if (runs[i] != expected[i]) begin
                    fail($sformatf("%s: invalid run of %0d words, expected %0d", step, runs[i], expected[i]));
                end
            end
        end
        $display("%s: invalid runs %p", step, runs);
        runs.delete();
    endtask

    task automatic check_delay(string step, int delay);
        if (model_delay != delay) begin
            fail($sformatf("%s: delay %0d, expected %0d", step, model_delay, delay));
        end
    endtask

    initial begin
        int checked;
        int occupancy_before;

        $timeformat(-9, 3, " ns", 0);
        errors          = 0;
        words_checked   = 0;
        realign_count   = 0;
        invalid_run     = 0;
        interval        = 0;
        locked          = 1'b0;
        first_word      = 0;
        word_floor      = 0;
        restart_pending = 1'b0;
        slip_seen       = 1'b0;
        restarting_seen = 1'b0;
        lane_in_reset   = 1'b0;
        reset_edges     = 0;
        model_target    = 16'h6000;
        model_load      = 1'b0;
        model_delay     = 16'h6000;
        model_coarse    = 0;
        model_active    = 1'b0;
        previous_target = 16'h6000;
        previous_load   = 1'b0;
        previous_enable = 1'b1;

        lane_rst_n           = 1'b0;
        core_reset_request_n = 1'b0;
        delay_target         = 16'h6000;
        delay_load           = 1'b0;
        lane_enable          = 1'b1;
        scan_en              = 1'b0;
        test_mode            = 1'b0;
        scan_in              = '0;

        // Start
        cycles(4);
        #0.21 lane_rst_n = 1'b1;
        cycles(12);
        core_reset_request_n = 1'b1;
        wait_locked("start");
        cycles(200);
        if (!lane_status[0] || !lane_status[1] || !lane_status[4] || lane_status[5]) begin
            fail($sformatf("status %h after the start", lane_status));
        end
        $display("start: occupancy %0d", lane_status[15:8]);
        expect_runs("start", '{});

        // Slewing up over two fraction wraps
        set_target(16'h6000 + 150, 1'b0);
        wait_settled(400);
        check_delay("slew up", 16'h6000 + 150);

        // Slewing down, the window crossing a word boundary
        set_target(16'h6000 - 64 * 3 - 17, 1'b0);
        wait_settled(800);
        check_delay("slew down", 16'h6000 - 64 * 3 - 17);
        expect_runs("slewing", '{});

        // Slewing up until the fine part leaves its range
        checked = realign_count;
        set_target(16'h6000 + 64 * 40 + 5, 1'b0);
        wait_settled(3000);
        check_delay("fine range", 16'h6000 + 64 * 40 + 5);
        if (realign_count != checked + 1) begin
            fail("fine range: no realignment");
        end
        expect_runs("fine range", '{3});

        // Slewing down out of the fine range, with a coarse part of 1
        set_target(64 * 40, 1'b1);
        cycles(40);
        checked = realign_count;
        set_target(64 * 10 + 33, 1'b0);
        wait_settled(2500);
        if (realign_count != checked + 1) begin
            fail("fine range low: no realignment");
        end
        expect_runs("fine range low", '{3, 3});

        // Delay load with a fraction
        set_target(16'h5A37, 1'b1);
        cycles(60);
        check_delay("load", 16'h5A37);
        expect_runs("load", '{3});

        // Every fraction, loaded
        for (int fraction = 0; fraction < 64; fraction++) begin
            set_target(16'h5FC0 + fraction, 1'b1);
            cycles(24);
            check_delay("fraction", 16'h5FC0 + fraction);
        end
        runs.delete();

        // Targets outside the delay range
        set_target(10, 1'b1);
        cycles(60);
        check_delay("clamp low", DELAY_MIN);
        set_target(16'hFFFF, 1'b1);
        cycles(60);
        check_delay("clamp high", DELAY_MAX);
        set_target(16'hC76D, 1'b1);
        cycles(60);
        expect_runs("clamp", '{3, 3, 3});

        // Converter words marked invalid
        set_target(16'h6000, 1'b1);
        cycles(60);
        runs.delete();
        @(posedge lane_clk);
        gap_words = 1;
        cycles(60);
        @(posedge lane_clk);
        gap_words = 2;
        cycles(60);
        expect_runs("adc gap", '{4, 5});

        // Lane disabled and enabled again
        @(negedge core_clk);
        lane_enable = 1'b0;
        cycles(30);
        if (out_valid) begin
            fail("out_valid high while disabled");
        end
        @(negedge core_clk);
        lane_enable = 1'b1;
        cycles(60);
        runs.delete();

        // Phase wander of the lane clock beyond the elastic margin
        lane_half = 0.4445 + 0.005;
        cycles(560);
        lane_half = 0.4445;
        cycles(100);
        if (!slip_seen) begin
            fail("slip flag not seen");
        end
        $display("wander: occupancy %0d", lane_status[15:8]);
        lane_half = 0.4445 - 0.005;
        cycles(560);
        lane_half = 0.4445;
        cycles(100);
        if (lane_status[2]) begin
            fail("slip flag still set after the wander");
        end
        $display("wander: occupancy %0d", lane_status[15:8]);
        expect_runs("wander", '{});

        // Lane restart
        occupancy_before    = lane_status[15:8];
        previous_first_word = first_word;
        restart_pending     = 1'b1;
        #0.37 lane_rst_n = 1'b0;
        lane_in_reset = 1'b1;
        locked        = 1'b0;
        reset_edges   = 0;
        cycles(25);
        #0.13 lane_rst_n = 1'b1;
        cycles(4);
        lane_in_reset = 1'b0;
        wait_locked("restart");
        if (!restarting_seen || lane_status[5] || !lane_status[4]) begin
            fail($sformatf("restart: status %h, restarting seen %0b", lane_status, restarting_seen));
        end
        cycles(300);
        runs.delete();
        if (lane_status[15:8] > occupancy_before + 1 || lane_status[15:8] + 1 < occupancy_before) begin
            fail($sformatf("restart: occupancy %0d, %0d before", lane_status[15:8], occupancy_before));
        end
        $display("restart: occupancy %0d, %0d before", lane_status[15:8], occupancy_before);

        // Core reset and a second start
        @(negedge core_clk);
        core_reset_request_n = 1'b0;
        cycles(10);
        locked = 1'b0;
        if (out_valid || lane_status != '0) begin
            fail($sformatf("status %h, out_valid %0b during the core reset", lane_status, out_valid));
        end
        core_reset_request_n = 1'b1;
        wait_locked("second start");
        checked = words_checked;
        set_target(16'h6100, 1'b0);
        wait_settled(400);
        if (words_checked < checked + 250) begin
            fail("second start: too few words checked");
        end
        expect_runs("second start", '{});

        // Summary
        $display("words checked %0d, realignments %0d, errors %0d", words_checked, realign_count, errors);
        if (words_checked < 5000) begin
            fail("too few words checked");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #40000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
