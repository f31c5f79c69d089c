// ==========================================================================
// dsk_lane_scan_tb.sv
// Scan shift testbench of the lane netlist
// ==========================================================================

`timescale 1ns/1ps

module dsk_lane_scan_tb;

    // Both clocks shift at 10 ns, in phase
    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic [3:0] scan_in;
    logic [3:0] scan_out;

    dsk_lane dut (
        .lane_clk     (clk),
        .lane_rst_n   (1'b1),
        .adc_data     ('0),
        .adc_valid    (1'b0),
        .core_clk     (clk),
        .core_rst_n   (1'b1),
        .wr_start     (1'b0),
        .rd_count     ('0),
        .rd_run       (1'b0),
        .delay_target ('0),
        .delay_load   (1'b0),
        .lane_enable  (1'b0),
        .out_data     (),
        .out_valid    (),
        .lane_status  (),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    dsk_scan_check #(.CHAINS(4)) u_check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
