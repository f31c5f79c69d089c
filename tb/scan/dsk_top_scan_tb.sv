// ==========================================================================
// dsk_top_scan_tb.sv
// Scan shift testbench of the top netlist with its lanes
// ==========================================================================

`timescale 1ns/1ps

module dsk_top_scan_tb;

    // Every clock shifts at 10 ns, in phase
    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic [19:0] scan_in;
    logic [19:0] scan_out;

    dsk_top dut (
        .lane_clk0   (clk),
        .lane_clk1   (clk),
        .lane_clk2   (clk),
        .lane_clk3   (clk),
        .lane_rst_n0 (1'b1),
        .lane_rst_n1 (1'b1),
        .lane_rst_n2 (1'b1),
        .lane_rst_n3 (1'b1),
        .adc0_data   ('0),
        .adc1_data   ('0),
        .adc2_data   ('0),
        .adc3_data   ('0),
        .adc0_valid  (1'b0),
        .adc1_valid  (1'b0),
        .adc2_valid  (1'b0),
        .adc3_valid  (1'b0),
        .core_clk    (clk),
        .core_rst_n  (1'b1),
        .out_data    (),
        .out_valid   (),
        .tap_data    ('0),
        .tap_valid   (1'b0),
        .tap_last    (1'b0),
        .tap_ready   (),
        .hclk        (clk),
        .hresetn     (1'b1),
        .hsel        (1'b0),
        .haddr       ('0),
        .htrans      ('0),
        .hwrite      (1'b0),
        .hsize       ('0),
        .hwdata      ('0),
        .hready      (1'b1),
        .hreadyout   (),
        .hrdata      (),
        .hresp       (),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    dsk_scan_check #(.CHAINS(20)) u_check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
