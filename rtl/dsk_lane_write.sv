// ==========================================================================
// dsk_lane_write.sv
// Lane capture and elastic buffer write side
// ==========================================================================

module dsk_lane_write
    import dsk_pkg::*;
(
    input  logic                     lane_clk,
    input  logic                     lane_rst_n,
    input  logic                     core_rst_n,
    input  logic                     test_mode,
    input  logic                     scan_en,
    input  logic [WORD_WIDTH-1:0]    adc_data,
    input  logic                     adc_valid,
    input  logic                     wr_start,
    input  logic [POINTER_WIDTH-1:0] read_gray,
    input  logic [POINTER_WIDTH-1:0] reference,
    output logic                     write_enable,
    output logic [ADDRESS_WIDTH-1:0] write_address,
    output logic [WORD_WIDTH-1:0]    write_data,
    output logic [BUFFER_DEPTH-1:0]  marks,
    output logic [POINTER_WIDTH-1:0] write_gray,
    output logic                     write_running,
    output logic                     seen
);

    logic                     write_rst_n;
    logic                     start_seen;
    logic [POINTER_WIDTH-1:0] read_gray_seen;
    logic [POINTER_WIDTH-1:0] reference_seen;
    logic [POINTER_WIDTH-1:0] read_count_seen;
    logic [POINTER_WIDTH-1:0] restart_pointer;
    logic                     capture_enable;
    logic                     capture_clk;
    logic [WORD_WIDTH-1:0]    capture_data;
    logic                     capture_valid;
    logic                     start_before;
    logic                     running;
    logic                     waiting;
    logic [1:0]               wait_count;
    logic [POINTER_WIDTH-1:0] pointer;
    logic [POINTER_WIDTH-1:0] pointer_next;

    // ----------------------------------------------------------------------
    // Reset and crossings into the lane clock
    // ----------------------------------------------------------------------

    dsk_reset_sync u_reset_sync (
        .clk         (lane_clk),
        .async_rst_n (lane_rst_n & core_rst_n),
        .test_mode   (test_mode),
        .rst_n       (write_rst_n)
    );

    dsk_sync u_start_sync (
        .clk      (lane_clk),
        .async_in (wr_start),
        .sync_out (start_seen)
    );

    dsk_sync #(
        .WIDTH (POINTER_WIDTH)
    ) u_read_sync (
        .clk      (lane_clk),
        .async_in (read_gray),
        .sync_out (read_gray_seen)
    );

    // The reference is taken once at the start and is static when a
    // restart reads it.
    dsk_sync #(
        .WIDTH (POINTER_WIDTH)
    ) u_reference_sync (
        .clk      (lane_clk),
        .async_in (reference),
        .sync_out (reference_seen)
    );

    always_comb begin
        read_count_seen[POINTER_WIDTH-1] = read_gray_seen[POINTER_WIDTH-1];
        for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
            read_count_seen[i] = read_count_seen[i+1] ^ read_gray_seen[i];
        end
    end

    assign restart_pointer = read_count_seen + reference_seen + POINTER_WIDTH'(RESTART_OFFSET);

    // ----------------------------------------------------------------------
    // Capture registers
    // ----------------------------------------------------------------------

    assign capture_enable = running | start_seen | !write_rst_n;

    dsk_clock_gate u_capture_gate (
        .clk       (lane_clk),
        .enable    (capture_enable),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_data <= adc_data;
    end

    always_ff @(posedge lane_clk) begin
        capture_valid <= adc_valid;
    end

    // ----------------------------------------------------------------------
    // Start, restart and write pointer
    // ----------------------------------------------------------------------

    // start_before resets high, so a start event that is already present
    // when the write side leaves reset is taken as a lane restart.
    always_comb begin
        pointer_next = pointer;
        if (running) begin
            pointer_next = pointer + 1'b1;
        end else if (waiting && wait_count == 2'(RESTART_WAIT - 1)) begin
            pointer_next = restart_pointer;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (!write_rst_n) begin
            start_before <= 1'b1;
            running      <= 1'b0;
            waiting      <= 1'b0;
            wait_count   <= '0;
            pointer      <= '0;
            write_gray   <= '0;
            seen         <= 1'b0;
        end else begin
            start_before <= start_seen;
            pointer      <= pointer_next;
            write_gray   <= pointer_next ^ (pointer_next >> 1);
            seen         <= seen | capture_valid;
            if (waiting) begin
                wait_count <= wait_count + 1'b1;
                if (wait_count == 2'(RESTART_WAIT - 1)) begin
                    waiting <= 1'b0;
                    running <= 1'b1;
                end
            end else if (!running && start_seen) begin
                if (start_before) begin
                    waiting <= 1'b1;
                end else begin
                    running <= 1'b1;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Buffer write and valid marks
    // ----------------------------------------------------------------------

    assign write_enable  = running;
    assign write_running = running;
    assign write_address = pointer[ADDRESS_WIDTH-1:0];
    assign write_data    = capture_data;

    always_ff @(posedge lane_clk) begin
        if (!write_rst_n) begin
            marks <= '0;
        end else if (running) begin
            marks[pointer[ADDRESS_WIDTH-1:0]] <= capture_valid;
        end
    end

endmodule
