// ==========================================================================
// dsk_lane.sv
// Stand-in lane with an unreset valid flag
// ==========================================================================

// The valid flag is set once the read count runs but is never reset, so it
// is unknown from the start until rd_run first rises.

module dsk_lane (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic wr_start,
    input  logic rd_run,
    input  logic delay_load,
    input  logic lane_enable,
    output logic out_valid
);

    always_ff @(posedge core_clk) begin
        if (rd_run && lane_enable) begin
            out_valid <= 1'b1;
        end
    end

endmodule
