// ==========================================================================
// dsk_loop_filter.sv
// Proportional-integral loop filter of one tributary
// ==========================================================================

module dsk_loop_filter
    import dsk_top_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        acquisition_step,
    input  logic [LAG_WIDTH-1:0]        lag,
    input  logic                        tracking_update,
    input  logic [ERROR_WIDTH-1:0]      proportional_next,
    input  logic [ERROR_WIDTH-1:0]      integral_delta,
    input  logic                        release_override,
    input  logic [CORRECTION_WIDTH-1:0] release_value,
    output logic [CORRECTION_WIDTH-1:0] correction
);

    localparam int SUM = CORRECTION_WIDTH + 1;

    logic signed [CORRECTION_WIDTH-1:0] integral;
    logic signed [ERROR_WIDTH-1:0]      proportional;
    logic signed [SUM-1:0]              integral_addend;
    logic signed [SUM-1:0]              integral_sum;
    logic signed [SUM-1:0]              correction_sum;

    function automatic logic [CORRECTION_WIDTH-1:0] saturate(input logic signed [SUM-1:0] value);
        if (value[SUM-1] != value[SUM-2]) begin
            return {value[SUM-1], {(CORRECTION_WIDTH-1){!value[SUM-1]}}};
        end
        return value[CORRECTION_WIDTH-1:0];
    endfunction

    // ----------------------------------------------------------------------
    // Integrator and proportional term
    // ----------------------------------------------------------------------

    // An acquisition step adds 64 L, a tracking pass floor((ki eps + 128) / 256)
    always_comb begin
        if (acquisition_step) begin
            integral_addend = SUM'(signed'({lag, 6'b000000}));
        end else begin
            integral_addend = SUM'(signed'(integral_delta));
        end
    end

    assign integral_sum = SUM'(integral) + integral_addend;

    always_ff @(posedge clk) begin
        if (rst) begin
            integral     <= '0;
            proportional <= '0;
        end else if (release_override) begin
            integral     <= release_value;
            proportional <= '0;
        end else if (acquisition_step) begin
            integral     <= saturate(integral_sum);
        end else if (tracking_update) begin
            integral     <= saturate(integral_sum);
            proportional <= proportional_next;
        end
    end

    // ----------------------------------------------------------------------
    // Correction, one cycle after the integrator
    // ----------------------------------------------------------------------

    assign correction_sum = SUM'(integral) + SUM'(proportional);

    always_ff @(posedge clk) begin
        if (rst) begin
            correction <= '0;
        end else begin
            correction <= saturate(correction_sum);
        end
    end

endmodule
