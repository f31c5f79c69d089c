// ==========================================================================
// dsk_reset_x_tb.sv
// Known control outputs after reset from an all-X start
// ==========================================================================

`timescale 1ns/1ps

module dsk_reset_x_tb;

    localparam realtime CORE_PERIOD  = 0.889ns;
    localparam realtime HCLK_PERIOD  = 4.0ns;
    localparam int      RESET_CYCLES = 8;
    localparam int      WATCH_CYCLES = 500;
    localparam int      WATCHED      = 47;

    // ----------------------------------------------------------------------
    // Clocks and ports
    // ----------------------------------------------------------------------

    logic         core_clk = 1'b0;
    logic         hclk     = 1'b0;
    logic [3:0]   lane_clk = '0;
    logic         core_rst_n;
    logic         hresetn;
    logic [3:0]   lane_rst_n;
    logic [127:0] adc_data [4];
    logic [3:0]   adc_valid;
    logic [511:0] out_data;
    logic [3:0]   out_valid;
    logic         tap_ready;
    logic         hreadyout;
    logic [31:0]  hrdata;
    logic         hresp;
    logic [19:0]  scan_out;

    always #(CORE_PERIOD / 2) core_clk = !core_clk;
    always #(HCLK_PERIOD / 2) hclk = !hclk;

    for (genvar t = 0; t < 4; t++) begin : g_lane
        initial begin
            #(CORE_PERIOD * (0.17 + 0.19 * t));
            forever #(CORE_PERIOD / 2) lane_clk[t] = !lane_clk[t];
        end

        // Valid converter words, so that the lanes start after the reset
        always @(posedge lane_clk[t]) begin
            adc_data[t]  <= {$urandom, $urandom, $urandom, $urandom};
            adc_valid[t] <= 1'b1;
        end
    end

    // The bus is idle, and hready is held high rather than looped back, so
    // that an unknown hreadyout shows alone.
    dsk_top dut (
        .lane_clk0   (lane_clk[0]),
        .lane_clk1   (lane_clk[1]),
        .lane_clk2   (lane_clk[2]),
        .lane_clk3   (lane_clk[3]),
        .lane_rst_n0 (lane_rst_n[0]),
        .lane_rst_n1 (lane_rst_n[1]),
        .lane_rst_n2 (lane_rst_n[2]),
        .lane_rst_n3 (lane_rst_n[3]),
        .adc0_data   (adc_data[0]),
        .adc1_data   (adc_data[1]),
        .adc2_data   (adc_data[2]),
        .adc3_data   (adc_data[3]),
        .adc0_valid  (adc_valid[0]),
        .adc1_valid  (adc_valid[1]),
        .adc2_valid  (adc_valid[2]),
        .adc3_valid  (adc_valid[3]),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .tap_data    (64'd0),
        .tap_valid   (1'b0),
        .tap_last    (1'b0),
        .tap_ready   (tap_ready),
        .hclk        (hclk),
        .hresetn     (hresetn),
        .hsel        (1'b0),
        .haddr       (12'd0),
        .htrans      (2'b00),
        .hwrite      (1'b0),
        .hsize       (3'd2),
        .hwdata      (32'd0),
        .hready      (1'b1),
        .hreadyout   (hreadyout),
        .hrdata      (hrdata),
        .hresp       (hresp),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (20'd0),
        .scan_out    (scan_out)
    );

    // ----------------------------------------------------------------------
    // Watched signals
    // ----------------------------------------------------------------------

    wire [WATCHED-1:0] watched = {
        tap_ready, out_valid, hreadyout, hresp, scan_out,
        dut.u_lane_xi.wr_start, dut.u_lane_xi.rd_run, dut.u_lane_xi.delay_load,
        dut.u_lane_xi.lane_enable, dut.u_lane_xi.out_valid,
        dut.u_lane_xq.wr_start, dut.u_lane_xq.rd_run, dut.u_lane_xq.delay_load,
        dut.u_lane_xq.lane_enable, dut.u_lane_xq.out_valid,
        dut.u_lane_yi.wr_start, dut.u_lane_yi.rd_run, dut.u_lane_yi.delay_load,
        dut.u_lane_yi.lane_enable, dut.u_lane_yi.out_valid,
        dut.u_lane_yq.wr_start, dut.u_lane_yq.rd_run, dut.u_lane_yq.delay_load,
        dut.u_lane_yq.lane_enable, dut.u_lane_yq.out_valid
    };

    string names [WATCHED];

    initial begin
        int bit_index;
        string lanes [4];
        string ports [5];
        lanes = '{"u_lane_xi", "u_lane_xq", "u_lane_yi", "u_lane_yq"};
        ports = '{"wr_start", "rd_run", "delay_load", "lane_enable", "out_valid"};
        bit_index = WATCHED - 1;
        names[bit_index--] = "tap_ready";
        for (int t = 3; t >= 0; t--) begin
            names[bit_index--] = $sformatf("out_valid[%0d]", t);
        end
        names[bit_index--] = "hreadyout";
        names[bit_index--] = "hresp";
        for (int chain = 19; chain >= 0; chain--) begin
            names[bit_index--] = $sformatf("scan_out[%0d]", chain);
        end
        for (int lane = 0; lane < 4; lane++) begin
            for (int port = 0; port < 5; port++) begin
                names[bit_index--] = $sformatf("%s.%s", lanes[lane], ports[port]);
            end
        end
    end

    // ----------------------------------------------------------------------
    // Unknowns after the release, at any time
    // ----------------------------------------------------------------------

    logic    watching = 1'b0;
    realtime released;
    realtime first_unknown [WATCHED];
    int      unknown_events [WATCHED];

    initial begin
        for (int index = 0; index < WATCHED; index++) begin
            first_unknown[index]  = -1.0;
            unknown_events[index] = 0;
        end
    end

    task automatic inspect();
        for (int index = 0; index < WATCHED; index++) begin
            if ($isunknown(watched[index])) begin
                if (unknown_events[index] == 0) begin
                    first_unknown[index] = $realtime - released;
                end
                unknown_events[index]++;
            end
        end
    endtask

    always @(watched) begin
        if (watching) begin
            inspect();
        end
    end

    // Cycles with every tributary valid show that the lanes started
    int valid_cycles = 0;

    always @(posedge core_clk) begin
        if (watching) begin
            inspect();
            if (out_valid === 4'b1111) begin
                valid_cycles++;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    initial begin
        int unknown;
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        lane_rst_n = '0;
        repeat (RESET_CYCLES) @(posedge hclk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        hresetn    = 1'b1;
        lane_rst_n = '1;
        released   = $realtime;
        watching   = 1'b1;
        inspect();
        repeat (WATCH_CYCLES) @(posedge core_clk);
        watching = 1'b0;

        unknown = 0;
        for (int index = WATCHED - 1; index >= 0; index--) begin
            if (unknown_events[index] == 0) begin
                $display("XCHECK %s known", names[index]);
            end else begin
                unknown++;
                $display("XCHECK %s unknown from %.3f ns after the release (%0d events), now %b",
                         names[index], first_unknown[index], unknown_events[index], watched[index]);
            end
        end
        $display("RESULT watched=%0d unknown=%0d cycles=%0d valid_cycles=%0d", WATCHED, unknown,
                 WATCH_CYCLES, valid_cycles);
        $finish;
    end

endmodule
