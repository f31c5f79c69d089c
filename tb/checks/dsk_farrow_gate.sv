// ==========================================================================
// dsk_farrow_gate.sv
// Lane Farrow clock gate enable against the lane's run state
// ==========================================================================

`timescale 1ns/1ps

// Compiled with the top testbench. Outside reset the gate must be closed
// whenever the lane does not run. The lane takes lane_enable through a
// register, so a disable closes the gate one cycle after the port falls.
module dsk_farrow_gate (
    input logic core_clk,
    input logic read_reset,
    input logic running,
    input logic restarting,
    input logic lane_enable,
    input logic gate_enable
);

    import dsk_tb_pkg::*;

    string  lane;
    logic   enabled_before;
    logic   closed;
    longint closed_cycles;
    longint disabled_cycles;
    longint restart_cycles;
    longint open_in_closed;

    // Instance name of the lane above this checker
    function automatic string parent_name(input string path);
        int previous;
        int last;
        previous = -1;
        last = -1;
        for (int i = 0; i < path.len(); i++) begin
            if (path[i] == ".") begin
                previous = last;
                last = i;
            end
        end
        return path.substr(previous + 1, last - 1);
    endfunction

    initial begin
        lane = parent_name($sformatf("%m"));
        enabled_before = 1'b0;
        closed_cycles = 0;
        disabled_cycles = 0;
        restart_cycles = 0;
        open_in_closed = 0;
    end

    assign closed = read_reset === 1'b0 && !(running === 1'b1 && enabled_before === 1'b1);

    always @(posedge core_clk) begin
        if (closed) begin
            closed_cycles++;
            if (running === 1'b1) begin
                disabled_cycles++;
            end
            if (restarting === 1'b1) begin
                restart_cycles++;
            end
            if (gate_enable !== 1'b0) begin
                open_in_closed++;
                if (open_in_closed <= 4) begin
                    fail($sformatf("%s: Farrow clock gate enabled while the lane does not run", lane));
                end
            end
        end
        enabled_before <= lane_enable;
    end

    final begin
        $display("NOTE  Farrow gate %s closed in %0d cycles (%0d disabled, %0d restarting), enabled in %0d of them",
                 lane, closed_cycles, disabled_cycles, restart_cycles, open_in_closed);
    end

endmodule

bind dsk_lane dsk_farrow_gate u_farrow_gate (
    .core_clk    (core_clk),
    .read_reset  (read_reset),
    .running     (running),
    .restarting  (restarting),
    .lane_enable (lane_enable),
    .gate_enable (farrow_enable)
);
