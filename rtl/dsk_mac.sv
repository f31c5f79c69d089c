// ==========================================================================
// dsk_mac.sv
// Pipelined 16 x 16 multiply-accumulate of the estimator
// ==========================================================================

module dsk_mac
    import dsk_top_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 clear,
    input  logic [19:0]          clear_value,
    input  logic                 start,
    input  logic                 subtract,
    input  logic [15:0]          a,
    input  logic [15:0]          b,
    output logic [SUM_WIDTH-1:0] sum
);

    // The operands are taken at start. The product is formed as two
    // 16 x 8 halves in consecutive cycles, each through a partial product
    // stage and a sum stage, and the 40-bit accumulator adds in two 20-bit
    // halves with the carry between them registered.

    logic        valid_0;
    logic        upper_0;
    logic        subtract_0;
    logic [15:0] a_held;
    logic [7:0]  b_upper;
    logic [7:0]  b_half;

    logic        valid_1;
    logic        upper_1;
    logic        subtract_1;
    logic [19:0] partial_low;
    logic [19:0] partial_high;

    logic        valid_2;
    logic        upper_2;
    logic        subtract_2;
    logic [23:0] product_half;

    logic [SUM_WIDTH-1:0] addend;
    logic [20:0]          low_sum;
    logic                 valid_3;
    logic                 carry_3;
    logic [19:0]          addend_high;

    logic [19:0] sum_low;
    logic [19:0] sum_high;

    // ----------------------------------------------------------------------
    // Halves of b, low half first
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_0 <= 1'b0;
            upper_0 <= 1'b0;
        end else begin
            valid_0 <= start || (valid_0 && !upper_0);
            upper_0 <= valid_0 && !upper_0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            a_held     <= a;
            b_half     <= b[7:0];
            b_upper    <= b[15:8];
            subtract_0 <= subtract;
        end else begin
            b_half     <= b_upper;
        end
    end

    // ----------------------------------------------------------------------
    // Partial products
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= valid_0;
        end
    end

    always_ff @(posedge clk) begin
        upper_1      <= upper_0;
        subtract_1   <= subtract_0;
        partial_low  <= a_held * b_half[3:0];
        partial_high <= a_held * b_half[7:4];
    end

    // ----------------------------------------------------------------------
    // Half product
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always_ff @(posedge clk) begin
        upper_2      <= upper_1;
        subtract_2   <= subtract_1;
        product_half <= {4'b0000, partial_low} + {partial_high, 4'b0000};
    end

    // ----------------------------------------------------------------------
    // Accumulator, low half then high half
    // ----------------------------------------------------------------------

    always_comb begin
        addend = upper_2 ? {8'b0, product_half, 8'b0} : {16'b0, product_half};
        if (subtract_2) begin
            addend = ~addend;
        end
    end

    assign low_sum = {1'b0, sum_low} + {1'b0, addend[19:0]} + {20'b0, subtract_2};

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2 && !clear;
        end
    end

    always_ff @(posedge clk) begin
        carry_3     <= low_sum[20];
        addend_high <= addend[SUM_WIDTH-1:20];
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            sum_low  <= clear_value;
            sum_high <= '0;
        end else begin
            if (valid_2) begin
                sum_low <= low_sum[19:0];
            end
            if (valid_3) begin
                sum_high <= sum_high + addend_high + {19'b0, carry_3};
            end
        end
    end

    assign sum = {sum_high, sum_low};

endmodule
