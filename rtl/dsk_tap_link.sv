// ==========================================================================
// dsk_tap_link.sv
// Tap snapshot link with framing check
// ==========================================================================

module dsk_tap_link
    import dsk_top_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       scan_en,
    input  logic                       started,
    input  logic                       estimator_enable,
    input  logic                       release_link,
    input  logic                       clear_counters,
    input  logic [LANES*TAP_WIDTH-1:0] tap_data,
    input  logic                       tap_valid,
    input  logic                       tap_last,
    output logic                       tap_ready,
    output logic                       snapshot_write,
    output logic [TAP_INDEX_WIDTH-1:0] snapshot_address,
    output logic [LANES*TAP_WIDTH-1:0] snapshot_data,
    output logic                       snapshot_begin,
    output logic                       snapshot_done,
    output logic [15:0]                snapshots,
    output logic [7:0]                 framing_errors
);

    logic                       ready;
    logic                       holding;
    logic                       holding_next;
    logic                       hunting;
    logic [TAP_INDEX_WIDTH-1:0] beat;
    logic                       beat_taken;
    logic                       beat_marked;
    logic                       framed;
    logic                       beat_last;
    logic                       complete;
    logic                       framing_error;
    logic                       error_seen;
    logic                       buffer_enable;
    logic                       buffer_clk;

    // ----------------------------------------------------------------------
    // Input registers at the pins
    // ----------------------------------------------------------------------

    // Beats are taken into registers first and framed one cycle later, so
    // that the late tap inputs meet only flops. The ready output already
    // falls in the cycle after a beat that completes a snapshot.
    assign tap_ready     = ready && !rst && !(complete && estimator_enable);
    assign buffer_enable = tap_valid || rst;

    dsk_clock_gate u_buffer_gate (
        .clk       (clk),
        .enable    (buffer_enable),
        .scan_en   (scan_en),
        .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        snapshot_data <= tap_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_taken <= 1'b0;
        end else begin
            beat_taken <= tap_valid && tap_ready;
        end
    end

    always_ff @(posedge clk) begin
        beat_marked <= tap_last;
    end

    // ----------------------------------------------------------------------
    // Framing
    // ----------------------------------------------------------------------

    assign framed        = beat_taken && !hunting;
    assign beat_last     = beat == TAP_INDEX_WIDTH'(TAP_LAST);
    assign complete      = framed && beat_marked && beat_last;
    assign framing_error = framed && (beat_marked != beat_last);

    // A beat 127 without tap_last discards the snapshot, and beats are then
    // dropped up to the next tap_last.
    always_ff @(posedge clk) begin
        if (rst) begin
            beat    <= '0;
            hunting <= 1'b0;
        end else if (beat_taken) begin
            if (beat_marked) begin
                beat    <= '0;
                hunting <= 1'b0;
            end else if (framed && beat_last) begin
                beat    <= '0;
                hunting <= 1'b1;
            end else if (framed) begin
                beat    <= beat + 1'b1;
            end
        end
    end

    // The snapshot RAM takes the framed beat in this cycle
    assign snapshot_write   = framed;
    assign snapshot_address = beat;

    // ----------------------------------------------------------------------
    // Ready: the link stops after a complete snapshot until the estimator
    // has read it, unless the estimator is disabled
    // ----------------------------------------------------------------------

    assign holding_next = estimator_enable && !release_link && (holding || complete);

    always_ff @(posedge clk) begin
        if (rst) begin
            holding <= 1'b0;
            ready   <= 1'b0;
        end else begin
            holding <= holding_next;
            ready   <= started && !holding_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            snapshot_begin <= 1'b0;
            snapshot_done  <= 1'b0;
            error_seen     <= 1'b0;
        end else begin
            snapshot_begin <= framed && beat == '0;
            snapshot_done  <= complete;
            error_seen     <= framing_error;
        end
    end

    // ----------------------------------------------------------------------
    // Counters
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst || clear_counters) begin
            snapshots      <= '0;
            framing_errors <= '0;
        end else begin
            if (snapshot_done && !(&snapshots)) begin
                snapshots <= snapshots + 1'b1;
            end
            if (error_seen && !(&framing_errors)) begin
                framing_errors <= framing_errors + 1'b1;
            end
        end
    end

endmodule
