// ==========================================================================
// dsk_out_pipe.sv
// Two output registers of one tributary
// ==========================================================================

module dsk_out_pipe (
    input  logic         clk,
    input  logic         rst,
    input  logic         stop,
    input  logic [127:0] lane_data,
    input  logic         lane_valid,
    output logic [127:0] out_data,
    output logic         out_valid
);

    logic [127:0] data_stage;
    logic         valid_stage;
    logic         valid_out;

    always_ff @(posedge clk) begin
        data_stage <= lane_data;
        out_data   <= data_stage;
    end

    always_ff @(posedge clk) begin
        if (rst || stop) begin
            valid_stage <= 1'b0;
            valid_out   <= 1'b0;
        end else begin
            valid_stage <= lane_valid;
            valid_out   <= valid_stage;
        end
    end

    // Low from the edge at which the core reset is first sampled
    assign out_valid = valid_out && !rst;

endmodule
