// ==========================================================================
// dsk_tb_check.sv
// Output checker of one tributary with its Farrow reference
// ==========================================================================

`timescale 1ns/1ps

module dsk_tb_check (
    input  int           trib,
    input  logic         core_clk,
    input  logic [127:0] out_data,
    input  logic         out_valid
);

    import dsk_tb_pkg::*;

    // A hypothesis is one state of the lane that is consistent with every
    // word seen so far: word offset, active delay, coarse part, invalid
    // words left after a realignment and the target change it follows.
    // Several live at once only while the arrival of a change is unknown.
    localparam int HYPOTHESES = 160;
    localparam int SEEK_WORDS = 120;
    localparam int SEEK_SLEW  = 64;

    longint hyp_offset [HYPOTHESES];
    int     hyp_delay  [HYPOTHESES];
    int     hyp_coarse [HYPOTHESES];
    int     hyp_hold   [HYPOTHESES];
    int     hyp_change [HYPOTHESES];
    bit     hyp_own    [HYPOTHESES];
    int     hyp_count;

    // Successors of every hypothesis before they are compared
    localparam int CANDIDATES = 4 * HYPOTHESES;

    longint candidate_offset [CANDIDATES];
    int     candidate_delay  [CANDIDATES];
    int     candidate_coarse [CANDIDATES];
    int     candidate_hold   [CANDIDATES];
    int     candidate_change [CANDIDATES];
    bit     candidate_own    [CANDIDATES];
    int     candidate_count;

    // Loop bounds held in variables, so that the simulator keeps the loops
    int     word_samples;
    int     buffer_words;

    longint next_offset [HYPOTHESES];
    int     next_delay  [HYPOTHESES];
    int     next_coarse [HYPOTHESES];
    int     next_hold   [HYPOTHESES];
    int     next_change [HYPOTHESES];
    bit     next_own    [HYPOTHESES];
    int     next_count;
    bit     next_overflow;

    int     seek_misses;
    int     last_mode;
    string  first_reason;

    // ======================================================================
    // Farrow reference
    // ======================================================================

    function automatic int farrow(input int x_next, input int x_now, input int x_prev,
                                  input int x_prev2, input int mu);
        int v0;
        int v1;
        int v2;
        int v3;
        int h;
        int y;
        v0 = 64 * x_now;
        v1 = -20 * x_next - 32 * x_now + 64 * x_prev - 12 * x_prev2;
        v2 = 32 * x_next - 64 * x_now + 32 * x_prev;
        v3 = -12 * x_next + 32 * x_now - 32 * x_prev + 12 * x_prev2;
        h = v3;
        h = v2 + ((h * mu) >>> 6);
        h = v1 + ((h * mu) >>> 6);
        h = v0 + ((h * mu) >>> 6);
        y = (h + 32) >>> 6;
        if (y > 127) begin
            y = 127;
        end
        if (y < -128) begin
            y = -128;
        end
        return y;
    endfunction

    function automatic int sample_at(input longint position);
        longint word;
        int     index;
        logic [127:0] data;
        if (position < 0) begin
            return 0;
        end
        word  = position >>> 4;
        index = int'(position & 15);
        data  = word_data[trib][int'(word % HISTORY)];
        return int'($signed(data[8 * index +: 8]));
    endfunction

    function automatic int expected_sample(input longint cycle, input longint offset,
                                           input int delay, input int j);
        longint a;
        a = 16 * (cycle + offset) + j - (delay >>> 6);
        return farrow(sample_at(a + 1), sample_at(a), sample_at(a - 1), sample_at(a - 2), delay & 63);
    endfunction

    function automatic bit word_matches(input longint cycle, input longint offset,
                                        input int delay, input logic [127:0] data);
        for (int j = 0; j < word_samples; j++) begin
            if (expected_sample(cycle, offset, delay, j) != int'($signed(data[8 * j +: 8]))) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic string mismatch_text(input longint cycle, input longint offset,
                                            input int delay, input logic [127:0] data);
        int count;
        int first;
        int expected;
        int actual;
        int sample;
        int value;
        count = 0;
        first = -1;
        expected = 0;
        actual = 0;
        for (int j = 0; j < word_samples; j++) begin
            sample = expected_sample(cycle, offset, delay, j);
            value = int'($signed(data[8 * j +: 8]));
            if (sample != value) begin
                if (first < 0) begin
                    first = j;
                    expected = sample;
                    actual = value;
                end
                count++;
            end
        end
        return $sformatf("sample %0d expected %0d actual %0d, %0d of 16 samples differ (delay 0x%04h, word offset %0d)",
                         first, expected, actual, count, delay, offset);
    endfunction

    // ======================================================================
    // Word marks
    // ======================================================================

    function automatic byte mark_of(input longint word);
        if (word < 0 || word >= word_next[trib]) begin
            return WORD_INVALID;
        end
        if (word < word_next[trib] - HISTORY + 8) begin
            return WORD_UNKNOWN;
        end
        return word_mark[trib][int'(word % HISTORY)];
    endfunction

    // 0 invalid, 1 valid, 2 either
    function automatic int predict(input longint cycle, input longint offset,
                                   input int coarse, input int hold);
        longint newest;
        bit     unknown;
        byte    mark;
        if (hold > 0) begin
            return 0;
        end
        newest = cycle + offset - coarse;
        unknown = 1'b0;
        for (longint word = newest - buffer_words + 1; word <= newest; word++) begin
            mark = mark_of(word);
            if (mark == WORD_INVALID) begin
                return 0;
            end
            if (mark == WORD_UNKNOWN) begin
                unknown = 1'b1;
            end
        end
        return unknown ? 2 : 1;
    endfunction

    // ======================================================================
    // Target changes
    // ======================================================================

    function automatic int slot_of(input int change);
        return change % CHANGES;
    endfunction

    function automatic int newest_change(input longint cycle);
        int change;
        change = change_count[trib] - 1;
        while (change > 0 && change > change_count[trib] - CHANGES
               && change_first[trib][slot_of(change)] > cycle) begin
            change--;
        end
        return change;
    endfunction

    function automatic int must_change(input longint cycle, input int newest);
        int oldest;
        oldest = change_count[trib] - CHANGES + 1;
        if (oldest < 0) begin
            oldest = 0;
        end
        for (int change = newest; change >= oldest; change--) begin
            if (change_last[trib][slot_of(change)] < cycle) begin
                return change;
            end
        end
        return oldest;
    endfunction

    // ======================================================================
    // Successors
    // ======================================================================

    function automatic void add_candidate(input longint offset, input int delay, input int coarse,
                                          input int hold, input int change, input bit own);
        if (candidate_count >= CANDIDATES) begin
            next_overflow = 1'b1;
            return;
        end
        candidate_offset[candidate_count] = offset;
        candidate_delay[candidate_count]  = delay;
        candidate_coarse[candidate_count] = coarse;
        candidate_hold[candidate_count]   = hold;
        candidate_change[candidate_count] = change;
        candidate_own[candidate_count]    = own;
        candidate_count++;
    endfunction

    function automatic void add_realign(input int h, input int target, input int change, input bit own);
        add_candidate(hyp_offset[h], target, coarse_of(target), 3, change, own);
    endfunction

    // One step of 1/64 toward the target, or a realignment where the step
    // would leave the fine range
    function automatic void add_slew(input int h, input int target, input int change);
        int delay;
        int fine;
        delay = hyp_delay[h];
        if (delay < target) begin
            delay++;
        end else if (delay > target) begin
            delay--;
        end
        fine = fine_of(delay, hyp_coarse[h]);
        if (fine < FINE_MIN || fine > FINE_MAX) begin
            add_realign(h, target, change, 1'b1);
        end else begin
            add_candidate(hyp_offset[h], delay, hyp_coarse[h], (hyp_hold[h] > 0) ? hyp_hold[h] - 1 : 0,
                          change, 1'b0);
        end
    endfunction

    // Keeps a candidate that explains the observed word
    function automatic void judge(input longint cycle, input bit observed_valid,
                                  input logic [127:0] data, input int c);
        int predicted;
        longint offset;
        int delay;
        offset = candidate_offset[c];
        delay = candidate_delay[c];
        predicted = predict(cycle, offset, candidate_coarse[c], candidate_hold[c]);
        if (observed_valid && predicted == 0) begin
            if (first_reason == "") begin
                first_reason = $sformatf("out_valid is 1 where 0 is expected (delay 0x%04h, word offset %0d, invalid words left %0d)",
                                         delay, offset, candidate_hold[c]);
            end
            return;
        end
        if (!observed_valid && predicted == 1 && !check_relaxed[trib]) begin
            if (first_reason == "") begin
                first_reason = $sformatf("out_valid is 0 where 1 is expected (delay 0x%04h, word offset %0d)",
                                         delay, offset);
            end
            return;
        end
        if (observed_valid && !word_matches(cycle, offset, delay, data)) begin
            if (first_reason == "") begin
                first_reason = mismatch_text(cycle, offset, delay, data);
            end
            return;
        end
        for (int i = 0; i < next_count; i++) begin
            if (next_offset[i] == offset && next_delay[i] == delay && next_coarse[i] == candidate_coarse[c]
                && next_hold[i] == candidate_hold[c] && next_change[i] == candidate_change[c]) begin
                next_own[i] = next_own[i] & candidate_own[c];
                return;
            end
        end
        if (next_count >= HYPOTHESES) begin
            next_overflow = 1'b1;
            return;
        end
        next_offset[next_count] = offset;
        next_delay[next_count]  = delay;
        next_coarse[next_count] = candidate_coarse[c];
        next_hold[next_count]   = candidate_hold[c];
        next_change[next_count] = candidate_change[c];
        next_own[next_count]    = candidate_own[c];
        next_count++;
    endfunction

    // ======================================================================
    // One output word
    // ======================================================================

    task automatic advance(input longint cycle, input bit observed_valid, input logic [127:0] data);
        int newest;
        int must;
        int low;
        int kind;
        bit can_realign;
        bit can_slew;
        bit all_realigned;
        bit all_own;
        bit settled;
        int target;

        newest = newest_change(cycle);
        must = must_change(cycle, newest);
        next_count = 0;
        candidate_count = 0;
        next_overflow = 1'b0;
        first_reason = "";

        for (int h = 0; h < hyp_count; h++) begin
            low = (hyp_change[h] > must) ? hyp_change[h] : must;
            for (int change = low; change <= newest; change++) begin
                target = change_value[trib][slot_of(change)];
                if (change == hyp_change[h]) begin
                    add_slew(h, target, change);
                end else begin
                    can_realign = 1'b0;
                    can_slew = 1'b1;
                    for (int passed = hyp_change[h] + 1; passed <= change; passed++) begin
                        kind = change_kind[trib][slot_of(passed)];
                        if (kind == CHANGE_REALIGN) begin
                            can_realign = 1'b1;
                            can_slew = 1'b0;
                        end else if (kind == CHANGE_EITHER) begin
                            can_realign = 1'b1;
                        end
                    end
                    if (can_realign) begin
                        add_realign(h, target, change, 1'b0);
                    end
                    if (can_slew) begin
                        add_slew(h, target, change);
                    end
                end
            end
        end
        for (int c = 0; c < candidate_count; c++) begin
            judge(cycle, observed_valid, data, c);
        end

        if (next_overflow) begin
            fail($sformatf("tributary %0d: more than %0d lane states fit the output, kept the first",
                           trib, HYPOTHESES));
        end

        if (next_count == 0) begin
            fail($sformatf("tributary %0d word %0d: %s", trib, cycle, first_reason));
            check_mode[trib] = CHECK_SEEK;
            seek_deadline[trib] = cycle + 400;
            seek_reference[trib] = lock_offset[trib];
            seek_tolerance[trib] = 1000;
            seek_misses = 0;
            hyp_count = 0;
            return;
        end

        all_realigned = 1'b1;
        all_own = 1'b1;
        settled = 1'b1;
        for (int i = 0; i < next_count; i++) begin
            hyp_offset[i] = next_offset[i];
            hyp_delay[i]  = next_delay[i];
            hyp_coarse[i] = next_coarse[i];
            hyp_hold[i]   = next_hold[i];
            hyp_change[i] = next_change[i];
            hyp_own[i]    = next_own[i];
            if (next_hold[i] != 3) begin
                all_realigned = 1'b0;
            end
            if (!next_own[i]) begin
                all_own = 1'b0;
            end
            if (next_change[i] != change_count[trib] - 1 || next_hold[i] != 0
                || next_delay[i] != change_target(trib)) begin
                settled = 1'b0;
            end
        end
        hyp_count = next_count;
        if (hyp_count > hypothesis_peak[trib]) begin
            hypothesis_peak[trib] = hyp_count;
        end
        if (all_realigned) begin
            realign_seen[trib]++;
            if (all_own) begin
                realign_own[trib]++;
            end
        end
        lock_settled[trib] = settled;
        lock_delay[trib] = hyp_delay[0];
        if (observed_valid) begin
            words_valid[trib]++;
            samples_checked[trib] += 16;
        end
    endtask

    // ======================================================================
    // Finding the word offset
    // ======================================================================

    task automatic seek(input longint cycle, input bit observed_valid, input logic [127:0] data);
        int     newest;
        int     must;
        int     start_target;
        int     end_target;
        int     coarse;
        int     delay;
        longint offset;
        bit     several;
        bit     known;

        if (!observed_valid) begin
            if (cycle > seek_deadline[trib]) begin
                fail($sformatf("tributary %0d: no valid output word by cycle %0d", trib, seek_deadline[trib]));
                seek_deadline[trib] = NEVER;
            end
            return;
        end

        // After eight failed attempts the search runs on every 64th word
        // only, so that a lane the bench cannot follow does not stall the run.
        if (seek_misses >= 8 && (cycle % 64) != 0) begin
            return;
        end

        newest = newest_change(cycle);
        must = must_change(cycle, newest);
        next_count = 0;
        next_overflow = 1'b0;
        first_reason = "";

        // The lane realigned to one target and may have slewed toward a
        // later one before its first valid word.
        for (int from = must; from <= newest; from++) begin
            for (int to = from; to <= newest; to++) begin
                start_target = change_value[trib][slot_of(from)];
                end_target = change_value[trib][slot_of(to)];
                coarse = coarse_of(start_target);
                delay = start_target;
                for (int step = 0; step <= SEEK_SLEW; step++) begin
                    if (step > 0) begin
                        if (delay == end_target) begin
                            break;
                        end
                        delay = (delay < end_target) ? delay + 1 : delay - 1;
                    end
                    if (fine_of(delay, coarse) < FINE_MIN || fine_of(delay, coarse) > FINE_MAX) begin
                        break;
                    end
                    for (int back = 1; back <= SEEK_WORDS; back++) begin
                        offset = word_next[trib] - back - cycle + coarse;
                        if (predict(cycle, offset, coarse, 0) != 0
                            && word_matches(cycle, offset, delay, data)) begin
                            known = 1'b0;
                            for (int i = 0; i < next_count; i++) begin
                                if (next_offset[i] == offset && next_delay[i] == delay
                                    && next_coarse[i] == coarse && next_change[i] == to) begin
                                    known = 1'b1;
                                end
                            end
                            if (!known && next_count < HYPOTHESES) begin
                                next_offset[next_count] = offset;
                                next_delay[next_count]  = delay;
                                next_coarse[next_count] = coarse;
                                next_hold[next_count]   = 0;
                                next_change[next_count] = to;
                                next_own[next_count]    = 1'b0;
                                next_count++;
                            end
                        end
                    end
                end
            end
        end

        // Where the word offset is known to within two words, after a lane
        // restart or a lane enabled again, the first valid word must fit.
        if (next_count == 0) begin
            seek_misses++;
            if (seek_misses == 1 && seek_reference[trib] != NEVER && seek_tolerance[trib] <= 2) begin
                fail($sformatf("tributary %0d word %0d: the first valid word after it rejoined matches no word offset at delay 0x%04h",
                               trib, cycle, change_target(trib)));
            end
            if (seek_misses == 8) begin
                fail($sformatf("tributary %0d: eight valid words match no word offset at delay 0x%04h (first at cycle %0d)",
                               trib, change_target(trib), cycle));
            end
            return;
        end

        several = 1'b0;
        for (int i = 1; i < next_count; i++) begin
            if (next_offset[i] != next_offset[0]) begin
                several = 1'b1;
            end
        end
        if (several) begin
            fail($sformatf("tributary %0d: several word offsets match the first valid word", trib));
        end

        for (int i = 0; i < next_count; i++) begin
            hyp_offset[i] = next_offset[i];
            hyp_delay[i]  = next_delay[i];
            hyp_coarse[i] = next_coarse[i];
            hyp_hold[i]   = 0;
            hyp_change[i] = next_change[i];
            hyp_own[i]    = 1'b0;
        end
        hyp_count = next_count;
        check_mode[trib] = CHECK_LOCKED;
        lock_count[trib]++;
        lock_delay[trib] = hyp_delay[0];
        if (seek_reference[trib] != NEVER) begin
            if (hyp_offset[0] > seek_reference[trib] + seek_tolerance[trib]
                || hyp_offset[0] < seek_reference[trib] - seek_tolerance[trib]) begin
                fail($sformatf("tributary %0d: word offset %0d after the restart, expected %0d within %0d words",
                               trib, hyp_offset[0], seek_reference[trib], seek_tolerance[trib]));
            end
        end
        lock_offset[trib] = hyp_offset[0];
        words_valid[trib]++;
        samples_checked[trib] += 16;
    endtask

    // ======================================================================
    // Sampling
    // ======================================================================

    // Outputs are registered on the rising edge, so they are read at the
    // falling edge, half a cycle after they change.
    always @(negedge core_clk) begin
        if (check_mode[trib] != last_mode) begin
            seek_misses = 0;
            last_mode = check_mode[trib];
        end
        case (check_mode[trib])
            CHECK_QUIET: begin
                if (out_valid === 1'b1) begin
                    fail($sformatf("tributary %0d: out_valid is 1 while it must be 0", trib));
                end
                hyp_count = 0;
            end
            CHECK_SEEK: begin
                seek(core_cycle, out_valid === 1'b1, out_data);
            end
            CHECK_LOCKED: begin
                advance(core_cycle, out_valid === 1'b1, out_data);
            end
            default: begin
                hyp_count = 0;
            end
        endcase
    end

    initial begin
        word_samples = 16;
        buffer_words = 4;
        candidate_count = 0;
        hyp_count = 0;
        next_count = 0;
        seek_misses = 0;
        last_mode = CHECK_IDLE;
        first_reason = "";
    end

endmodule
