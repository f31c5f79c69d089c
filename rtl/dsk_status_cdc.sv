// ==========================================================================
// dsk_status_cdc.sv
// Status counters and core side of the status crossing
// ==========================================================================

module dsk_status_cdc
    import dsk_top_pkg::*;
(
    input  logic                                      clk,
    input  logic                                      rst,
    input  logic                                      scan_en,
    input  logic                                      ahb_reset_seen,
    input  logic                                      status_acknowledge,
    output logic                                      status_request,
    output status_t                                   status_held,
    input  logic [LANES-1:0][15:0]                    lane_status,
    input  logic [LANES-1:0]                          clear_slip,
    input  logic                                      clear_counters,
    input  logic                                      read_running,
    input  logic [1:0]                                estimator_state,
    input  logic [15:0]                               snapshots,
    input  logic [7:0]                                framing_errors,
    input  logic [LANES-1:0][DELAY_WIDTH-1:0]         target,
    input  logic [TRACKED-1:0][CORRECTION_WIDTH-1:0]  correction,
    input  logic [TRACKED-1:0][LAG_WIDTH-1:0]         lag,
    input  logic [TRACKED-1:0][ERROR_WIDTH-1:0]       error
);

    logic [LANES-1:0]      slipped;
    logic [LANES-1:0]      realigned;
    logic [LANES-1:0]      running;
    logic [LANES-1:0][5:0] occupancy;
    logic [LANES-1:0]      slip_flag;
    logic [LANES-1:0][7:0] realignments;
    logic                  acknowledge_seen;
    logic                  capture;
    logic                  capture_enable;
    logic                  held_clk;
    status_t               status_now;

    // ----------------------------------------------------------------------
    // Slip flags and realignment counters
    // ----------------------------------------------------------------------

    // Lane status bits
    for (genvar t = 0; t < LANES; t++) begin : g_lane_status
        assign slipped[t]   = lane_status[t][2];
        assign realigned[t] = lane_status[t][3];
        assign running[t]   = lane_status[t][4];
        assign occupancy[t] = lane_status[t][13:8];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slip_flag    <= '0;
            realignments <= '0;
        end else begin
            for (int t = 0; t < LANES; t++) begin
                if (slipped[t]) begin
                    slip_flag[t] <= 1'b1;
                end else if (clear_slip[t]) begin
                    slip_flag[t] <= 1'b0;
                end

                if (clear_counters) begin
                    realignments[t] <= '0;
                end else if (realigned[t] && !(&realignments[t])) begin
                    realignments[t] <= realignments[t] + 1'b1;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Status set
    // ----------------------------------------------------------------------

    always_comb begin
        status_now.read_running    = read_running;
        status_now.estimator_state = estimator_state;
        status_now.snapshots       = snapshots;
        status_now.framing_errors  = framing_errors;
        status_now.target          = target;
        status_now.slip            = slip_flag;
        status_now.realignments    = realignments;
        status_now.correction      = correction;
        status_now.lag             = lag;
        status_now.error           = error;
        status_now.running         = running;
        status_now.occupancy       = occupancy;
    end

    // ----------------------------------------------------------------------
    // Handshake toward the AHB copies
    // ----------------------------------------------------------------------

    dsk_sync u_hclk_sync (
        .clk      (clk),
        .async_in (status_acknowledge),
        .sync_out (acknowledge_seen)
    );

    // A new set is taken once the previous one has been copied, and the
    // held set does not change while its request is in flight.
    assign capture        = acknowledge_seen == status_request && !ahb_reset_seen;
    assign capture_enable = capture || rst;

    always_ff @(posedge clk) begin
        if (ahb_reset_seen) begin
            status_request <= 1'b0;
        end else if (capture) begin
            status_request <= !status_request;
        end
    end

    dsk_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (capture_enable),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    // While the core is in reset the set carries the reset values, zero
    always_ff @(posedge held_clk) begin
        if (capture) begin
            status_held <= rst ? '0 : status_now;
        end
    end

endmodule
