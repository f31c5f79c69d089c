// ==========================================================================
// dsk_latency_tb.sv
// Read-to-output latency of each tributary, by tagged words
// ==========================================================================

`timescale 1ns/1ps

module dsk_latency_tb;

    localparam realtime CORE_PERIOD = 0.889ns;
    localparam realtime HCLK_PERIOD = 4.0ns;
    localparam int      LANES       = 4;

    // Farrow coefficients, row m and tap k on x[a+1-k], in units of 1/64
    localparam int COEFFICIENT [4][4] = '{
        '{  0,  64,   0,   0},
        '{-20, -32,  64, -12},
        '{ 32, -64,  32,   0},
        '{-12,  32, -32,  12}
    };

    // ----------------------------------------------------------------------
    // Clocks and ports
    // ----------------------------------------------------------------------

    logic                    core_clk = 1'b0;
    logic                    hclk     = 1'b0;
    logic [LANES-1:0]        lane_clk = '0;
    logic                    core_rst_n;
    logic                    hresetn;
    logic [LANES-1:0]        lane_rst_n;
    logic [LANES-1:0][127:0] adc_data;
    logic [LANES-1:0]        adc_valid;
    logic [511:0]            out_data;
    logic [3:0]              out_valid;
    logic                    tap_ready;
    logic                    hsel;
    logic [11:0]             haddr;
    logic [1:0]              htrans;
    logic                    hwrite;
    logic [31:0]             hwdata;
    logic                    hreadyout;
    logic [31:0]             hrdata;
    logic                    hresp;
    logic [19:0]             scan_out;

    always #(CORE_PERIOD / 2) core_clk = !core_clk;
    always #(HCLK_PERIOD / 2) hclk = !hclk;

    // The lane clocks run at the core's rate with their own phases
    for (genvar t = 0; t < LANES; t++) begin : g_lane_clock
        initial begin
            #(CORE_PERIOD * (0.13 + 0.21 * t));
            forever #(CORE_PERIOD / 2) lane_clk[t] = !lane_clk[t];
        end
    end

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
        .tap_data    ('0),
        .tap_valid   (1'b0),
        .tap_last    (1'b0),
        .tap_ready   (tap_ready),
        .hclk        (hclk),
        .hresetn     (hresetn),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hsize       (3'd2),
        .hwdata      (hwdata),
        .hready      (hreadyout),
        .hreadyout   (hreadyout),
        .hrdata      (hrdata),
        .hresp       (hresp),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     ('0),
        .scan_out    (scan_out)
    );

    // ----------------------------------------------------------------------
    // Probes into the lanes
    // ----------------------------------------------------------------------

    logic [LANES-1:0]        write_enable;
    logic [LANES-1:0][5:0]   write_address;
    logic [LANES-1:0][127:0] write_data;
    logic [LANES-1:0]        read_active;
    logic [LANES-1:0][5:0]   read_address;
    logic [LANES-1:0][5:0]   window_start;
    logic [LANES-1:0][5:0]   read_mu;
    logic [LANES-1:0][15:0]  active_delay;
    logic [LANES-1:0][15:0]  lane_target;

`define DSK_PROBE(t, lane) \
    assign write_enable[t]  = dut.lane.write_enable; \
    assign write_address[t] = dut.lane.write_address; \
    assign write_data[t]    = dut.lane.write_data; \
    assign read_active[t]   = dut.lane.active; \
    assign read_address[t]  = dut.lane.read_address; \
    assign window_start[t]  = dut.lane.window_start; \
    assign read_mu[t]       = dut.lane.mu; \
    assign active_delay[t]  = dut.lane.u_read.delay; \
    assign lane_target[t]   = dut.lane.u_read.target;

    `DSK_PROBE(0, u_lane_xi)
    `DSK_PROBE(1, u_lane_xq)
    `DSK_PROBE(2, u_lane_yi)
    `DSK_PROBE(3, u_lane_yq)

    // ----------------------------------------------------------------------
    // Converter words and tags
    // ----------------------------------------------------------------------

    logic [LANES-1:0]        tag_request;
    logic [LANES-1:0][127:0] tag_word;
    logic [LANES-1:0]        tag_written;
    logic [LANES-1:0][5:0]   tag_address;
    logic [127:0]            mirror [LANES][64];

    function automatic logic [127:0] random_word();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // The tagged word is also sent invalid, so that out_valid marks the
    // same output word as the data does.
    for (genvar t = 0; t < LANES; t++) begin : g_converter
        always @(posedge lane_clk[t]) begin
            if (tag_request[t]) begin
                adc_data[t]    <= tag_word[t];
                adc_valid[t]   <= 1'b0;
                tag_request[t] <= 1'b0;
            end else begin
                adc_data[t]  <= random_word();
                adc_valid[t] <= 1'b1;
            end
            if (write_enable[t]) begin
                mirror[t][write_address[t]] <= write_data[t];
                if (write_data[t] == tag_word[t]) begin
                    tag_written[t] <= 1'b1;
                    tag_address[t] <= write_address[t];
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Expected output word: Farrow sub-filters, Horner steps, rounding
    // ----------------------------------------------------------------------

    function automatic logic [127:0] farrow_word(input logic [3:0][127:0] buffer, input int start,
                                                  input int mu);
        logic [127:0] word;
        for (int j = 0; j < 16; j++) begin
            int x [4];
            int v [4];
            int h;
            int y;
            for (int k = 0; k < 4; k++) begin
                int position;
                position = start + j + 3 - k;
                x[k] = int'($signed(buffer[position / 16][8 * (position % 16) +: 8]));
            end
            for (int m = 0; m < 4; m++) begin
                v[m] = 0;
                for (int k = 0; k < 4; k++) begin
                    v[m] += COEFFICIENT[m][k] * x[k];
                end
            end
            h = v[3];
            for (int m = 2; m >= 0; m--) begin
                h = v[m] + ((h * mu) >>> 6);
            end
            y = (h + 32) >>> 6;
            y = y > 127 ? 127 : (y < -128 ? -128 : y);
            word[8 * j +: 8] = 8'(y);
        end
        return word;
    endfunction

    // ----------------------------------------------------------------------
    // Read edge and output register of each tagged word
    // ----------------------------------------------------------------------

    // An always block at the clock edge sees every register's value from
    // before that edge. The output register's value is therefore the one
    // it took at the previous edge.
    int                           cycle;
    logic [LANES-1:0][2:0][127:0] history;
    logic [LANES-1:0]             tag_read;
    logic [LANES-1:0]             tag_found;
    logic [LANES-1:0]             valid_found;
    int                           read_cycle  [LANES];
    int                           out_cycle   [LANES];
    int                           valid_cycle [LANES];
    int                           read_delay  [LANES];
    int                           read_target [LANES];
    logic [LANES-1:0][127:0]      expected;
    logic [LANES-1:0]             valid_before;

    initial cycle = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        for (int t = 0; t < LANES; t++) begin
            if (read_active[t]) begin
                logic [3:0][127:0] buffer;
                buffer = {mirror[t][read_address[t]], history[t]};
                if (tag_written[t] && !tag_read[t] && read_address[t] == tag_address[t]) begin
                    tag_read[t]    <= 1'b1;
                    read_cycle[t]  <= cycle;
                    read_delay[t]  <= int'(active_delay[t]);
                    read_target[t] <= int'(lane_target[t]);
                    expected[t]    <= farrow_word(buffer, int'(window_start[t]), int'(read_mu[t]));
                end
                history[t] <= buffer[3:1];
            end
            if (tag_read[t] && cycle - 1 > read_cycle[t]) begin
                if (!tag_found[t] && out_data[128 * t +: 128] == expected[t]) begin
                    tag_found[t] <= 1'b1;
                    out_cycle[t] <= cycle - 1;
                end
                if (!valid_found[t] && valid_before[t] && !out_valid[t]) begin
                    valid_found[t] <= 1'b1;
                    valid_cycle[t] <= cycle - 1;
                end
            end
            valid_before[t] <= out_valid[t];
        end
    end

    // ----------------------------------------------------------------------
    // AHB transfers
    // ----------------------------------------------------------------------

    task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data);
        @(negedge hclk);
        hsel   = 1'b1;
        haddr  = address;
        htrans = 2'b10;
        hwrite = write;
        do @(posedge hclk); while (!hreadyout);
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = data;
        do @(posedge hclk); while (!hreadyout);
        read_data = hrdata;
        if (hresp) begin
            $display("ERROR AHB response ERROR at 0x%03x", address);
            $finish;
        end
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        ahb_transfer(1'b1, address, data, unused);
    endtask

    // The delays take effect through one settings transfer, then the lanes
    // realign and their output turns valid again.
    task automatic set_delays(input int delay [LANES]);
        logic [31:0] commit;
        ahb_write(12'h010, 32'(delay[0]));
        for (int t = 1; t < LANES; t++) begin
            ahb_write(12'h020 + 12'(4 * t), 32'h8000_0000 | 32'(delay[t]));
        end
        ahb_write(12'h008, 32'h1);
        do ahb_transfer(1'b0, 12'h008, '0, commit); while (commit[0]);
        settle();
    endtask

    task automatic settle();
        int steady;
        steady = 0;
        for (int count = 0; count < 2000 && steady < 24; count++) begin
            @(posedge core_clk);
            steady = &out_valid ? steady + 1 : 0;
        end
        if (steady < 24) begin
            $display("ERROR output not valid on every tributary (out_valid %b)", out_valid);
            $finish;
        end
    endtask

    // ----------------------------------------------------------------------
    // Measurements
    // ----------------------------------------------------------------------

    int measurements;

    task automatic measure(input string phase);
        for (int t = 0; t < LANES; t++) begin
            tag_word[t] = random_word();
        end
        tag_written = '0;
        tag_read    = '0;
        tag_found   = '0;
        valid_found = '0;
        tag_request = '1;
        for (int count = 0; count < 200 && !(&tag_found && &valid_found); count++) begin
            @(posedge core_clk);
        end
        for (int t = 0; t < LANES; t++) begin
            if (!tag_read[t] || !tag_found[t] || !valid_found[t]) begin
                $display("MISSING phase=%s tributary=%0d written=%0b read=%0b data=%0b valid=%0b", phase, t,
                         tag_written[t], tag_read[t], tag_found[t], valid_found[t]);
            end else begin
                $display("MEASURE phase=%s tributary=%0d delay=%0d target=%0d address=%0d read=%0d out=%0d latency=%0d valid_latency=%0d",
                         phase, t, read_delay[t], read_target[t], tag_address[t], read_cycle[t], out_cycle[t],
                         out_cycle[t] - read_cycle[t] + 1, valid_cycle[t] - read_cycle[t] + 1);
            end
        end
        measurements++;
        settle();
    endtask

    // Forcing the lanes' targets without a delay load makes them slew
    logic [LANES-1:0][15:0] forced_target;

    task automatic force_targets();
        force dut.u_lane_xi.delay_target = forced_target[0];
        force dut.u_lane_xq.delay_target = forced_target[1];
        force dut.u_lane_yi.delay_target = forced_target[2];
        force dut.u_lane_yq.delay_target = forced_target[3];
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    // Delays in 1/64 sample: c and f at the ends of their ranges, the reset
    // delay, fractions, and mid-range values from which the lanes slew.
    int extremes  [LANES] = '{64, 51072, 2368, 32033};
    int fractions [LANES] = '{24576 + 17, 12800 + 63, 38400 + 40, 6656 + 5};
    int middles   [LANES] = '{25088 + 17, 12800, 38400 + 40, 6656 + 5};

    initial begin
        hsel         = 1'b0;
        haddr        = '0;
        htrans       = '0;
        hwrite       = 1'b0;
        hwdata       = '0;
        tag_request  = '0;
        tag_word     = '0;
        tag_written  = '0;
        tag_read     = '0;
        tag_found    = '0;
        valid_found  = '0;
        history      = '0;
        valid_before = '0;
        adc_data     = '0;
        adc_valid    = '0;
        measurements = 0;
        core_rst_n   = 1'b0;
        hresetn      = 1'b0;
        lane_rst_n   = '0;
        repeat (20) @(posedge core_clk);
        lane_rst_n  = '1;
        @(posedge hclk);
        hresetn     = 1'b1;
        @(posedge core_clk);
        core_rst_n  = 1'b1;

        // Estimator off, so that only the settings move the targets
        repeat (20) @(posedge hclk);
        ahb_write(12'h018, 32'h0030_0210);
        ahb_write(12'h008, 32'h1);
        settle();

        measure("reset_delay");
        set_delays(extremes);
        measure("range_ends");
        measure("range_ends");
        set_delays(fractions);
        measure("fractions");
        set_delays(middles);
        measure("middle");

        // Five samples up on XI and XQ, down on YI and YQ
        for (int t = 0; t < LANES; t++) begin
            forced_target[t] = 16'(middles[t] + (t < 2 ? 320 : -320));
        end
        force_targets();
        repeat (16) @(posedge core_clk);
        measure("slewing");
        measure("slewing");
        measure("slewing");

        $display("DONE measurements=%0d cycles=%0d", measurements, cycle);
        $finish;
    end

    initial begin
        #200us;
        $display("ERROR time-out");
        $finish;
    end

endmodule
