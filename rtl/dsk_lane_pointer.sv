// ==========================================================================
// dsk_lane_pointer.sv
// Pointer crossing, occupancy and slip check
// ==========================================================================

module dsk_lane_pointer
    import dsk_pkg::*;
(
    input  logic                     core_clk,
    input  logic                     core_rst_n,
    input  logic                     read_reset,
    input  logic                     reset_held,
    input  logic [POINTER_WIDTH-1:0] write_gray,
    input  logic                     write_seen,
    input  logic                     write_running,
    input  logic [POINTER_WIDTH-1:0] rd_count,
    input  logic                     rd_run,
    input  logic                     running,
    output logic [POINTER_WIDTH-1:0] read_gray,
    output logic [POINTER_WIDTH-1:0] reference,
    output logic [POINTER_WIDTH-1:0] occupancy,
    output logic                     run_seen,
    output logic                     reference_taken,
    output logic                     write_live,
    output logic                     in_margin,
    output logic                     seen,
    output logic                     depth_reached,
    output logic                     slip
);

    logic [POINTER_WIDTH-1:0] write_gray_seen;
    logic [POINTER_WIDTH-1:0] write_count;
    logic [POINTER_WIDTH-1:0] deviation;
    logic [POINTER_WIDTH-1:0] deviation_offset;
    logic                     seen_raw;
    logic                     running_seen;
    logic [1:0]               running_delay;

    // ----------------------------------------------------------------------
    // Crossings into the core clock
    // ----------------------------------------------------------------------

    dsk_sync #(
        .WIDTH (POINTER_WIDTH)
    ) u_write_sync (
        .clk      (core_clk),
        .async_in (write_gray),
        .sync_out (write_gray_seen)
    );

    dsk_sync u_seen_sync (
        .clk      (core_clk),
        .async_in (write_seen),
        .sync_out (seen_raw)
    );

    // Stale copies from before a reset are flushed while the read side is
    // held in reset
    assign seen = seen_raw && !reset_held;

    // The write side's run flag is delayed by the occupancy register and one
    // cycle of synchronizer skew, so that a rejoin is judged on the restarted
    // write pointer and never on the zero pointer that precedes it.
    dsk_sync u_running_sync (
        .clk      (core_clk),
        .async_in (write_running),
        .sync_out (running_seen)
    );

    always_ff @(posedge core_clk) begin
        if (read_reset) begin
            running_delay <= '0;
        end else begin
            running_delay <= {running_delay[0], running_seen};
        end
    end

    assign write_live = running_delay[1];

    always_comb begin
        write_count[POINTER_WIDTH-1] = write_gray_seen[POINTER_WIDTH-1];
        for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
            write_count[i] = write_count[i+1] ^ write_gray_seen[i];
        end
    end

    // ----------------------------------------------------------------------
    // Read count toward the lane clock
    // ----------------------------------------------------------------------

    // Only the core reset clears these, so the read count keeps crossing
    // and the reference survives while the lane restarts. The occupancy
    // register of the cycle in which rd_run rises was computed before the
    // read count ran, so the reference is taken one cycle later.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            read_gray       <= '0;
            run_seen        <= 1'b0;
            reference_taken <= 1'b0;
            reference       <= '0;
        end else begin
            read_gray       <= rd_count ^ (rd_count >> 1);
            run_seen        <= rd_run;
            reference_taken <= run_seen;
            if (run_seen && !reference_taken) begin
                reference <= occupancy;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Occupancy, depth and margin
    // ----------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        occupancy <= write_count - rd_count;
    end

    // Within the margin when the deviation lies in -4 to +4, taken modulo 128
    assign deviation        = occupancy - reference;
    assign deviation_offset = deviation + POINTER_WIDTH'(ELASTIC_MARGIN);
    assign in_margin        = deviation_offset <= POINTER_WIDTH'(2 * ELASTIC_MARGIN);

    always_ff @(posedge core_clk) begin
        if (read_reset) begin
            depth_reached <= 1'b0;
            slip          <= 1'b0;
        end else begin
            slip <= running && !in_margin;
            if (write_count >= POINTER_WIDTH'(START_DEPTH)) begin
                depth_reached <= 1'b1;
            end
        end
    end

endmodule
