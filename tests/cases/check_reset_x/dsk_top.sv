// ==========================================================================
// dsk_top.sv
// Stand-in top around four faulty lanes
// ==========================================================================

// Ports as dsk_top's, with the slip interrupt output of the patched copy,
// which the shared RTL's bench leaves unconnected. Every register of this
// top is reset, so the unknowns come from the lanes alone.

module dsk_top (
    input  logic         lane_clk0,
    input  logic         lane_clk1,
    input  logic         lane_clk2,
    input  logic         lane_clk3,
    input  logic         lane_rst_n0,
    input  logic         lane_rst_n1,
    input  logic         lane_rst_n2,
    input  logic         lane_rst_n3,
    input  logic [127:0] adc0_data,
    input  logic [127:0] adc1_data,
    input  logic [127:0] adc2_data,
    input  logic [127:0] adc3_data,
    input  logic         adc0_valid,
    input  logic         adc1_valid,
    input  logic         adc2_valid,
    input  logic         adc3_valid,
    input  logic         core_clk,
    input  logic         core_rst_n,
    output logic [511:0] out_data,
    output logic [3:0]   out_valid,
    input  logic [63:0]  tap_data,
    input  logic         tap_valid,
    input  logic         tap_last,
    output logic         tap_ready,
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic [31:0]  hrdata,
    output logic         hresp,
    output logic         hirq,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out
);

    logic       started;
    logic [3:0] lane_valid;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            started   <= 1'b0;
            tap_ready <= 1'b0;
            out_valid <= '0;
        end else begin
            started   <= 1'b1;
            tap_ready <= 1'b1;
            out_valid <= lane_valid;
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            hresp <= 1'b0;
        end else begin
            hresp <= 1'b0;
        end
    end

    assign hreadyout = 1'b1;
    assign hirq      = 1'b0;
    assign hrdata    = '0;
    assign out_data  = '0;
    assign scan_out  = '0;

    dsk_lane u_lane_xi (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .wr_start    (started),
        .rd_run      (started),
        .delay_load  (1'b0),
        .lane_enable (1'b1),
        .out_valid   (lane_valid[0])
    );

    dsk_lane u_lane_xq (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .wr_start    (started),
        .rd_run      (started),
        .delay_load  (1'b0),
        .lane_enable (1'b1),
        .out_valid   (lane_valid[1])
    );

    dsk_lane u_lane_yi (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .wr_start    (started),
        .rd_run      (started),
        .delay_load  (1'b0),
        .lane_enable (1'b1),
        .out_valid   (lane_valid[2])
    );

    dsk_lane u_lane_yq (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .wr_start    (started),
        .rd_run      (started),
        .delay_load  (1'b0),
        .lane_enable (1'b1),
        .out_valid   (lane_valid[3])
    );

endmodule
