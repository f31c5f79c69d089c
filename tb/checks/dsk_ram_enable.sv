// ==========================================================================
// dsk_ram_enable.sv
// Snapshot RAM enable activity against the tap link
// ==========================================================================

`timescale 1ns/1ps

// Compiled with the top testbench. The snapshot RAM is enabled only to write
// a beat that the link took at the edge before, or to read a held snapshot
// while the link is stopped; in any other cycle it must be idle.
module dsk_ram_enable (
    input logic core_clk,
    input logic tap_valid,
    input logic tap_ready,
    input logic snapshot_enable
);

    import dsk_tb_pkg::*;

    logic beat_before;
    longint enabled;
    longint idle_enabled;

    initial begin
        beat_before = 1'b0;
        enabled = 0;
        idle_enabled = 0;
    end

    always @(posedge core_clk) begin
        if (snapshot_enable === 1'b1) begin
            enabled++;
            if (!beat_before && tap_ready === 1'b1) begin
                idle_enabled++;
                if (idle_enabled <= 4) begin
                    fail("snapshot RAM enabled with no beat to write and the link open");
                end
            end
        end
        beat_before <= tap_valid === 1'b1 && tap_ready === 1'b1;
    end

    final begin
        $display("NOTE  snapshot RAM enabled in %0d cycles, %0d of them idle", enabled, idle_enabled);
    end

endmodule

bind dsk_top dsk_ram_enable u_ram_enable (
    .core_clk        (core_clk),
    .tap_valid       (tap_valid),
    .tap_ready       (tap_ready),
    .snapshot_enable (u_estimator.u_snapshot_ram.chip_enable)
);
