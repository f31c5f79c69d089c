// ==========================================================================
// dsk_top_unit_tb.sv
// Unit testbench of the top's registers, crossings and estimator
// ==========================================================================

`timescale 1ns/1fs

module dsk_top_unit_tb;

    // ----------------------------------------------------------------------
    // Clocks, ports and the design
    // ----------------------------------------------------------------------

    localparam real CORE_HALF = 0.4445;
    localparam real HCLK_HALF = 2.0;

    localparam logic [11:0] ID          = 12'h000;
    localparam logic [11:0] CONTROL     = 12'h004;
    localparam logic [11:0] COMMIT      = 12'h008;
    localparam logic [11:0] CLEAR       = 12'h00C;
    localparam logic [11:0] BASE_DELAY  = 12'h010;
    localparam logic [11:0] LOOP_GAIN   = 12'h014;
    localparam logic [11:0] ESTIMATOR   = 12'h018;
    localparam logic [11:0] OVERRIDE    = 12'h020;
    localparam logic [11:0] STATUS      = 12'h040;
    localparam logic [11:0] SNAPSHOTS   = 12'h044;
    localparam logic [11:0] LANE        = 12'h050;
    localparam logic [11:0] CORRECTION  = 12'h060;
    localparam logic [11:0] LAG         = 12'h070;

    logic         core_clk = 1'b0;
    logic         hclk = 1'b0;
    logic [3:0]   lane_clk = '0;
    logic [3:0]   lane_rst_n = '0;
    logic [3:0][127:0] adc_data = '0;
    logic [3:0]   adc_valid = '0;
    logic         core_rst_n = 1'b0;
    logic [511:0] out_data;
    logic [3:0]   out_valid;
    logic [63:0]  tap_data = '0;
    logic         tap_valid = 1'b0;
    logic         tap_last = 1'b0;
    logic         tap_ready;
    logic         hresetn = 1'b0;
    logic         hsel = 1'b0;
    logic [11:0]  haddr = '0;
    logic [1:0]   htrans = '0;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize = 3'b010;
    logic [31:0]  hwdata = '0;
    logic         hreadyout;
    logic [31:0]  hrdata;
    logic         hresp;
    logic [19:0]  scan_out;

    int           errors = 0;
    longint       core_cycle = 0;

    always #(CORE_HALF) core_clk = !core_clk;
    always #(HCLK_HALF) hclk = !hclk;

    logic [3:0] lane_hold = '0;

    // A held lane clock stops low, so that its lane falls behind
    for (genvar t = 0; t < 4; t++) begin : g_lane_clock
        initial begin
            #(0.2 * t + 0.05);
            forever begin
                #(CORE_HALF);
                lane_clk[t] = !lane_clk[t] && !lane_hold[t];
            end
        end

        // Converter words: a running count in every sample, valid throughout
        always @(posedge lane_clk[t]) begin
            adc_data[t] <= adc_data[t] + 128'h01010101010101010101010101010101;
        end
    end

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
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
        .tap_data    (tap_data),
        .tap_valid   (tap_valid),
        .tap_last    (tap_last),
        .tap_ready   (tap_ready),
        .hclk        (hclk),
        .hresetn     (hresetn),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hsize       (hsize),
        .hwdata      (hwdata),
        .hready      (hreadyout),
        .hreadyout   (hreadyout),
        .hrdata      (hrdata),
        .hresp       (hresp),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (20'h0),
        .scan_out    (scan_out)
    );

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    function automatic void fail(input string message);
        $display("BENCH FAIL %0t: %s", $realtime, message);
        errors++;
    endfunction

    task automatic expect_equal(input string what, input longint actual, input longint expected);
        if (actual != expected) begin
            fail($sformatf("%s: 0x%0h, expected 0x%0h", what, actual, expected));
        end
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic hclk_cycles(input int count);
        repeat (count) @(posedge hclk);
    endtask

    // ----------------------------------------------------------------------
    // AHB master: inputs change at the falling edge, outputs are read just
    // before the rising edge
    // ----------------------------------------------------------------------

    task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                                input logic [31:0] write_data, output logic [31:0] read_data,
                                output bit error, output int waits);
        bit error_started;
        @(negedge hclk);
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = address;
        hwrite = write;
        hsize  = size;
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = write ? write_data : 32'h0;
        waits = 0;
        error = 1'b0;
        error_started = 1'b0;
        forever begin
            #(HCLK_HALF - 0.1);
            if (hreadyout) begin
                read_data = hrdata;
                error = hresp;
                if (hresp && !error_started) begin
                    fail($sformatf("AHB 0x%03h: ERROR without its first cycle", address));
                end
                break;
            end
            if (hresp) begin
                error_started = 1'b1;
            end else begin
                waits++;
            end
            @(negedge hclk);
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit          error;
        int          waits;
        ahb_transfer(1'b1, address, 3'b010, data, unused, error, waits);
        if (error) begin
            fail($sformatf("write 0x%03h got ERROR", address));
        end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        int waits;
        ahb_transfer(1'b0, address, 3'b010, 32'h0, data, error, waits);
        if (error) begin
            fail($sformatf("read 0x%03h got ERROR", address));
        end
        if (waits != 0) begin
            fail($sformatf("read 0x%03h had %0d wait states", address, waits));
        end
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read(address, data);
        expect_equal($sformatf("%s (0x%03h)", what, address), data, expected);
    endtask

    task automatic target_expect(input int t, input logic [15:0] expected, input string what);
        logic [31:0] data;
        reg_read(LANE + 12'(4 * t), data);
        expect_equal($sformatf("%s: LANE_%0d target", what, t), data[15:0], expected);
    endtask

    task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
        logic [31:0] data;
        bit          error;
        int          waits;
        ahb_transfer(write, address, size, 32'hFFFF_FFFF, data, error, waits);
        if (!error) begin
            fail($sformatf("%s 0x%03h size %0d: no ERROR", write ? "write" : "read", address, size));
        end
    endtask

    task automatic commit_count(output int count);
        logic [31:0] data;
        reg_read(COMMIT, data);
        count = int'(data[31:16]);
    endtask

    // Waits until COMMIT bit 0 reads 0
    task automatic commit_wait();
        logic [31:0] data;
        for (int i = 0; i < 200; i++) begin
            reg_read(COMMIT, data);
            if (!data[0]) begin
                return;
            end
        end
        fail("settings transfer never ended");
    endtask

    task automatic commit();
        reg_write(COMMIT, 32'h1);
        commit_wait();
        // The status copy of the new targets follows within a few transfers
        hclk_cycles(40);
    endtask

    // ----------------------------------------------------------------------
    // Resets and start
    // ----------------------------------------------------------------------

    task automatic power_up();
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        lane_rst_n = '0;
        adc_valid  = '0;
        hclk_cycles(4);
        @(negedge hclk);
        hresetn = 1'b1;
        lane_rst_n = '1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic start_lanes();
        logic [31:0] data;
        adc_valid = '1;
        for (int i = 0; i < 100; i++) begin
            reg_read(STATUS, data);
            if (data[8] && data[3:0] == 4'hF) begin
                return;
            end
        end
        fail("lanes never started");
    endtask

    // ----------------------------------------------------------------------
    // Tap link driver
    // ----------------------------------------------------------------------

    longint snapshot_taps [4][128];
    logic   accepted;

    always @(posedge core_clk) begin
        accepted <= tap_valid && tap_ready;
    end

    // Sends count beats of snapshot_taps with tap_last on beat last_beat
    task automatic send_beats(input int count, input int last_beat);
        int beat;
        beat = 0;
        @(negedge core_clk);
        while (beat < count) begin
            tap_valid = 1'b1;
            tap_last  = beat == last_beat;
            for (int t = 0; t < 4; t++) begin
                tap_data[16 * t +: 16] = 16'(snapshot_taps[t][beat % 128]);
            end
            @(negedge core_clk);
            // The beat went at the rising edge if tap_ready was high before it
            if (accepted) begin
                beat++;
            end
        end
        tap_valid = 1'b0;
        tap_last  = 1'b0;
    endtask

    task automatic send_snapshot();
        send_beats(128, 127);
    endtask

    // Gaussian profile centred at 64 - shift, as a tributary lagging by shift
    function automatic void make_profile(input int t, input real shift, input real amplitude);
        for (int i = 0; i < 128; i++) begin
            real x;
            x = (real'(i) - 64.0 + shift) / 2.5;
            snapshot_taps[t][i] = longint'($rtoi(amplitude * $exp(-0.5 * x * x))) + 40 + (i % 7);
        end
    endfunction

    // ----------------------------------------------------------------------
    // Estimator reference
    // ----------------------------------------------------------------------

    longint profile [4][128];
    longint integral [4];
    longint proportional [4];
    longint correction [4];
    int     model_lag [4];
    int     model_error [4];

    function automatic longint saturate18(input longint value);
        if (value > 131071) begin
            return 131071;
        end
        if (value < -131072) begin
            return -131072;
        end
        return value;
    endfunction

    function automatic longint floor_div(input longint numerator, input longint denominator);
        longint quotient;
        quotient = numerator / denominator;
        if (numerator % denominator != 0 && ((numerator < 0) != (denominator < 0))) begin
            quotient--;
        end
        return quotient;
    endfunction

    function automatic void model_reset();
        for (int t = 0; t < 4; t++) begin
            integral[t] = 0;
            proportional[t] = 0;
            correction[t] = 0;
            model_lag[t] = 0;
            model_error[t] = 0;
            for (int i = 0; i < 128; i++) begin
                profile[t][i] = 0;
            end
        end
    endfunction

    function automatic void model_update(input bit reload, input int shift);
        for (int t = 0; t < 4; t++) begin
            for (int i = 0; i < 128; i++) begin
                if (reload || shift == 0) begin
                    profile[t][i] = snapshot_taps[t][i];
                end else begin
                    profile[t][i] += floor_div(snapshot_taps[t][i] - profile[t][i] + (longint'(1) << (shift - 1)),
                                               longint'(1) << shift);
                end
            end
        end
    endfunction

    function automatic longint model_sum(input int t, input int lag);
        longint sum;
        sum = 0;
        for (int i = 0; i < 128; i++) begin
            if (i + lag >= 0 && i + lag < 128) begin
                sum += profile[0][i] * profile[t][i + lag];
            end
        end
        return sum;
    endfunction

    // Returns 1 when any tributary takes a step
    function automatic bit model_acquire(input int span);
        bit stepped;
        stepped = 1'b0;
        for (int t = 1; t < 4; t++) begin
            longint best;
            best = 0;
            for (int lag = -span; lag <= span; lag++) begin
                longint sum;
                sum = model_sum(t, lag);
                if (lag == -span || sum > best) begin
                    best = sum;
                    model_lag[t] = lag;
                end
            end
            if (model_lag[t] != 0) begin
                integral[t] = saturate18(integral[t] + 64 * model_lag[t]);
                correction[t] = saturate18(integral[t] + proportional[t]);
                stepped = 1'b1;
            end
        end
        return stepped;
    endfunction

    function automatic void model_track(input int kp, input int ki);
        longint energy;
        energy = model_sum(0, 0);
        for (int t = 1; t < 4; t++) begin
            longint difference;
            longint error;
            difference = model_sum(t, 1) - model_sum(t, -1);
            error = energy == 0 ? 0 : floor_div(4096 * difference, energy);
            if (error > 4095) begin
                error = 4095;
            end
            if (error < -4096) begin
                error = -4096;
            end
            model_error[t] = int'(error);
            integral[t] = saturate18(integral[t] + floor_div(ki * error + 128, 256));
            proportional[t] = floor_div(kp * error + 128, 256);
            correction[t] = saturate18(integral[t] + proportional[t]);
        end
    endfunction

    task automatic expect_estimator(input string what);
        $display("%s: lag %0d %0d %0d, eps %0d %0d %0d, correction %0d %0d %0d", what,
                 model_lag[1], model_lag[2], model_lag[3], model_error[1], model_error[2], model_error[3],
                 correction[1], correction[2], correction[3]);
        for (int t = 1; t < 4; t++) begin
            logic [31:0] data;
            reg_read(CORRECTION + 12'(4 * t), data);
            expect_equal($sformatf("%s: CORRECTION_%0d", what, t), longint'(signed'(data[17:0])), correction[t]);
            reg_read(LAG + 12'(4 * t), data);
            expect_equal($sformatf("%s: LAG_%0d lag", what, t), longint'(signed'(data[7:0])), model_lag[t]);
            expect_equal($sformatf("%s: LAG_%0d eps", what, t), longint'(signed'(data[28:16])), model_error[t]);
        end
    endtask

    task automatic expect_state(input int state, input string what);
        logic [31:0] data;
        hclk_cycles(20);
        reg_read(STATUS, data);
        expect_equal($sformatf("%s: estimator state", what), data[10:9], state);
    endtask

    // ----------------------------------------------------------------------
    // Tests
    // ----------------------------------------------------------------------

    // Register map, reset values, errors and the wait state of a settings
    // write behind a transfer
    task automatic test_registers();
        logic [31:0] data;
        bit          error;
        int          waits;
        int          count;

        reg_expect(ID, 32'h44534B01, "ID");
        reg_expect(CONTROL, 32'h000000F1, "CONTROL reset");
        reg_expect(CLEAR, 32'h0, "CLEAR reset");
        reg_expect(BASE_DELAY, 32'h00006000, "BASE_DELAY reset");
        reg_expect(LOOP_GAIN, 32'h00000408, "LOOP_GAIN reset");
        reg_expect(ESTIMATOR, 32'h00300211, "ESTIMATOR reset");
        for (int t = 0; t < 4; t++) begin
            reg_expect(OVERRIDE + 12'(4 * t), 32'h0, "OVERRIDE reset");
            target_expect(t, 16'h6000, "reset");
        end
        commit_wait();
        commit_count(count);
        expect_equal("transfers after the AHB reset", count, 1);

        // Unmapped, read-only, size and alignment
        reg_expect_error(1'b0, 12'h01C, 3'b010);
        reg_expect_error(1'b0, 12'h030, 3'b010);
        reg_expect_error(1'b0, 12'h048, 3'b010);
        reg_expect_error(1'b0, 12'h080, 3'b010);
        reg_expect_error(1'b1, 12'hFFC, 3'b010);
        reg_expect_error(1'b1, ID, 3'b010);
        reg_expect_error(1'b1, STATUS, 3'b010);
        reg_expect_error(1'b1, LAG + 12'h4, 3'b010);
        reg_expect_error(1'b1, BASE_DELAY, 3'b001);
        reg_expect_error(1'b0, BASE_DELAY, 3'b000);
        reg_expect_error(1'b1, BASE_DELAY + 12'h2, 3'b010);
        reg_expect(BASE_DELAY, 32'h00006000, "BASE_DELAY after ERROR writes");

        // Write masks and read-back of shadows
        reg_write(CONTROL, 32'hFFFF_FFFF);
        reg_expect(CONTROL, 32'h000000F1, "CONTROL mask");
        reg_write(ESTIMATOR, 32'hFFFF_FFFF);
        reg_expect(ESTIMATOR, 32'h003F0FF3, "ESTIMATOR mask");
        reg_write(ESTIMATOR, 32'h00300211);
        reg_write(OVERRIDE + 12'h8, 32'hFFFF_FFFF);
        reg_expect(OVERRIDE + 12'h8, 32'h8000FFFF, "OVERRIDE mask");
        reg_write(OVERRIDE + 12'h8, 32'h0);
        reg_write(CLEAR, 32'h1F);
        reg_expect(CLEAR, 32'h1F, "CLEAR shadow");

        // COMMIT: the CLEAR shadow clears with the transfer, and a settings
        // write right behind it waits until the transfer ends
        reg_write(BASE_DELAY, 32'h5000);
        reg_write(COMMIT, 32'h1);
        ahb_transfer(1'b1, BASE_DELAY, 3'b010, 32'h5200, data, error, waits);
        if (waits == 0) begin
            fail("settings write during a transfer had no wait state");
        end
        commit_wait();
        commit_count(count);
        expect_equal("transfers after one COMMIT", count, 2);
        reg_expect(CLEAR, 32'h0, "CLEAR after the transfer");
        reg_expect(BASE_DELAY, 32'h5200, "BASE_DELAY written behind the transfer");
        hclk_cycles(40);
        target_expect(0, 16'h5000, "after COMMIT");
        commit();
        target_expect(0, 16'h5200, "after the second COMMIT");
        reg_write(COMMIT, 32'h0);
        commit_count(count);
        expect_equal("COMMIT write of 0", count, 3);

        // Reads never wait, writes of COMMIT behind COMMIT wait
        reg_write(COMMIT, 32'h1);
        ahb_transfer(1'b1, COMMIT, 3'b010, 32'h1, data, error, waits);
        if (waits == 0) begin
            fail("COMMIT during a transfer had no wait state");
        end
        commit_wait();
        commit_count(count);
        expect_equal("two COMMITs", count, 5);
    endtask

    // Core and AHB resets alone, after odd and even numbers of transfers
    task automatic test_resets();
        int          count;
        int          count_before;
        logic [31:0] data;

        for (int round = 0; round < 2; round++) begin
            commit_count(count_before);
            reg_write(BASE_DELAY, 32'h4000 + 32'(round));
            commit();
            // Core reset alone: the core runs on the AHB values afterwards
            @(negedge core_clk);
            core_rst_n = 1'b0;
            @(negedge core_clk);
            if (tap_ready || out_valid != '0) begin
                fail("tap_ready or out_valid high in the core reset");
            end
            core_cycles(3 + round);
            if (round == 1) begin
                // Status reads its reset values while the core is in reset
                hclk_cycles(20);
                reg_expect(STATUS, 32'h0, "STATUS in the core reset");
                reg_expect(LANE, 32'h0, "LANE_0 in the core reset");
                reg_expect(CORRECTION + 12'h4, 32'h0, "CORRECTION_1 in the core reset");
            end
            @(negedge core_clk);
            core_rst_n = 1'b1;
            hclk_cycles(30);
            commit_wait();
            commit_count(count);
            expect_equal($sformatf("transfers after core reset %0d", round), count, count_before + 2);
            hclk_cycles(40);
            target_expect(0, 16'h4000 + 16'(round), "core on the AHB value after its reset");
            reg_expect(SNAPSHOTS, 32'h0, "counters after the core reset");
        end

        // AHB reset alone in mid-traffic, with a write in the first cycle
        // after it
        reg_write(BASE_DELAY, 32'h3000);
        reg_write(COMMIT, 32'h1);
        @(negedge hclk);
        hresetn = 1'b0;
        @(negedge hclk);
        hresetn = 1'b1;
        @(negedge hclk);
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = BASE_DELAY;
        hwrite = 1'b1;
        hsize  = 3'b010;
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = 32'h3400;
        #(HCLK_HALF - 0.1);
        if (!hreadyout || hresp) begin
            fail("first write after the AHB reset not served at once");
        end
        commit_wait();
        commit_count(count);
        expect_equal("transfers after the AHB reset", count, 1);
        reg_expect(BASE_DELAY, 32'h3400, "first write after the AHB reset");
        hclk_cycles(40);
        target_expect(0, 16'h3400, "core takes the shadows after the AHB reset");
        reg_write(BASE_DELAY, 32'h6000);
        commit();
        reg_read(STATUS, data);
        expect_equal("lanes running after the resets", data[3:0], 4'hF);
    endtask

    // Framing errors, ready after a snapshot, and a disabled estimator
    task automatic test_taplink();
        logic [31:0] data;
        longint      start;
        longint      low_since;

        reg_write(CLEAR, 32'h10);
        commit();
        // tap_last on beat 5: error, the next beat is tap 0
        send_beats(6, 5);
        // Beat 127 without tap_last: error, beats dropped to the next tap_last
        send_beats(128, -1);
        send_beats(3, 2);
        hclk_cycles(20);
        reg_expect(SNAPSHOTS, 32'h00020000, "two framing errors");

        // Disabled estimator: ready stays high and snapshots are counted
        reg_write(ESTIMATOR, 32'h00300210);
        commit();
        expect_state(0, "disabled");
        send_snapshot();
        @(negedge core_clk);
        if (!tap_ready) begin
            fail("tap_ready fell with the estimator disabled");
        end
        hclk_cycles(20);
        reg_expect(SNAPSHOTS, 32'h00020001, "snapshot counted while disabled");

        // Enabled: ready low after the last beat, high again within 400 cycles
        reg_write(ESTIMATOR, 32'h00300011);
        commit();
        send_snapshot();
        if (tap_ready) begin
            fail("tap_ready high in the cycle after a complete snapshot");
        end
        start = core_cycle;
        low_since = core_cycle;
        while (!tap_ready && core_cycle - start < 1000) begin
            @(negedge core_clk);
        end
        if (core_cycle - low_since > 400) begin
            fail($sformatf("tap_ready low for %0d cycles", core_cycle - low_since));
        end
        $display("tap_ready low for %0d cycles after a snapshot", core_cycle - low_since);
        reg_write(CLEAR, 32'h10);
        commit();
        reg_expect(SNAPSHOTS, 32'h0, "counters cleared");
    endtask

    // Acquisition of known lags, then tracking of a fractional lag
    task automatic test_estimator();
        logic [31:0] data;
        bit          stepped;

        // Defaults: k = 1, wait = 2, span = 48, kp = 8, ki = 4. Enabling
        // the estimator puts it into acquisition with a wait.
        model_reset();
        reg_write(ESTIMATOR, 32'h00300210);
        commit();
        reg_write(ESTIMATOR, 32'h00300211);
        reg_write(LOOP_GAIN, 32'h00000408);
        commit();
        expect_state(2, "waiting after enable");

        make_profile(0, 0.0, 20000.0);
        make_profile(1, 5.0, 18000.0);
        make_profile(2, -3.0, 21000.0);
        make_profile(3, 0.0, 19000.0);

        // Two discarded, then a reload acquisition pass
        send_snapshot();
        send_snapshot();
        expect_state(1, "acquisition after the wait");
        send_snapshot();
        model_update(1'b1, 1);
        stepped = model_acquire(48);
        core_cycles(24000);
        hclk_cycles(40);
        expect_estimator("acquisition");
        expect_equal("XQ lag", model_lag[1], -5);
        expect_equal("YI lag", model_lag[2], 3);
        expect_equal("YQ lag", model_lag[3], 0);
        expect_state(2, "waiting after the step");
        target_expect(1, 16'h6000 - 16'd320, "XQ after the step");
        target_expect(2, 16'h6000 + 16'd192, "YI after the step");

        // The tributaries now line up but XQ lags by 0.4 sample and YQ
        // leads by 0.3
        make_profile(1, 0.4, 18000.0);
        make_profile(2, 0.0, 21000.0);
        make_profile(3, -0.3, 19000.0);
        send_snapshot();
        send_snapshot();
        expect_state(3, "tracking after the wait");
        send_snapshot();
        model_update(1'b1, 1);
        model_track(8, 4);
        core_cycles(2000);
        hclk_cycles(40);
        expect_estimator("reload tracking pass");
        if (model_error[1] >= 0 || model_error[3] <= 0) begin
            fail($sformatf("tracking sign: eps XQ %0d, YQ %0d", model_error[1], model_error[3]));
        end
        for (int pass = 0; pass < 3; pass++) begin
            make_profile(1, 0.4 - 0.1 * pass, 18000.0 + 500.0 * pass);
            send_snapshot();
            model_update(1'b0, 1);
            model_track(8, 4);
            core_cycles(2000);
            hclk_cycles(40);
            expect_estimator($sformatf("tracking pass %0d", pass));
        end
        target_expect(1, 16'h6000 + 16'(correction[1]), "XQ follows its correction");

        // ESTIMATOR.acquire makes the next pass an acquisition pass without
        // a wait
        reg_write(ESTIMATOR, 32'h00300213);
        commit();
        expect_state(1, "acquire");
        reg_expect(ESTIMATOR, 32'h00300211, "acquire cleared by the transfer");
        make_profile(1, 2.0, 18000.0);
        send_snapshot();
        model_update(1'b0, 1);
        stepped = model_acquire(48);
        core_cycles(24000);
        hclk_cycles(40);
        expect_estimator("acquisition on request");

        // Override: the correction holds, and a release sets I = value - T_0
        reg_write(OVERRIDE + 12'h4, 32'h80005800);
        commit();
        target_expect(1, 16'h5800, "XQ under override");
        reg_write(OVERRIDE + 12'h4, 32'h00005800);
        commit();
        integral[1] = 32'h5800 - 32'h6000;
        proportional[1] = 0;
        correction[1] = integral[1];
        reg_read(CORRECTION + 12'h4, data);
        expect_equal("XQ correction after release", longint'(signed'(data[17:0])), correction[1]);
        target_expect(1, 16'h5800, "XQ after release");
    endtask

    task automatic expect_status(input logic [10:0] expected, input logic [10:0] mask, input string what);
        logic [31:0] data;
        hclk_cycles(20);
        reg_read(STATUS, data);
        if ((data[10:0] & mask) != (expected & mask)) begin
            fail($sformatf("%s: STATUS 0x%03h, expected 0x%03h under mask 0x%03h", what, data[10:0], expected, mask));
        end
    endtask

    task automatic realignments(input int t, output int count);
        logic [31:0] data;
        reg_read(LANE + 12'(4 * t), data);
        count = int'(data[23:16]);
    endtask

    // Lane enables, lane restart, slip, block enable and settings steps, as
    // seen in STATUS and the targets
    task automatic test_sequence();
        logic [31:0] data;
        int          count;
        int          count_then;

        // Reach tracking with the wait cut to 1
        reg_write(ESTIMATOR, 32'h00300110);
        commit();
        reg_write(ESTIMATOR, 32'h00300111);
        commit();
        for (int t = 0; t < 4; t++) begin
            make_profile(t, 0.0, 20000.0);
        end
        send_snapshot();
        send_snapshot();
        core_cycles(24000);
        expect_state(3, "tracking, no lag");
        if (out_valid != 4'hF) begin
            fail("out_valid low in steady state");
        end

        // A lane re-enabled realigns of its own accord: a step
        realignments(2, count_then);
        reg_write(CONTROL, 32'h000000B1);
        commit();
        if (out_valid[2]) begin
            fail("out_valid[2] high with lane 2 disabled");
        end
        reg_write(CONTROL, 32'h000000F1);
        commit();
        expect_state(2, "waiting after the realignment of lane 2");
        realignments(2, count);
        expect_equal("lane 2 realignments", count, count_then + 1);
        send_snapshot();
        expect_state(3, "tracking after the wait");

        // A settings step: the base delay moves every target with it
        reg_write(BASE_DELAY, 32'h5000);
        commit();
        expect_state(2, "waiting after a base delay change");
        target_expect(0, 16'h5000, "new base");
        reg_read(CORRECTION + 12'hC, data);
        target_expect(3, 16'h5000 + data[15:0], "new base");
        send_snapshot();
        reg_write(OVERRIDE + 12'hC, 32'h80004800);
        commit();
        expect_state(2, "waiting after an override");
        target_expect(3, 16'h4800, "YQ under override");
        send_snapshot();
        reg_write(OVERRIDE + 12'hC, 32'h00004800);
        reg_write(BASE_DELAY, 32'h6000);
        commit();
        target_expect(3, 16'h4800, "YQ after release and base change");
        reg_read(CORRECTION + 12'hC, data);
        expect_equal("YQ correction after release", longint'(signed'(data[17:0])), 32'sh4800 - 32'sh6000);

        // Lane restart: acquisition with a wait
        @(negedge core_clk);
        lane_rst_n[1] = 1'b0;
        core_cycles(20);
        expect_status(11'h00D, 11'h00F, "lane 1 in reset");
        lane_rst_n[1] = 1'b1;
        core_cycles(200);
        expect_status(11'h40F, 11'h60F, "lane 1 back, waiting");
        send_snapshot();
        expect_state(1, "acquisition after the lane restart");

        // Slip: lane 3 loses eight words, and its flag stays until cleared
        @(negedge lane_clk[3]);
        lane_hold[3] = 1'b1;
        core_cycles(8);
        lane_hold[3] = 1'b0;
        core_cycles(50);
        expect_status(11'h080, 11'h080, "slip flag of lane 3");
        reg_write(CLEAR, 32'h8);
        commit();
        expect_status(11'h080, 11'h080, "slip flag held while the lane slips");
        lane_rst_n[3] = 1'b0;
        core_cycles(20);
        lane_rst_n[3] = 1'b1;
        core_cycles(200);
        reg_write(CLEAR, 32'h8);
        commit();
        expect_status(11'h00F, 11'h08F, "slip flag cleared after the restart");

        // CONTROL.enable low stops the read count; set again, a new start
        reg_write(CONTROL, 32'h000000F0);
        commit();
        expect_status(11'h000, 11'h10F, "block disabled");
        if (out_valid != '0) begin
            fail("out_valid high with the block disabled");
        end
        reg_write(CONTROL, 32'h000000F1);
        commit();
        core_cycles(200);
        expect_status(11'h10F, 11'h10F, "block started again");
        if (out_valid != 4'hF) begin
            fail("out_valid low after the new start");
        end
    endtask

    // No XI profile, and errors beyond the limits
    task automatic test_limits();
        model_reset();
        reg_write(ESTIMATOR, 32'h00300000);
        commit();
        reg_write(ESTIMATOR, 32'h00300001);
        commit();
        for (int t = 0; t < 4; t++) begin
            for (int i = 0; i < 128; i++) begin
                snapshot_taps[t][i] = t == 0 ? 0 : 1000 + i;
            end
        end
        send_snapshot();
        model_update(1'b1, 0);
        void'(model_acquire(48));
        core_cycles(24000);
        expect_state(3, "no step without an XI profile");
        send_snapshot();
        model_update(1'b0, 0);
        for (int t = 1; t < 4; t++) begin
            integral[t] = 0;
            correction[t] = 0;
        end
        model_track(8, 4);
        core_cycles(2000);
        expect_estimator("no XI profile");

        make_profile(0, 0.0, 1000.0);
        make_profile(1, 1.5, 60000.0);
        make_profile(2, -1.5, 60000.0);
        make_profile(3, 0.2, 1000.0);
        send_snapshot();
        model_update(1'b0, 0);
        model_track(8, 4);
        core_cycles(2000);
        expect_estimator("errors at the limits");
        expect_equal("eps limited low", model_error[1], -4096);
        expect_equal("eps limited high", model_error[2], 4095);

        // Large taps up to both ends, so that the last products of every
        // sweep reach the top bits of the sums
        for (int t = 0; t < 4; t++) begin
            for (int i = 0; i < 128; i++) begin
                snapshot_taps[t][i] = 65535 - 97 * ((i + 13 * t) % 128) - 3 * t;
            end
        end
        reg_write(ESTIMATOR, 32'h00300003);
        commit();
        send_snapshot();
        model_update(1'b0, 0);
        void'(model_acquire(48));
        core_cycles(24000);
        expect_estimator("acquisition of full-scale profiles");
        send_snapshot();
        model_update(1'b0, 0);
        model_track(8, 4);
        core_cycles(2000);
        expect_estimator("tracking of full-scale profiles");

        // Profile updates with k = 4 and 15, rounding both ways
        for (int k = 4; k <= 15; k += 11) begin
            reg_write(ESTIMATOR, 32'h00300003 | (32'(k) << 4));
            commit();
            for (int pass = 0; pass < 3; pass++) begin
                for (int t = 0; t < 4; t++) begin
                    for (int i = 0; i < 128; i++) begin
                        snapshot_taps[t][i] = (pass % 2 == 0) ? 40000 - 211 * i + 977 * t : 300 + 419 * i;
                    end
                end
                send_snapshot();
                model_update(1'b0, k);
                if (pass == 0) begin
                    void'(model_acquire(48));
                    core_cycles(24000);
                end else begin
                    model_track(8, 4);
                    core_cycles(2000);
                end
                expect_estimator($sformatf("profile update with k = %0d, pass %0d", k, pass));
            end
        end

        make_profile(0, 0.0, 1000.0);
        make_profile(1, 1.5, 60000.0);
        make_profile(2, -1.5, 60000.0);
        make_profile(3, 0.2, 1000.0);
        reg_write(LOOP_GAIN, 32'h0000FFFF);
        reg_write(ESTIMATOR, 32'h00300000);
        commit();
        reg_write(ESTIMATOR, 32'h00300001);
        commit();
        send_snapshot();
        model_update(1'b1, 0);
        void'(model_acquire(48));
        core_cycles(24000);
        for (int pass = 0; pass < 40; pass++) begin
            send_snapshot();
            model_update(1'b0, 0);
            model_track(255, 255);
            core_cycles(1500);
        end
        expect_estimator("integrators at their limits");
    endtask

    // ----------------------------------------------------------------------
    // Main
    // ----------------------------------------------------------------------

    initial begin
        string test;
        if (!$value$plusargs("test=%s", test)) begin
            test = "all";
        end
        power_up();
        start_lanes();
        if (test == "all" || test == "registers") begin
            test_registers();
        end
        if (test == "all" || test == "resets") begin
            test_resets();
        end
        if (test == "all" || test == "taplink") begin
            test_taplink();
        end
        if (test == "all" || test == "estimator") begin
            test_estimator();
        end
        if (test == "all" || test == "sequence") begin
            test_sequence();
        end
        if (test == "limits") begin
            test_limits();
        end
        $display("FIGURE cycles %0d", core_cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
