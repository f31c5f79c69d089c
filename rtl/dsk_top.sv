// ==========================================================================
// dsk_top.sv
// Top level of the four-tributary skew aligner
// ==========================================================================

module dsk_top
    import dsk_top_pkg::*;
(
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
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out
);

    // ----------------------------------------------------------------------
    // Declarations
    // ----------------------------------------------------------------------

    logic                                      core_reset;
    logic [LANES-1:0]                          lane_core_rst_n;

    logic [LANES-1:0]                          lane_clk;
    logic [LANES-1:0]                          lane_rst_n;
    logic [LANES-1:0][127:0]                   adc_data;
    logic [LANES-1:0]                          adc_valid;
    logic [LANES-1:0][127:0]                   lane_data;
    logic [LANES-1:0]                          lane_valid;
    logic [LANES-1:0][15:0]                    lane_status;
    logic [LANES-1:0][3:0]                     lane_scan_out;

    logic [LANES-1:0]                          wr_start;
    logic [LANES-1:0][6:0]                     rd_count;
    logic [LANES-1:0]                          rd_run;
    logic                                      read_running;
    logic                                      started;
    logic                                      running_last;
    logic [LANES-1:0]                          seen;
    logic [LANES-1:0]                          depth_reached;
    logic [LANES-1:0]                          realigned;
    logic [LANES-1:0]                          restarting;

    settings_t                                 shadow;
    settings_t                                 settings;
    logic                                      settings_request;
    logic                                      settings_acknowledge;
    logic                                      ahb_reset_flag;
    logic                                      ahb_reset_seen;
    logic                                      core_request;
    logic                                      taken;
    logic                                      base_changed;
    logic [LANES-1:0]                          override_changed;
    logic [LANES-1:0]                          clear_slip;
    logic                                      clear_counters;
    logic                                      acquire;

    status_t                                   status_held;
    logic                                      status_request;
    logic                                      status_acknowledge;

    logic                                      snapshot_write;
    logic [TAP_INDEX_WIDTH-1:0]                snapshot_address;
    logic [LANES*TAP_WIDTH-1:0]                snapshot_data;
    logic                                      snapshot_begin;
    logic                                      snapshot_done;
    logic [15:0]                               snapshots;
    logic [7:0]                                framing_errors;
    logic                                      release_link;

    logic [1:0]                                estimator_state;
    logic                                      restart;
    logic                                      step;
    logic [TRACKED-1:0]                        acquisition_step;
    logic [TRACKED-1:0]                        tracking_update;
    logic [TRACKED-1:0][LAG_WIDTH-1:0]         lag;
    logic [TRACKED-1:0][ERROR_WIDTH-1:0]       error;
    logic [TRACKED-1:0][ERROR_WIDTH-1:0]       proportional_next;
    logic [TRACKED-1:0][ERROR_WIDTH-1:0]       integral_delta;
    logic [TRACKED-1:0][CORRECTION_WIDTH-1:0]  correction;
    logic [TRACKED-1:0]                        release_override;
    logic [TRACKED-1:0][CORRECTION_WIDTH-1:0]  release_value;
    logic [LANES-1:0][DELAY_WIDTH-1:0]         delay_target;
    logic [LANES-1:0]                          delay_load;

    // ----------------------------------------------------------------------
    // Core reset, registered once for the top and once for each lane
    // ----------------------------------------------------------------------

    // CONTROL.enable low holds the lanes in reset, so that setting it again
    // starts them as after a core reset.
    always_ff @(posedge core_clk) begin
        core_reset      <= !core_rst_n;
        lane_core_rst_n <= {LANES{core_rst_n && settings.enable}};
    end

    // ----------------------------------------------------------------------
    // Lanes
    // ----------------------------------------------------------------------

    assign lane_clk   = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
    assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
    assign adc_data   = {adc3_data, adc2_data, adc1_data, adc0_data};
    assign adc_valid  = {adc3_valid, adc2_valid, adc1_valid, adc0_valid};

    dsk_lane u_lane_xi (
        .lane_clk     (lane_clk[0]),
        .lane_rst_n   (lane_rst_n[0]),
        .adc_data     (adc_data[0]),
        .adc_valid    (adc_valid[0]),
        .core_clk     (core_clk),
        .core_rst_n   (lane_core_rst_n[0]),
        .wr_start     (wr_start[0]),
        .rd_count     (rd_count[0]),
        .rd_run       (rd_run[0]),
        .delay_target (delay_target[0]),
        .delay_load   (delay_load[0]),
        .lane_enable  (settings.lane_enable[0]),
        .out_data     (lane_data[0]),
        .out_valid    (lane_valid[0]),
        .lane_status  (lane_status[0]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[3:0]),
        .scan_out     (lane_scan_out[0])
    );

    dsk_lane u_lane_xq (
        .lane_clk     (lane_clk[1]),
        .lane_rst_n   (lane_rst_n[1]),
        .adc_data     (adc_data[1]),
        .adc_valid    (adc_valid[1]),
        .core_clk     (core_clk),
        .core_rst_n   (lane_core_rst_n[1]),
        .wr_start     (wr_start[1]),
        .rd_count     (rd_count[1]),
        .rd_run       (rd_run[1]),
        .delay_target (delay_target[1]),
        .delay_load   (delay_load[1]),
        .lane_enable  (settings.lane_enable[1]),
        .out_data     (lane_data[1]),
        .out_valid    (lane_valid[1]),
        .lane_status  (lane_status[1]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[7:4]),
        .scan_out     (lane_scan_out[1])
    );

    dsk_lane u_lane_yi (
        .lane_clk     (lane_clk[2]),
        .lane_rst_n   (lane_rst_n[2]),
        .adc_data     (adc_data[2]),
        .adc_valid    (adc_valid[2]),
        .core_clk     (core_clk),
        .core_rst_n   (lane_core_rst_n[2]),
        .wr_start     (wr_start[2]),
        .rd_count     (rd_count[2]),
        .rd_run       (rd_run[2]),
        .delay_target (delay_target[2]),
        .delay_load   (delay_load[2]),
        .lane_enable  (settings.lane_enable[2]),
        .out_data     (lane_data[2]),
        .out_valid    (lane_valid[2]),
        .lane_status  (lane_status[2]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[11:8]),
        .scan_out     (lane_scan_out[2])
    );

    dsk_lane u_lane_yq (
        .lane_clk     (lane_clk[3]),
        .lane_rst_n   (lane_rst_n[3]),
        .adc_data     (adc_data[3]),
        .adc_valid    (adc_valid[3]),
        .core_clk     (core_clk),
        .core_rst_n   (lane_core_rst_n[3]),
        .wr_start     (wr_start[3]),
        .rd_count     (rd_count[3]),
        .rd_run       (rd_run[3]),
        .delay_target (delay_target[3]),
        .delay_load   (delay_load[3]),
        .lane_enable  (settings.lane_enable[3]),
        .out_data     (lane_data[3]),
        .out_valid    (lane_valid[3]),
        .lane_status  (lane_status[3]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[15:12]),
        .scan_out     (lane_scan_out[3])
    );

    for (genvar t = 0; t < LANES; t++) begin : g_lane_status
        assign seen[t]          = lane_status[t][0];
        assign depth_reached[t] = lane_status[t][1];
        assign realigned[t]     = lane_status[t][3];
        assign restarting[t]    = lane_status[t][5];
    end

    // Chains 16 to 19 are stitched after synthesis
    assign scan_out = {4'b0000, lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0]};

    // ----------------------------------------------------------------------
    // Start and read count
    // ----------------------------------------------------------------------

    dsk_start_ctrl u_start (
        .clk           (core_clk),
        .rst           (core_reset),
        .enable        (settings.enable),
        .lane_enable   (settings.lane_enable),
        .seen          (seen),
        .depth_reached (depth_reached),
        .wr_start      (wr_start),
        .rd_count      (rd_count),
        .rd_run        (rd_run),
        .read_running  (read_running),
        .started       (started)
    );

    // ----------------------------------------------------------------------
    // Output registers
    // ----------------------------------------------------------------------

    for (genvar t = 0; t < LANES; t++) begin : g_out
        dsk_out_pipe u_out (
            .clk        (core_clk),
            .rst        (core_reset),
            .stop       (!settings.enable),
            .lane_data  (lane_data[t]),
            .lane_valid (lane_valid[t]),
            .out_data   (out_data[128*t +: 128]),
            .out_valid  (out_valid[t])
        );
    end

    // ----------------------------------------------------------------------
    // AHB slave and the two crossings
    // ----------------------------------------------------------------------

    dsk_ahb_slave u_ahb (
        .hclk                 (hclk),
        .hresetn              (hresetn),
        .hsel                 (hsel),
        .haddr                (haddr),
        .htrans               (htrans),
        .hwrite               (hwrite),
        .hsize                (hsize),
        .hwdata               (hwdata),
        .hready               (hready),
        .hreadyout            (hreadyout),
        .hrdata               (hrdata),
        .hresp                (hresp),
        .scan_en              (scan_en),
        .shadow               (shadow),
        .settings_request     (settings_request),
        .ahb_reset_flag       (ahb_reset_flag),
        .settings_acknowledge (settings_acknowledge),
        .core_request         (core_request),
        .status_request       (status_request),
        .status_held          (status_held),
        .status_acknowledge   (status_acknowledge)
    );

    dsk_settings_cdc u_settings (
        .clk                  (core_clk),
        .rst                  (core_reset),
        .shadow               (shadow),
        .settings_request     (settings_request),
        .ahb_reset_flag       (ahb_reset_flag),
        .settings_acknowledge (settings_acknowledge),
        .core_request         (core_request),
        .ahb_reset_seen       (ahb_reset_seen),
        .settings             (settings),
        .taken                (taken),
        .base_changed         (base_changed),
        .override_changed     (override_changed),
        .clear_slip           (clear_slip),
        .clear_counters       (clear_counters),
        .acquire              (acquire)
    );

    dsk_status_cdc u_status (
        .clk                (core_clk),
        .rst                (core_reset),
        .scan_en            (scan_en),
        .ahb_reset_seen     (ahb_reset_seen),
        .status_acknowledge (status_acknowledge),
        .status_request     (status_request),
        .status_held        (status_held),
        .lane_status        (lane_status),
        .clear_slip         (clear_slip),
        .clear_counters     (clear_counters),
        .read_running       (read_running),
        .estimator_state    (estimator_state),
        .snapshots          (snapshots),
        .framing_errors     (framing_errors),
        .target             (delay_target),
        .correction         (correction),
        .lag                (lag),
        .error              (error)
    );

    // ----------------------------------------------------------------------
    // Tap link and estimator
    // ----------------------------------------------------------------------

    dsk_tap_link u_tap (
        .clk              (core_clk),
        .rst              (core_reset),
        .scan_en          (scan_en),
        .started          (started),
        .estimator_enable (settings.estimator_enable),
        .release_link     (release_link),
        .clear_counters   (clear_counters),
        .tap_data         (tap_data),
        .tap_valid        (tap_valid),
        .tap_last         (tap_last),
        .tap_ready        (tap_ready),
        .snapshot_write   (snapshot_write),
        .snapshot_address (snapshot_address),
        .snapshot_data    (snapshot_data),
        .snapshot_begin   (snapshot_begin),
        .snapshot_done    (snapshot_done),
        .snapshots        (snapshots),
        .framing_errors   (framing_errors)
    );

    // A lane restart and the block's start each put the estimator back into
    // acquisition with a wait.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            running_last <= 1'b0;
        end else begin
            running_last <= read_running;
        end
    end

    assign restart = |restarting || (read_running && !running_last);

    dsk_estimator u_estimator (
        .clk               (core_clk),
        .rst               (core_reset),
        .scan_en           (scan_en),
        .enable            (settings.estimator_enable),
        .profile_shift     (settings.profile_shift),
        .snapshot_wait     (settings.snapshot_wait),
        .span              (settings.span),
        .kp                (settings.kp),
        .ki                (settings.ki),
        .override_enable   (settings.override_enable[LANES-1:1]),
        .acquire           (acquire),
        .restart           (restart),
        .step              (step),
        .snapshot_write    (snapshot_write),
        .snapshot_address  (snapshot_address),
        .snapshot_data     (snapshot_data),
        .snapshot_begin    (snapshot_begin),
        .snapshot_done     (snapshot_done),
        .release_link      (release_link),
        .state             (estimator_state),
        .acquisition_step  (acquisition_step),
        .tracking_update   (tracking_update),
        .lag               (lag),
        .error             (error),
        .proportional_next (proportional_next),
        .integral_delta    (integral_delta)
    );

    // ----------------------------------------------------------------------
    // Loop filters and targets
    // ----------------------------------------------------------------------

    for (genvar t = 0; t < TRACKED; t++) begin : g_loop
        dsk_loop_filter u_loop (
            .clk               (core_clk),
            .rst               (core_reset),
            .acquisition_step  (acquisition_step[t]),
            .lag               (lag[t]),
            .tracking_update   (tracking_update[t]),
            .proportional_next (proportional_next[t]),
            .integral_delta    (integral_delta[t]),
            .release_override  (release_override[t]),
            .release_value     (release_value[t]),
            .correction        (correction[t])
        );
    end

    dsk_target_ctrl u_target (
        .clk              (core_clk),
        .rst              (core_reset),
        .base_delay       (settings.base_delay),
        .override_enable  (settings.override_enable),
        .override_delay   (settings.override_delay),
        .taken            (taken),
        .base_changed     (base_changed),
        .override_changed (override_changed),
        .correction       (correction),
        .acquisition_step (acquisition_step),
        .realigned        (realigned),
        .release_override (release_override),
        .release_value    (release_value),
        .delay_target     (delay_target),
        .delay_load       (delay_load),
        .step             (step)
    );

endmodule
