// ==========================================================================
// dsk_reset_sync.sv
// Reset synchronizer with asynchronous assertion
// ==========================================================================

module dsk_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic meta;
    logic held;

    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            meta <= 1'b0;
            held <= 1'b0;
        end else begin
            meta <= 1'b1;
            held <= meta;
        end
    end

    // Test mode releases the domain so that scan controls every register.
    assign rst_n = held | test_mode;

endmodule
