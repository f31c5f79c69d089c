// ==========================================================================
// dsk_lane_valid.sv
// Valid marks of the delay buffer and Farrow stages
// ==========================================================================

module dsk_lane_valid
    import dsk_pkg::*;
(
    input  logic clk,
    input  logic read_reset,
    input  logic active,
    input  logic realign,
    input  logic read_mark,
    output logic out_valid
);

    // Stages 3 to 10 follow the window stage
    localparam int FARROW_STAGES = 8;

    logic                      clear;
    logic                      read_ok;
    logic                      read_realign;
    logic [BUFFER_WORDS-2:0]   history_ok;
    logic                      window_valid;
    logic [FARROW_STAGES-1:0]  stage_valid;

    // A lane that stops also stops the gated Farrow clock, so the words in
    // flight are dropped together with their marks.
    assign clear = read_reset || !active;

    always_ff @(posedge clk) begin
        if (clear) begin
            read_ok      <= 1'b0;
            read_realign <= 1'b0;
            history_ok   <= '0;
            window_valid <= 1'b0;
            stage_valid  <= '0;
        end else begin
            read_ok      <= read_mark;
            read_realign <= realign;
            window_valid <= read_ok && !read_realign && &history_ok;
            stage_valid  <= {stage_valid[FARROW_STAGES-2:0], window_valid};
            if (read_realign) begin
                history_ok <= {{(BUFFER_WORDS - 2){1'b0}}, read_ok};
            end else begin
                history_ok <= {history_ok[BUFFER_WORDS-3:0], read_ok};
            end
        end
    end

    assign out_valid = stage_valid[FARROW_STAGES-1];

endmodule
