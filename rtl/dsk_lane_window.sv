// ==========================================================================
// dsk_lane_window.sv
// Delay buffer and Farrow window selection
// ==========================================================================

module dsk_lane_window
    import dsk_pkg::*;
(
    input  logic                                        clk,
    input  logic [WORD_WIDTH-1:0]                       read_data,
    input  logic [START_WIDTH-1:0]                      window_start,
    input  logic [FRACTION_BITS-1:0]                    mu,
    output logic [WINDOW_SAMPLES-1:0][SAMPLE_WIDTH-1:0] window,
    output logic [FRACTION_BITS-1:0]                    window_mu
);

    localparam int BUFFER_WIDTH = BUFFER_WORDS * WORD_WIDTH;
    localparam int WINDOW_WIDTH = WINDOW_SAMPLES * SAMPLE_WIDTH;

    logic [START_WIDTH-1:0]                  read_start;
    logic [FRACTION_BITS-1:0]                read_mu;
    logic [BUFFER_WORDS-2:0][WORD_WIDTH-1:0] history;
    logic [BUFFER_WIDTH-1:0]                 buffer;
    logic [WINDOW_WIDTH-1:0]                 selected;

    // ----------------------------------------------------------------------
    // Read stage tags
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        read_start <= window_start;
        read_mu    <= mu;
    end

    // ----------------------------------------------------------------------
    // Delay buffer, oldest word in the low bits
    // ----------------------------------------------------------------------

    assign buffer = {read_data, history};

    always_ff @(posedge clk) begin
        history <= {read_data, history[BUFFER_WORDS-2:1]};
    end

    // ----------------------------------------------------------------------
    // Window stage
    // ----------------------------------------------------------------------

    assign selected = WINDOW_WIDTH'(buffer >> {read_start, 3'b000});

    always_ff @(posedge clk) begin
        window    <= selected;
        window_mu <= read_mu;
    end

endmodule
