// ==========================================================================
// dsk_tb_adc.sv
// Converter tributary driver with its own lane clock
// ==========================================================================

`timescale 1ns/1ps

module dsk_tb_adc #(
    parameter int LANE = 0
) (
    input  logic         lane_rst_n,
    output logic         lane_clk,
    output logic [127:0] adc_data,
    output logic         adc_valid
);

    import dsk_tb_pkg::*;

    // The write side leaves reset on the second lane clock edge after the
    // release, waits four lane cycles and then writes from the word taken
    // at the seventh edge on. Words taken before it are never written; one
    // word on either side is left open for the bench's counting.
    localparam int FIRST_WRITTEN = 7;
    localparam real CLOSE_NS     = 0.02;

    real     edge_base;
    longint  edge_index;
    bit      was_in_reset;
    realtime rise_time;
    realtime release_time;
    int      release_edges;
    bit      release_close;

    // Rising edge q of the lane clock, with its phase and slow drift. The
    // base moves one period and the creep per edge, so that both may change
    // during a run without a jump in phase.
    function automatic real edge_time(input longint index);
        real pi;
        real wander;
        pi = 3.14159265358979;
        wander = 0.0;
        if (drift_ns[LANE] != 0.0 && index > drift_from[LANE]) begin
            wander = drift_ns[LANE] * $sin(2.0 * pi * real'(index - drift_from[LANE]) / drift_cycles[LANE]);
        end
        return edge_base + real'(index - edge_index) * (lane_period_ns[LANE] + creep_ns[LANE])
             + lane_phase[LANE] + wander;
    endfunction

    // Eight words from burst_from on repeat four full-scale samples whose
    // interpolation overshoots both ends, so that the output saturates.
    function automatic logic [127:0] word_of(input longint index);
        logic [127:0] word;
        int position;
        word = '0;
        for (int i = 0; i < 16; i++) begin
            position = int'((16 * index + i) % SIGNAL_SAMPLES);
            word[8 * i +: 8] = signal_table[LANE][position];
            if (index >= burst_from[LANE] && index < burst_from[LANE] + 8) begin
                word[8 * i +: 8] = (i % 4 == 1 || i % 4 == 2) ? 8'h7F : 8'h80;
            end
        end
        return word;
    endfunction

    // Next word, taken by the lane at the coming rising edge
    task automatic drive_word();
        longint index;
        int     slot;
        bit     valid;
        byte    mark;
        int     after;
        int     open;
        index = word_next[LANE];
        slot  = int'(index % HISTORY);
        valid = (index >= valid_from[LANE]) && (index != valid_gap[LANE]);

        // Words shortly before an assertion of the lane reset may or may
        // not be written, so they are marked unknown after the fact.
        if (!lane_rst_n && !was_in_reset) begin
            for (longint back = index - 2; back < index; back++) begin
                if (back >= 0) begin
                    word_mark[LANE][int'(back % HISTORY)] = WORD_UNKNOWN;
                end
            end
        end

        // Edge that takes this word, counted from the release. Where the
        // release falls on an edge, the count may be one off either way.
        after = release_edges + 1;
        open = release_close ? 2 : 1;

        if (!lane_rst_n) begin
            mark = WORD_INVALID;
            was_in_reset = 1'b1;
        end else begin
            was_in_reset = 1'b0;
            if (after < FIRST_WRITTEN - open) begin
                mark = WORD_INVALID;
            end else if (after <= FIRST_WRITTEN + open) begin
                mark = WORD_UNKNOWN;
            end else if (mark_mode[LANE] == MARK_UNKNOWN) begin
                mark = WORD_UNKNOWN;
            end else if (mark_mode[LANE] == MARK_INVALID) begin
                mark = WORD_INVALID;
            end else begin
                mark = valid ? WORD_VALID : WORD_INVALID;
            end
        end

        adc_data  = word_of(index);
        adc_valid = valid;
        word_data[LANE][slot] = adc_data;
        word_mark[LANE][slot] = mark;
        word_time[LANE][slot] = edge_time(edge_index + 1);
        word_next[LANE] = index + 1;
    endtask

    initial begin
        lane_clk = 1'b0;
        adc_data = '0;
        adc_valid = 1'b0;
        edge_index = 0;
        was_in_reset = 1'b0;
        rise_time = -1.0;
        release_time = -1.0;
        release_edges = 64;
        release_close = 1'b0;
        edge_base = 0.0;
        wait (clocks_run);
        edge_base = $realtime;
        forever begin
            #(edge_time(edge_index) - $realtime);
            rise_time = $realtime;
            if (lane_rst_n === 1'b1 && release_edges < 64) begin
                if (release_edges == 0 && rise_time - release_time < CLOSE_NS) begin
                    release_close = 1'b1;
                end
                release_edges++;
            end
            lane_clk = 1'b1;
            #(lane_period_ns[LANE] / 2.0);
            lane_clk = 1'b0;
            drive_word();
            edge_base = edge_base + lane_period_ns[LANE] + creep_ns[LANE];
            edge_index++;
        end
    end

    // Release of the lane reset
    always @(posedge lane_rst_n) begin
        release_time = $realtime;
        release_edges = 0;
        release_close = (release_time - rise_time < CLOSE_NS);
    end

endmodule
