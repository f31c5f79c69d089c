// ==========================================================================
// dsk_start_ctrl.sv
// Common start event and read count of the lanes
// ==========================================================================

module dsk_start_ctrl
    import dsk_top_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  enable,
    input  logic [LANES-1:0]      lane_enable,
    input  logic [LANES-1:0]      seen,
    input  logic [LANES-1:0]      depth_reached,
    output logic [LANES-1:0]      wr_start,
    output logic [LANES-1:0][6:0] rd_count,
    output logic [LANES-1:0]      rd_run,
    output logic                  read_running,
    output logic                  started
);

    logic       stop;
    logic       start_all;
    logic [6:0] count;

    assign stop = rst || !enable;

    // ----------------------------------------------------------------------
    // Start event and read count
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (stop) begin
            start_all    <= 1'b0;
            read_running <= 1'b0;
            count        <= '0;
        end else begin
            if (&(seen | ~lane_enable)) begin
                start_all <= 1'b1;
            end
            if (start_all && &(depth_reached | ~lane_enable)) begin
                read_running <= 1'b1;
            end
            if (read_running) begin
                count <= count + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            started <= 1'b0;
        end else if (read_running) begin
            started <= 1'b1;
        end
    end

    // ----------------------------------------------------------------------
    // One register for each lane, so that every lane sees the same edge
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (stop) begin
            wr_start <= '0;
            rd_run   <= '0;
        end else begin
            wr_start <= {LANES{start_all}};
            rd_run   <= {LANES{read_running}};
        end
    end

    always_ff @(posedge clk) begin
        rd_count <= {LANES{count}};
    end

endmodule
