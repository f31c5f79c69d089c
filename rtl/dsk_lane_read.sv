// ==========================================================================
// dsk_lane_read.sv
// Lane read side and delay control
// ==========================================================================

module dsk_lane_read
    import dsk_pkg::*;
(
    input  logic                     core_clk,
    input  logic                     core_rst_n,
    input  logic                     lane_rst_n,
    input  logic                     test_mode,
    input  logic [POINTER_WIDTH-1:0] rd_count,
    input  logic                     rd_run,
    input  logic                     run_seen,
    input  logic                     reference_taken,
    input  logic                     write_live,
    input  logic                     in_margin,
    input  logic [DELAY_WIDTH-1:0]   delay_target,
    input  logic                     delay_load,
    input  logic                     lane_enable,
    input  logic [BUFFER_DEPTH-1:0]  marks,
    output logic                     read_reset,
    output logic                     reset_held,
    output logic                     running,
    output logic                     active,
    output logic                     realign,
    output logic                     restarting,
    output logic [ADDRESS_WIDTH-1:0] read_address,
    output logic                     read_mark,
    output logic [START_WIDTH-1:0]   window_start,
    output logic [FRACTION_BITS-1:0] mu
);

    logic                     lane_reset_caught_n;
    logic [1:0]               lane_reset_delay;
    logic                     lane_reset_seen_n;
    logic                     reset_cause;
    logic [2:0]               reset_hold;
    logic [DELAY_WIDTH-1:0]   target;
    logic [COARSE_WIDTH-1:0]  target_coarse;
    logic                     load;
    logic                     running_next;
    logic                     active_next;
    logic                     realign_next;
    logic [DELAY_WIDTH-1:0]   delay;
    logic [COARSE_WIDTH-1:0]  coarse;
    logic [FINE_WIDTH-1:0]    fine;
    logic                     rising;
    logic                     falling;
    logic                     leaves_range;
    logic [DELAY_WIDTH-1:0]   delay_step;

    // ----------------------------------------------------------------------
    // Read side reset
    // ----------------------------------------------------------------------

    // The synchronizer is asserted at once, so that a lane reset of any
    // width reaches the read side as it reaches the write side. Two more
    // stages keep the read side's notice of the reset at two to three
    // cycles, as the interface defines it.
    dsk_reset_sync u_lane_reset_sync (
        .clk         (core_clk),
        .async_rst_n (lane_rst_n),
        .test_mode   (test_mode),
        .rst_n       (lane_reset_caught_n)
    );

    always_ff @(posedge core_clk) begin
        lane_reset_delay <= {lane_reset_delay[0], lane_reset_caught_n};
    end

    assign lane_reset_seen_n = lane_reset_delay[1];

    // The read side stays in reset for six cycles after either reset ends.
    // That covers the write side's clearing at its next lane clock edge and
    // the two-flop crossing back, so no core-side copy of the write pointer
    // or of its seen flag from before the reset is used afterwards.
    assign reset_cause = !core_rst_n || !lane_reset_seen_n;

    always_ff @(posedge core_clk) begin
        if (reset_cause) begin
            reset_hold <= 3'd6;
        end else if (reset_hold != '0) begin
            reset_hold <= reset_hold - 1'b1;
        end
    end

    assign reset_held = reset_hold != '0;
    assign read_reset = reset_cause || reset_held;

    // ----------------------------------------------------------------------
    // Target
    // ----------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (delay_target < DELAY_WIDTH'(DELAY_MIN)) begin
            target <= DELAY_WIDTH'(DELAY_MIN);
        end else if (delay_target > DELAY_WIDTH'(DELAY_MAX)) begin
            target <= DELAY_WIDTH'(DELAY_MAX);
        end else begin
            target <= delay_target;
        end
    end

    // Coarse part at a realignment: min(47, max(0, floor(d/16) - 1))
    always_comb begin
        if (target[DELAY_WIDTH-1:FRACTION_BITS+4] == '0) begin
            target_coarse = '0;
        end else if (target[DELAY_WIDTH-1:FRACTION_BITS+4] > COARSE_WIDTH'(COARSE_MAX + 1)) begin
            target_coarse = COARSE_WIDTH'(COARSE_MAX);
        end else begin
            target_coarse = target[DELAY_WIDTH-1:FRACTION_BITS+4] - 1'b1;
        end
    end

    // ----------------------------------------------------------------------
    // Run state
    // ----------------------------------------------------------------------

    // After a lane restart the read side rejoins only once the restarted
    // write side is seen and the occupancy is back within the elastic margin
    // of the reference.
    assign running_next = rd_run && reference_taken && write_live && (running || in_margin);
    assign active_next  = running_next && lane_enable;
    assign realign_next = active_next && (!active || load || leaves_range);

    always_ff @(posedge core_clk) begin
        if (read_reset) begin
            load    <= 1'b0;
            running <= 1'b0;
            active  <= 1'b0;
            realign <= 1'b0;
        end else begin
            load    <= delay_load;
            running <= running_next;
            active  <= active_next;
            realign <= realign_next;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            restarting <= 1'b0;
        end else if (!lane_reset_seen_n && run_seen) begin
            restarting <= 1'b1;
        end else if (running) begin
            restarting <= 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Active delay
    // ----------------------------------------------------------------------

    // f = d - 16c lies in the fine range, so six bits of d and two of c suffice
    assign fine      = delay[FRACTION_BITS+FINE_WIDTH-1:FRACTION_BITS] - {coarse[1:0], 4'b0000};
    assign mu        = delay[FRACTION_BITS-1:0];
    assign rising    = target > delay;
    assign falling   = target < delay;

    assign leaves_range = (rising && fine == FINE_WIDTH'(FINE_MAX) && &mu)
                       || (falling && fine == FINE_WIDTH'(FINE_MIN) && mu == '0);

    always_comb begin
        delay_step = delay;
        if (rising) begin
            delay_step = delay + 1'b1;
        end else if (falling) begin
            delay_step = delay - 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (realign_next) begin
            delay  <= target;
            coarse <= target_coarse;
        end else if (active) begin
            delay  <= delay_step;
        end
    end

    // ----------------------------------------------------------------------
    // Buffer read
    // ----------------------------------------------------------------------

    assign read_address = ADDRESS_WIDTH'(rd_count - POINTER_WIDTH'(coarse));
    assign read_mark    = marks[read_address];
    assign window_start = START_WIDTH'(WINDOW_BASE) - fine;

endmodule
