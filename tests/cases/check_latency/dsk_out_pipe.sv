// ==========================================================================
// dsk_out_pipe.sv
// Too deep output pipe for the latency check
// ==========================================================================

// Stands in for rtl/dsk_out_pipe.sv. Data and valid pass seven registers
// instead of two, which makes the latency 17 cycles, over the limit of 16.

module dsk_out_pipe (
    input  logic         clk,
    input  logic         rst,
    input  logic         stop,
    input  logic [127:0] lane_data,
    input  logic         lane_valid,
    output logic [127:0] out_data,
    output logic         out_valid
);

    localparam int STAGES = 7;

    logic [STAGES-1:0][127:0] data_stage;
    logic [STAGES-1:0]        valid_stage;

    always_ff @(posedge clk) begin
        data_stage <= {data_stage[STAGES-2:0], lane_data};
    end

    always_ff @(posedge clk) begin
        if (rst || stop) begin
            valid_stage <= '0;
        end else begin
            valid_stage <= {valid_stage[STAGES-2:0], lane_valid};
        end
    end

    assign out_data  = data_stage[STAGES-1];
    assign out_valid = valid_stage[STAGES-1] && !rst;

endmodule
