// ==========================================================================
// dsk_capture_gate.sv
// Lane capture clock gate enable against the write side's reset and start
// ==========================================================================

`timescale 1ns/1ps

// Compiled with the top testbench and bound into each lane's write side.
// The capture gate is forced open while the write side is in reset
// (specification, section 3) and closed between the reset's release and
// the synchronized start, where the capture registers hold. From the start
// on the gate is open. Scan shift forces the gate open through its own
// pin, so only cycles with scan_en low are judged.
module dsk_capture_gate (
    input logic lane_clk,
    input logic write_rst_n,
    input logic scan_en,
    input logic running,
    input logic start_seen,
    input logic gate_enable
);

    import dsk_tb_pkg::*;

    string  lane;
    logic   in_reset;
    logic   closed;
    longint reset_cycles;
    longint closed_cycles;
    longint shut_in_reset;
    longint open_in_closed;

    // Path of the lane and its write side above this checker
    function automatic string parent_name(input string path);
        int last;
        last = -1;
        for (int i = 0; i < path.len(); i++) begin
            if (path[i] == ".") begin
                last = i;
            end
        end
        return path.substr(0, last - 1);
    endfunction

    initial begin
        lane = parent_name($sformatf("%m"));
        reset_cycles = 0;
        closed_cycles = 0;
        shut_in_reset = 0;
        open_in_closed = 0;
    end

    assign in_reset = scan_en === 1'b0 && write_rst_n === 1'b0;
    assign closed   = scan_en === 1'b0 && write_rst_n === 1'b1
                      && running === 1'b0 && start_seen === 1'b0;

    always @(posedge lane_clk) begin
        if (in_reset) begin
            reset_cycles++;
            if (gate_enable !== 1'b1) begin
                shut_in_reset++;
                if (shut_in_reset <= 4) begin
                    fail($sformatf("%s: capture clock gate not open in reset", lane));
                end
            end
        end
        if (closed) begin
            closed_cycles++;
            if (gate_enable !== 1'b0) begin
                open_in_closed++;
                if (open_in_closed <= 4) begin
                    fail($sformatf("%s: capture clock gate open before the start", lane));
                end
            end
        end
    end

    final begin
        $display("NOTE  capture gate %s in reset in %0d cycles, shut in %0d of them; before the start in %0d cycles, open in %0d of them",
                 lane, reset_cycles, shut_in_reset, closed_cycles, open_in_closed);
    end

endmodule

bind dsk_lane_write dsk_capture_gate u_capture_gate_check (
    .lane_clk    (lane_clk),
    .write_rst_n (write_rst_n),
    .scan_en     (scan_en),
    .running     (running),
    .start_seen  (start_seen),
    .gate_enable (capture_enable)
);
