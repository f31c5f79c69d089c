// ==========================================================================
// dsk_divider.sv
// Serial divider of the tracking error
// ==========================================================================

module dsk_divider
    import dsk_top_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   start,
    input  logic [SUM_WIDTH-1:0]   dividend,
    input  logic [SUM_WIDTH-1:0]   divisor,
    output logic                   done,
    output logic [ERROR_WIDTH-1:0] quotient
);

    // floor(4096 D / E) limited to -4096 to 4095, for E above 0. The first
    // step compares |D| with E, which decides saturation; twelve restoring
    // steps follow, one quotient bit each. Every subtraction takes two
    // cycles, low 21 bits first with the borrow registered, and a trial
    // takes a third cycle to keep or restore the remainder.

    typedef enum logic [2:0] {
        IDLE,
        NEGATE_LOW,
        NEGATE_HIGH,
        TRIAL_LOW,
        TRIAL_HIGH,
        TRIAL_SELECT,
        FINISH
    } phase_t;

    localparam int REMAINDER_WIDTH = SUM_WIDTH + 1;
    localparam int STEPS           = ERROR_WIDTH - 1;

    phase_t                       phase;
    logic                         negative;
    logic                         saturated;
    logic [3:0]                   step;
    logic [REMAINDER_WIDTH-1:0]   remainder;
    logic [SUM_WIDTH-1:0]         divisor_held;
    logic [STEPS-1:0]             bits;
    logic [20:0]                  low_difference;
    logic                         borrow;
    logic [19:0]                  high_difference;
    logic                         below;

    logic [REMAINDER_WIDTH-1:0]   trial;
    logic [REMAINDER_WIDTH-1:0]   subtrahend;
    logic [21:0]                  low_result;
    logic [20:0]                  high_result;
    logic                         remainder_left;

    // ----------------------------------------------------------------------
    // Shared subtractor: 0 - remainder to negate, trial - divisor to divide
    // ----------------------------------------------------------------------

    always_comb begin
        if (phase == NEGATE_LOW || phase == NEGATE_HIGH) begin
            trial      = '0;
            subtrahend = remainder;
        end else begin
            trial      = step == '0 ? remainder : {remainder[REMAINDER_WIDTH-2:0], 1'b0};
            subtrahend = {1'b0, divisor_held};
        end
    end

    assign low_result  = {1'b0, trial[20:0]} - {1'b0, subtrahend[20:0]};
    assign high_result = {1'b0, trial[REMAINDER_WIDTH-1:21]} - {1'b0, subtrahend[REMAINDER_WIDTH-1:21]}
                       - {20'b0, borrow};

    assign remainder_left = remainder != '0;

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        if (dividend[SUM_WIDTH-1]) begin
                            phase <= NEGATE_LOW;
                        end else begin
                            phase <= TRIAL_LOW;
                        end
                    end
                end
                NEGATE_LOW: begin
                    phase <= NEGATE_HIGH;
                end
                NEGATE_HIGH: begin
                    phase <= TRIAL_LOW;
                end
                TRIAL_LOW: begin
                    phase <= TRIAL_HIGH;
                end
                TRIAL_HIGH: begin
                    phase <= TRIAL_SELECT;
                end
                TRIAL_SELECT: begin
                    if ((step == '0 && !below) || step == 4'(STEPS)) begin
                        phase <= FINISH;
                    end else begin
                        phase <= TRIAL_LOW;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
        end else begin
            done <= phase == FINISH;
        end
    end

    // ----------------------------------------------------------------------
    // Data path
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        case (phase)
            IDLE: begin
                remainder    <= {dividend[SUM_WIDTH-1], dividend};
                negative     <= dividend[SUM_WIDTH-1];
                divisor_held <= divisor;
                saturated    <= 1'b0;
                step         <= '0;
                bits         <= '0;
            end
            NEGATE_LOW, TRIAL_LOW: begin
                low_difference <= low_result[20:0];
                borrow         <= low_result[21];
            end
            NEGATE_HIGH: begin
                remainder <= {high_result[19:0], low_difference};
            end
            TRIAL_HIGH: begin
                high_difference <= high_result[19:0];
                below           <= high_result[20];
            end
            TRIAL_SELECT: begin
                if (step == '0) begin
                    saturated <= !below;
                end else if (!below) begin
                    remainder <= {high_difference, low_difference};
                    bits      <= {bits[STEPS-2:0], 1'b1};
                end else begin
                    remainder <= trial;
                    bits      <= {bits[STEPS-2:0], 1'b0};
                end
                step <= step + 1'b1;
            end
            default: begin
                if (saturated) begin
                    quotient <= negative ? ERROR_WIDTH'(-4096) : ERROR_WIDTH'(4095);
                end else if (negative) begin
                    quotient <= ~{1'b0, bits} + {{(ERROR_WIDTH-1){1'b0}}, !remainder_left};
                end else begin
                    quotient <= {1'b0, bits};
                end
            end
        endcase
    end

endmodule
