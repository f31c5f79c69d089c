// ==========================================================================
// dsk_lane.sv
// Lane partition of the skew aligner
// ==========================================================================

module dsk_lane
    import dsk_pkg::*;
(
    input  logic         lane_clk,
    input  logic         lane_rst_n,
    input  logic [127:0] adc_data,
    input  logic         adc_valid,
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         wr_start,
    input  logic [6:0]   rd_count,
    input  logic         rd_run,
    input  logic [15:0]  delay_target,
    input  logic         delay_load,
    input  logic         lane_enable,
    output logic [127:0] out_data,
    output logic         out_valid,
    output logic [15:0]  lane_status,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    localparam int HORNER_STEPS = FARROW_ROWS - 1;

    logic                     write_enable;
    logic [ADDRESS_WIDTH-1:0] write_address;
    logic [WORD_WIDTH-1:0]    write_data;
    logic [BUFFER_DEPTH-1:0]  marks;
    logic [POINTER_WIDTH-1:0] write_gray;
    logic                     write_seen;
    logic                     write_running;
    logic                     reference_taken;
    logic                     write_live;

    logic [POINTER_WIDTH-1:0] read_gray;
    logic [POINTER_WIDTH-1:0] reference;
    logic [POINTER_WIDTH-1:0] occupancy;
    logic                     run_seen;
    logic                     in_margin;
    logic                     seen;
    logic                     depth_reached;
    logic                     slip;

    logic                     read_reset;
    logic                     reset_held;
    logic                     running;
    logic                     active;
    logic                     realign;
    logic                     restarting;
    logic [ADDRESS_WIDTH-1:0] read_address;
    logic                     read_mark;
    logic [START_WIDTH-1:0]   window_start;
    logic [FRACTION_BITS-1:0] mu;
    logic [WORD_WIDTH-1:0]    read_data;

    logic                                                        farrow_enable;
    logic [HORNER_STEPS+2:0]                                     farrow_clk;
    logic [WINDOW_SAMPLES-1:0][SAMPLE_WIDTH-1:0]                 window;
    logic [FRACTION_BITS-1:0]                                    window_mu;
    logic [FARROW_ROWS-1:0][WORD_SAMPLES-1:0][SUB_WIDTH-1:0]     sub;
    logic [MU_GROUPS-1:0][FRACTION_BITS-1:0]                     sub_mu;
    logic [HORNER_STEPS-1:0][WORD_SAMPLES-1:0][HORNER_WIDTH-1:0] partial;

    // ----------------------------------------------------------------------
    // Write side
    // ----------------------------------------------------------------------

    dsk_lane_write u_write (
        .lane_clk      (lane_clk),
        .lane_rst_n    (lane_rst_n),
        .core_rst_n    (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .adc_data      (adc_data),
        .adc_valid     (adc_valid),
        .wr_start      (wr_start),
        .read_gray     (read_gray),
        .reference     (reference),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .marks         (marks),
        .write_gray    (write_gray),
        .write_running (write_running),
        .seen          (write_seen)
    );

    // ----------------------------------------------------------------------
    // Elastic buffer, samples 0 to 7 in A and 8 to 15 in B
    // ----------------------------------------------------------------------

    dsk_eb_ram u_ram_a (
        .write_clk     (lane_clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[HALF_WIDTH-1:0]),
        .read_clk      (core_clk),
        .read_enable   (active),
        .read_address  (read_address),
        .read_data     (read_data[HALF_WIDTH-1:0])
    );

    dsk_eb_ram u_ram_b (
        .write_clk     (lane_clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[WORD_WIDTH-1:HALF_WIDTH]),
        .read_clk      (core_clk),
        .read_enable   (active),
        .read_address  (read_address),
        .read_data     (read_data[WORD_WIDTH-1:HALF_WIDTH])
    );

    // ----------------------------------------------------------------------
    // Pointer crossing and read side
    // ----------------------------------------------------------------------

    dsk_lane_pointer u_pointer (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .read_reset      (read_reset),
        .reset_held      (reset_held),
        .write_gray      (write_gray),
        .write_seen      (write_seen),
        .write_running   (write_running),
        .rd_count        (rd_count),
        .rd_run          (rd_run),
        .running         (running),
        .read_gray       (read_gray),
        .reference       (reference),
        .occupancy       (occupancy),
        .run_seen        (run_seen),
        .reference_taken (reference_taken),
        .write_live      (write_live),
        .in_margin       (in_margin),
        .seen            (seen),
        .depth_reached   (depth_reached),
        .slip            (slip)
    );

    dsk_lane_read u_read (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .lane_rst_n      (lane_rst_n),
        .test_mode       (test_mode),
        .rd_count        (rd_count),
        .rd_run          (rd_run),
        .run_seen        (run_seen),
        .reference_taken (reference_taken),
        .write_live      (write_live),
        .in_margin       (in_margin),
        .delay_target    (delay_target),
        .delay_load      (delay_load),
        .lane_enable     (lane_enable),
        .marks           (marks),
        .read_reset      (read_reset),
        .reset_held      (reset_held),
        .running         (running),
        .active          (active),
        .realign         (realign),
        .restarting      (restarting),
        .read_address    (read_address),
        .read_mark       (read_mark),
        .window_start    (window_start),
        .mu              (mu)
    );

    dsk_lane_valid u_valid (
        .clk        (core_clk),
        .read_reset (read_reset),
        .active     (active),
        .realign    (realign),
        .read_mark  (read_mark),
        .out_valid  (out_valid)
    );

    // ----------------------------------------------------------------------
    // Farrow clock gates, one for each pipeline section
    // ----------------------------------------------------------------------

    assign farrow_enable = active || read_reset;

    for (genvar g = 0; g < HORNER_STEPS + 3; g++) begin : g_gate
        dsk_clock_gate u_gate (
            .clk       (core_clk),
            .enable    (farrow_enable),
            .scan_en   (scan_en),
            .gated_clk (farrow_clk[g])
        );
    end

    // ----------------------------------------------------------------------
    // Farrow pipeline
    // ----------------------------------------------------------------------

    dsk_lane_window u_window (
        .clk          (farrow_clk[0]),
        .read_data    (read_data),
        .window_start (window_start),
        .mu           (mu),
        .window       (window),
        .window_mu    (window_mu)
    );

    dsk_lane_subfilter u_subfilter (
        .clk       (farrow_clk[1]),
        .window    (window),
        .window_mu (window_mu),
        .sub       (sub),
        .sub_mu    (sub_mu)
    );

    dsk_lane_horner #(
        .IN_WIDTH     (SUB_WIDTH),
        .ALIGN_STAGES (0)
    ) u_horner_2 (
        .clk     (farrow_clk[2]),
        .higher  (sub[3]),
        .sub     (sub[2]),
        .sub_mu  (sub_mu),
        .partial (partial[2])
    );

    dsk_lane_horner #(
        .IN_WIDTH     (HORNER_WIDTH),
        .ALIGN_STAGES (2)
    ) u_horner_1 (
        .clk     (farrow_clk[3]),
        .higher  (partial[2]),
        .sub     (sub[1]),
        .sub_mu  (sub_mu),
        .partial (partial[1])
    );

    dsk_lane_horner #(
        .IN_WIDTH     (HORNER_WIDTH),
        .ALIGN_STAGES (4)
    ) u_horner_0 (
        .clk     (farrow_clk[4]),
        .higher  (partial[1]),
        .sub     (sub[0]),
        .sub_mu  (sub_mu),
        .partial (partial[0])
    );

    dsk_lane_output u_output (
        .clk      (farrow_clk[5]),
        .partial  (partial[0]),
        .out_data (out_data)
    );

    // ----------------------------------------------------------------------
    // Status and scan
    // ----------------------------------------------------------------------

    assign lane_status = {OCCUPANCY_BITS'(occupancy), 2'b00, restarting, running, realign, slip, depth_reached, seen};

    // Chains are stitched after synthesis
    assign scan_out = '0;

endmodule
