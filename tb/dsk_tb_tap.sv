// ==========================================================================
// dsk_tb_tap.sv
// Equalizer tap link driver and link monitor
// ==========================================================================

`timescale 1ns/1ps

module dsk_tb_tap (
    input  logic        core_clk,
    input  logic        tap_ready,
    output logic [63:0] tap_data,
    output logic        tap_valid,
    output logic        tap_last
);

    import dsk_tb_pkg::*;

    // Controls set by the test
    bit      abort;
    bit      ready_high_required;
    bit      ready_low_required;
    bit      ready_rule_active;
    bit      quick_ready_expected;
    int      gap_percent;

    // Link results
    longint  last_beat_cycle;
    int      offered_beat;
    int      ready_low_cycles;
    int      ready_low_longest;
    bit      ready_pending;
    realtime end_time;

    bit      request_pending;
    int      request_count;
    int      request_last;
    bit      request_back_to_back;

    function automatic logic [63:0] beat_of(input int tap);
        logic [63:0] beat;
        for (int t = 0; t < 4; t++) begin
            beat[16 * t +: 16] = snapshot_taps[t][tap][15:0];
        end
        return beat;
    endfunction

    // Sends beats 0 to count-1 of snapshot_taps, with tap_last on the beat
    // numbered last_beat (none when negative). Inputs change only at the
    // falling edge, and a beat once offered is held until it is taken.
    task automatic send(input int count, input int last_beat, input bit back_to_back);
        int beat;
        bit taken;
        beat = 0;
        taken = 1'b0;
        if ($realtime != end_time) begin
            @(negedge core_clk);
        end
        while (!abort) begin
            if (taken) begin
                beat++;
                taken = 1'b0;
                tap_valid = 1'b0;
                tap_last = 1'b0;
                if (beat >= count) begin
                    break;
                end
            end
            if (!tap_valid) begin
                if (back_to_back || random_below(100) >= gap_percent) begin
                    tap_valid = 1'b1;
                    tap_data = beat_of(beat % 128);
                    tap_last = (beat == last_beat);
                    offered_beat = beat;
                end
            end
            #(period_ns / 2.0 - 0.05);
            taken = tap_valid && (tap_ready === 1'b1);
            @(negedge core_clk);
        end
        if (abort) begin
            tap_valid = 1'b0;
            tap_last = 1'b0;
            offered_beat = -1;
        end
        end_time = $realtime;
    endtask

    // Snapshots are sent by one process, so that the simulator compiles
    // the sender once instead of at every call.
    task automatic offer(input int count, input int last_beat, input bit back_to_back);
        request_count = count;
        request_last = last_beat;
        request_back_to_back = back_to_back;
        request_pending = 1'b1;
        wait (!request_pending);
    endtask

    initial begin
        request_pending = 1'b0;
        forever begin
            wait (request_pending);
            send(request_count, request_last, request_back_to_back);
            request_pending = 1'b0;
        end
    end

    task automatic idle();
        tap_valid = 1'b0;
        tap_last = 1'b0;
        offered_beat = -1;
    endtask

    // Waits until the link is open again after a snapshot
    task automatic wait_ready(input int limit);
        int cycles;
        cycles = 0;
        while (ready_pending && cycles < limit) begin
            @(negedge core_clk);
            cycles++;
        end
        if (ready_pending) begin
            fail($sformatf("tap_ready stayed low for %0d cycles after a snapshot", limit));
            ready_pending = 1'b0;
        end
    endtask

    // ======================================================================
    // Link monitor
    // ======================================================================

    // tap_ready is read at the falling edge for the rules and just before
    // the rising edge for the transfer itself.
    initial begin
        wait (clocks_run);
        forever begin
            @(negedge core_clk);
            if (ready_low_required && tap_ready !== 1'b0) begin
                fail("tap_ready is not 0 while the core is in reset");
            end
            if (ready_high_required && tap_ready !== 1'b1) begin
                fail("tap_ready is not 1 while the estimator is disabled");
            end
            if (ready_pending) begin
                if (ready_low_cycles == 0 && tap_ready === 1'b1) begin
                    if (ready_rule_active) begin
                        fail("tap_ready is not 0 in the cycle after the beat that completed a snapshot");
                    end
                    ready_pending = 1'b0;
                end else if (tap_ready === 1'b1) begin
                    ready_pending = 1'b0;
                    if (ready_low_cycles > ready_low_longest) begin
                        ready_low_longest = ready_low_cycles;
                    end
                    if (quick_ready_expected && ready_low_cycles > 400) begin
                        fail($sformatf("tap_ready was low for %0d cycles after a snapshot, more than 400",
                                       ready_low_cycles));
                    end
                end else begin
                    ready_low_cycles++;
                end
            end
            #(period_ns / 2.0 - 0.05);
            if (tap_valid && tap_ready === 1'b1 && tap_last) begin
                last_beat_cycle = core_cycle + 1;
                if (offered_beat == 127) begin
                    ready_pending = 1'b1;
                    ready_low_cycles = 0;
                end
            end
        end
    end

    initial begin
        tap_data = '0;
        tap_valid = 1'b0;
        tap_last = 1'b0;
        abort = 1'b0;
        ready_high_required = 1'b0;
        ready_low_required = 1'b0;
        ready_rule_active = 1'b1;
        quick_ready_expected = 1'b1;
        gap_percent = 25;
        last_beat_cycle = 0;
        offered_beat = -1;
        ready_low_cycles = 0;
        ready_low_longest = 0;
        ready_pending = 1'b0;
        end_time = -1.0;
    end

endmodule
