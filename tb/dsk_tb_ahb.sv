// ==========================================================================
// dsk_tb_ahb.sv
// AHB-Lite master for register access
// ==========================================================================

`timescale 1ns/1ps

module dsk_tb_ahb (
    input  logic        hclk,
    input  logic        hreadyout,
    input  logic [31:0] hrdata,
    input  logic        hresp,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata
);

    import dsk_tb_pkg::*;

    localparam logic [1:0] TRANS_IDLE   = 2'b00;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;

    real         hclk_ns;
    int          last_waits;

    bit          request_pending;
    bit          request_write;
    logic [11:0] request_address;
    logic [2:0]  request_size;
    logic [31:0] request_data;
    logic [31:0] reply_data;
    bit          reply_error;
    int          reply_waits;

    // One transfer, not pipelined. Inputs change at the falling edge of
    // hclk and the slave's outputs are read just before the rising edge.
    // An ERROR must take two cycles with hreadyout low in the first.
    task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output bit error, output int waits);
        bit ready;
        bit response;
        bit error_started;
        int cycles;

        @(negedge hclk);
        hsel   = 1'b1;
        htrans = TRANS_NONSEQ;
        haddr  = address;
        hwrite = write;
        hsize  = size;
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
        hwdata = write ? write_data : 32'h0;

        waits = 0;
        error = 1'b0;
        error_started = 1'b0;
        read_data = 32'h0;
        cycles = 0;
        forever begin
            #(hclk_ns / 2.0 - 0.05);
            ready = (hreadyout === 1'b1);
            response = (hresp === 1'b1);
            if (ready) begin
                read_data = hrdata;
                if (response) begin
                    error = 1'b1;
                    if (!error_started) begin
                        fail($sformatf("AHB 0x%03h: ERROR without its first cycle with hreadyout low", address));
                    end
                end else if (error_started) begin
                    fail($sformatf("AHB 0x%03h: hresp fell before the second ERROR cycle", address));
                end
                break;
            end
            waits++;
            if (response) begin
                error_started = 1'b1;
            end else if (error_started) begin
                fail($sformatf("AHB 0x%03h: hresp fell while hreadyout was low", address));
            end
            cycles++;
            if (cycles > 400) begin
                fail($sformatf("AHB 0x%03h: hreadyout low for 400 cycles", address));
                break;
            end
            @(negedge hclk);
        end
        if (error_started) begin
            waits--;
        end
        last_waits = waits;
    endtask

    // Every access goes through the one process below, so that the
    // simulator compiles the transfer once instead of at every call.
    task automatic access(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data,
                          output bit error, output int waits);
        request_write = write;
        request_address = address;
        request_size = size;
        request_data = write_data;
        request_pending = 1'b1;
        wait (!request_pending);
        read_data = reply_data;
        error = reply_error;
        waits = reply_waits;
    endtask

    initial begin
        request_pending = 1'b0;
        forever begin
            wait (request_pending);
            transfer(request_write, request_address, request_size, request_data,
                     reply_data, reply_error, reply_waits);
            request_pending = 1'b0;
        end
    end

    // Address and data phase of a write, without waiting for the slave
    task automatic offer_write(input logic [11:0] address, input logic [31:0] write_data);
        @(negedge hclk);
        hsel   = 1'b1;
        htrans = TRANS_NONSEQ;
        haddr  = address;
        hwrite = 1'b1;
        hsize  = 3'd2;
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
        hwdata = write_data;
        @(negedge hclk);
    endtask

    initial begin
        hsel = 1'b0;
        haddr = '0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hsize = 3'd2;
        hwdata = '0;
        hclk_ns = 4.0;
        last_waits = 0;
    end

endmodule
