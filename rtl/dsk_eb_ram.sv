// ==========================================================================
// dsk_eb_ram.sv
// Elastic buffer regfile, write on lane clock fall
// ==========================================================================

module dsk_eb_ram (
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_clk,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data
);

    logic write_clk_n;

    // The word is written on the falling edge, half a period after the
    // capture registers take it. A write on the rising edge would need hold
    // delay on every data bit, because their clock-to-output is below the
    // regfile's 50 ps hold at FF.
    assign write_clk_n = ~write_clk;

    fakeregfile_64x64 u_regfile (
        .wclk      (write_clk_n),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
