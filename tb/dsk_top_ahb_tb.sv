// ==========================================================================
// dsk_top_ahb_tb.sv
// Top testbench of held writes and the AHB reset
// ==========================================================================

`timescale 1ns/1ps

module dsk_top_ahb_tb;

    import dsk_tb_pkg::*;

    // ======================================================================
    // Ports of the design
    // ======================================================================

    logic         core_clk;
    logic         hclk;
    logic         core_rst_n;
    logic         hresetn;
    logic [3:0]   lane_rst_n;
    logic [3:0]   lane_clk;
    logic [127:0] adc0_data;
    logic [127:0] adc1_data;
    logic [127:0] adc2_data;
    logic [127:0] adc3_data;
    logic [3:0]   adc_valid;
    logic [511:0] out_data;
    logic [3:0]   out_valid;
    logic         tap_ready;
    logic         hsel;
    logic [11:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [31:0]  hwdata;
    logic         hready;
    logic         hreadyout;
    logic [31:0]  hrdata;
    logic         hresp;
    logic [19:0]  scan_out;

    // Single slave on the bus
    assign hready = hreadyout;

    // hirq of release 1.2 is left open
    dsk_top dut (
        .lane_clk0   (lane_clk[0]),
        .lane_clk1   (lane_clk[1]),
        .lane_clk2   (lane_clk[2]),
        .lane_clk3   (lane_clk[3]),
        .lane_rst_n0 (lane_rst_n[0]),
        .lane_rst_n1 (lane_rst_n[1]),
        .lane_rst_n2 (lane_rst_n[2]),
        .lane_rst_n3 (lane_rst_n[3]),
        .adc0_data   (adc0_data),
        .adc1_data   (adc1_data),
        .adc2_data   (adc2_data),
        .adc3_data   (adc3_data),
        .adc0_valid  (adc_valid[0]),
        .adc1_valid  (adc_valid[1]),
        .adc2_valid  (adc_valid[2]),
        .adc3_valid  (adc_valid[3]),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .tap_data    (64'h0),
        .tap_valid   (1'b0),
        .tap_last    (1'b0),
        .tap_ready   (tap_ready),
        .hclk        (hclk),
        .hresetn     (hresetn),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hsize       (hsize),
        .hwdata      (hwdata),
        .hready      (hready),
        .hreadyout   (hreadyout),
        .hrdata      (hrdata),
        .hresp       (hresp),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (20'h0),
        .scan_out    (scan_out)
    );

    // ======================================================================
    // Converters and bus masters
    // ======================================================================

    dsk_tb_adc #(.LANE(0)) u_adc_xi (.lane_rst_n(lane_rst_n[0]), .lane_clk(lane_clk[0]), .adc_data(adc0_data), .adc_valid(adc_valid[0]));
    dsk_tb_adc #(.LANE(1)) u_adc_xq (.lane_rst_n(lane_rst_n[1]), .lane_clk(lane_clk[1]), .adc_data(adc1_data), .adc_valid(adc_valid[1]));
    dsk_tb_adc #(.LANE(2)) u_adc_yi (.lane_rst_n(lane_rst_n[2]), .lane_clk(lane_clk[2]), .adc_data(adc2_data), .adc_valid(adc_valid[2]));
    dsk_tb_adc #(.LANE(3)) u_adc_yq (.lane_rst_n(lane_rst_n[3]), .lane_clk(lane_clk[3]), .adc_data(adc3_data), .adc_valid(adc_valid[3]));

    localparam logic [1:0] TRANS_IDLE   = 2'b00;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;

    logic        single_hsel;
    logic [11:0] single_haddr;
    logic [1:0]  single_htrans;
    logic        single_hwrite;
    logic [2:0]  single_hsize;
    logic [31:0] single_hwdata;

    // Single transfers, with an idle cycle after each
    dsk_tb_ahb u_ahb (
        .hclk      (hclk),
        .hreadyout (hreadyout),
        .hrdata    (hrdata),
        .hresp     (hresp),
        .hsel      (single_hsel),
        .haddr     (single_haddr),
        .htrans    (single_htrans),
        .hwrite    (single_hwrite),
        .hsize     (single_hsize),
        .hwdata    (single_hwdata)
    );

    // Pipelined transfers of this bench take the bus from the single master
    bit          pipe_active;
    logic        pipe_hsel;
    logic [11:0] pipe_haddr;
    logic [1:0]  pipe_htrans;
    logic        pipe_hwrite;
    logic [31:0] pipe_hwdata;

    assign hsel   = pipe_active ? pipe_hsel   : single_hsel;
    assign haddr  = pipe_active ? pipe_haddr  : single_haddr;
    assign htrans = pipe_active ? pipe_htrans : single_htrans;
    assign hwrite = pipe_active ? pipe_hwrite : single_hwrite;
    assign hsize  = pipe_active ? 3'd2        : single_hsize;
    assign hwdata = pipe_active ? pipe_hwdata : single_hwdata;

    // ======================================================================
    // Clocks
    // ======================================================================

    localparam real HCLK_NS = 4.0;

    initial begin
        core_clk = 1'b0;
        wait (clocks_run);
        #(0.25);
        forever begin
            core_cycle++;
            core_clk = 1'b1;
            #(period_ns / 2.0);
            core_clk = 1'b0;
            #(period_ns / 2.0);
        end
    end

    initial begin
        hclk = 1'b0;
        wait (clocks_run);
        #(1.37);
        forever begin
            hclk = 1'b1;
            #(HCLK_NS / 2.0);
            hclk = 1'b0;
            #(HCLK_NS / 2.0);
        end
    end

    // ======================================================================
    // Failures
    // ======================================================================

    string first_failure;

    function automatic void fault(input string message);
        if (error_count == 0) begin
            first_failure = message;
        end
        fail(message);
    endfunction

    // ======================================================================
    // Register access
    // ======================================================================

    localparam int STATUS_CYCLES = 200;
    localparam int POLLS         = 100;

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        int waits;
        u_ahb.access(1'b0, address, 3'd2, 32'h0, data, error, waits);
        if (error) begin
            fault($sformatf("read of 0x%03h gave ERROR", address));
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        bit error;
        int waits;
        logic [31:0] ignored;
        u_ahb.access(1'b1, address, 3'd2, data, ignored, error, waits);
        if (error) begin
            fault($sformatf("write of 0x%08h to 0x%03h gave ERROR", data, address));
        end
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fault($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                            what, address, data, expected, mask));
        end
    endtask

    // Polls COMMIT until bit 0 reads 0 and returns the transfer count
    task automatic commit_wait(input string what, output int count);
        logic [31:0] data;
        int polls;
        polls = 0;
        do begin
            reg_read(REG_COMMIT, data);
            polls++;
        end while (data[0] && polls < POLLS);
        if (data[0]) begin
            fault($sformatf("%s: COMMIT bit 0 still 1 after %0d reads", what, POLLS));
        end
        count = int'(data[31:16]);
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    // ======================================================================
    // Pipelined transfers
    // ======================================================================

    // Transfers of one sequence follow each other with no idle cycle. The
    // transfer numbered late_index is put on the bus as NONSEQ only after
    // late_waits wait states of the one before it, as a master may turn
    // IDLE into NONSEQ while the slave holds a data phase.
    localparam int PIPE_SIZE = 4;

    bit          pipe_write   [PIPE_SIZE];
    logic [11:0] pipe_address [PIPE_SIZE];
    logic [31:0] pipe_data    [PIPE_SIZE];
    int          pipe_waits   [PIPE_SIZE];
    bit          pipe_error   [PIPE_SIZE];
    int          pipe_count;
    int          late_index;
    int          late_waits;

    function automatic void pipe_clear();
        pipe_count = 0;
        late_index = -1;
        late_waits = 0;
    endfunction

    function automatic void pipe_add(input bit write, input logic [11:0] address, input logic [31:0] data);
        pipe_write[pipe_count]   = write;
        pipe_address[pipe_count] = address;
        pipe_data[pipe_count]    = data;
        pipe_count++;
    endfunction

    function automatic void pipe_idle();
        pipe_hsel   = 1'b0;
        pipe_htrans = TRANS_IDLE;
        pipe_hwrite = 1'b0;
        pipe_haddr  = '0;
    endfunction

    task automatic pipe_run();
        int next;
        int active;
        int waited;
        int cycles;
        bit ready;
        bit held_back;
        next = 0;
        active = -1;
        waited = 0;
        cycles = 0;
        for (int i = 0; i < pipe_count; i++) begin
            pipe_waits[i] = 0;
            pipe_error[i] = 1'b0;
        end

        @(negedge hclk);
        pipe_active = 1'b1;
        while ((next < pipe_count || active >= 0) && cycles < 400) begin
            held_back = next == late_index && active >= 0 && waited < late_waits;
            if (next < pipe_count && !held_back) begin
                pipe_hsel   = 1'b1;
                pipe_htrans = TRANS_NONSEQ;
                pipe_hwrite = pipe_write[next];
                pipe_haddr  = pipe_address[next];
            end else begin
                pipe_idle();
            end
            if (active >= 0) begin
                pipe_hwdata = pipe_write[active] ? pipe_data[active] : 32'h0;
            end

            #(HCLK_NS / 2.0 - 0.05);
            ready = hreadyout === 1'b1;
            if (active >= 0) begin
                if (ready) begin
                    pipe_error[active] = hresp === 1'b1;
                    active = -1;
                end else begin
                    pipe_waits[active]++;
                    waited++;
                end
            end
            if (ready && pipe_htrans == TRANS_NONSEQ) begin
                active = next;
                next++;
                waited = 0;
            end
            cycles++;
            @(negedge hclk);
        end
        pipe_idle();
        pipe_active = 1'b0;
        if (cycles >= 400) begin
            fault("pipelined transfers: hreadyout low for 400 cycles");
        end
        for (int i = 0; i < pipe_count; i++) begin
            if (pipe_error[i]) begin
                fault($sformatf("pipelined %s of 0x%03h gave ERROR", pipe_write[i] ? "write" : "read",
                                pipe_address[i]));
            end
        end
    endtask

    // ======================================================================
    // Power-up
    // ======================================================================

    // Every reset low, then AHB, then the core. The converters are valid
    // from the start, so that the lanes start after the transfer that
    // follows the resets.
    task automatic power_up();
        lane_rst_n = 4'h0;
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        clocks_run = 1'b1;
        core_cycles(24);
        #(0.37);
        lane_rst_n = 4'hF;
        @(negedge hclk);
        hresetn = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_cycles(400);
    endtask

    task automatic wait_running(input string what);
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            core_cycles(50);
            reg_read(REG_STATUS, status);
            polls++;
        end while ((status[3:0] !== 4'hF || status[8] !== 1'b1) && polls < 40);
        if (status[3:0] !== 4'hF || status[8] !== 1'b1) begin
            fault($sformatf("%s: STATUS reads 0x%08h, the lanes did not start", what, status));
        end
    endtask

    // ======================================================================
    // Runs
    // ======================================================================

    // Two COMMITs with no idle cycle between them
    task automatic run_commit_commit();
        int first_count;
        int last_count;
        power_up();
        commit_wait("after the resets", first_count);

        pipe_clear();
        pipe_add(1'b1, REG_COMMIT, 32'h1);
        pipe_add(1'b1, REG_COMMIT, 32'h1);
        pipe_run();
        note($sformatf("second COMMIT took %0d wait states", pipe_waits[1]));
        if (pipe_waits[1] == 0) begin
            fault("a COMMIT right behind a COMMIT took no wait state");
        end

        reg_expect(REG_COMMIT, 32'h1, 32'h1, "COMMIT bit 0 once the second COMMIT's data phase has ended");
        commit_wait("after two COMMITs", last_count);
        if (last_count - first_count != 2) begin
            fault($sformatf("two COMMITs back to back completed %0d transfers (COMMIT[31:16] %0d to %0d), expected 2",
                            last_count - first_count, first_count, last_count));
        end
    endtask

    // A COMMIT put on the bus during the wait states of a held COMMIT, whose
    // address phase is taken at the edge that ends that data phase
    task automatic run_commit_late();
        int first_count;
        int last_count;
        power_up();
        commit_wait("after the resets", first_count);

        reg_write(REG_COMMIT, 32'h1);
        pipe_clear();
        pipe_add(1'b1, REG_COMMIT, 32'h1);
        pipe_add(1'b1, REG_COMMIT, 32'h1);
        late_index = 1;
        late_waits = 1;
        pipe_run();
        note($sformatf("COMMITs after the first took %0d and %0d wait states", pipe_waits[0], pipe_waits[1]));
        if (pipe_waits[0] == 0) begin
            fault("a COMMIT one idle cycle behind a COMMIT took no wait state");
        end
        if (pipe_waits[1] == 0) begin
            fault("a COMMIT whose address phase was taken as a held COMMIT's data phase ended took no wait state");
        end

        commit_wait("after three COMMITs", last_count);
        if (last_count - first_count != 3) begin
            fault($sformatf("three COMMITs completed %0d transfers (COMMIT[31:16] %0d to %0d), expected 3",
                            last_count - first_count, first_count, last_count));
        end
    endtask

    // BASE_DELAY written right behind a COMMIT waits, and only the next
    // transfer carries it
    task automatic run_commit_base();
        int first_count;
        int last_count;
        power_up();
        wait_running("start");
        commit_wait("after the start", first_count);
        reg_expect(REG_LANE, 32'(DELAY_RESET), 32'h0000_FFFF, "LANE_0 target after the start");

        pipe_clear();
        pipe_add(1'b1, REG_COMMIT, 32'h1);
        pipe_add(1'b1, REG_BASE_DELAY, 32'h0000_6040);
        pipe_run();
        note($sformatf("BASE_DELAY behind the COMMIT took %0d wait states", pipe_waits[1]));
        if (pipe_waits[1] == 0) begin
            fault("BASE_DELAY written right behind a COMMIT took no wait state");
        end

        commit_wait("after the COMMIT", last_count);
        core_cycles(STATUS_CYCLES);
        reg_expect(REG_LANE, 32'(DELAY_RESET), 32'h0000_FFFF,
                   "LANE_0 target after the first transfer, the BASE_DELAY written behind its COMMIT was carried by it");
        reg_expect(REG_BASE_DELAY, 32'h0000_6040, 32'hFFFF_FFFF, "BASE_DELAY after the held write");

        reg_write(REG_COMMIT, 32'h1);
        commit_wait("after the second COMMIT", last_count);
        core_cycles(STATUS_CYCLES);
        reg_expect(REG_LANE, 32'h0000_6040, 32'h0000_FFFF, "LANE_0 target after the second transfer");
        if (last_count - first_count != 2) begin
            fault($sformatf("two COMMITs completed %0d transfers (COMMIT[31:16] %0d to %0d), expected 2",
                            last_count - first_count, first_count, last_count));
        end
    endtask

    // CLEAR written right behind the COMMIT of an earlier CLEAR: the first
    // transfer applies the earlier bits, the later ones land after it
    task automatic run_commit_clear();
        logic [31:0] data;
        int first_count;
        int last_count;
        int counted;
        power_up();
        wait_running("start");
        commit_wait("after the start", first_count);

        // The start's realignments are counted
        core_cycles(STATUS_CYCLES);
        counted = 0;
        for (int t = 0; t < 4; t++) begin
            reg_read(REG_LANE + 12'(4 * t), data);
            counted += int'(data[23:16]);
        end
        if (counted == 0) begin
            fault("no realignment counted after the start, so a cleared counter cannot be told apart");
        end

        reg_write(REG_CLEAR, 32'h0000_0010);
        pipe_clear();
        pipe_add(1'b1, REG_COMMIT, 32'h1);
        pipe_add(1'b1, REG_CLEAR, 32'h0000_0003);
        pipe_run();
        note($sformatf("CLEAR behind the COMMIT took %0d wait states", pipe_waits[1]));
        if (pipe_waits[1] == 0) begin
            fault("CLEAR written right behind a COMMIT took no wait state");
        end

        commit_wait("after the COMMIT", last_count);
        core_cycles(STATUS_CYCLES);
        for (int t = 0; t < 4; t++) begin
            reg_expect(REG_LANE + 12'(4 * t), 32'h0, 32'h00FF_0000,
                       $sformatf("LANE_%0d realignments after the transfer of CLEAR.clear_counters, with a CLEAR written behind its COMMIT", t));
        end
        reg_expect(REG_CLEAR, 32'h0000_0003, 32'h0000_001F,
                   "CLEAR after the first transfer, the write behind its COMMIT lands after the acknowledge");

        reg_write(REG_COMMIT, 32'h1);
        commit_wait("after the second COMMIT", last_count);
        reg_expect(REG_CLEAR, 32'h0, 32'h0000_001F, "CLEAR after the transfer that applied it");
    endtask

    // hresetn sampled low while a LOOP_GAIN write is held by a transfer
    task automatic run_reset_held();
        logic [31:0] data;
        int count;
        power_up();
        commit_wait("after the resets", count);

        reg_write(REG_COMMIT, 32'h1);
        @(negedge hclk);
        pipe_active = 1'b1;
        pipe_hsel   = 1'b1;
        pipe_htrans = TRANS_NONSEQ;
        pipe_hwrite = 1'b1;
        pipe_haddr  = REG_LOOP_GAIN;
        @(negedge hclk);
        pipe_idle();
        pipe_hwdata = 32'h0000_1234;
        #(HCLK_NS / 2.0 - 0.05);
        if (hreadyout !== 1'b0) begin
            fault("LOOP_GAIN written one idle cycle behind a COMMIT was not held, so the reset meets no held write");
        end
        @(negedge hclk);
        hresetn = 1'b0;
        reset_ready("with a held write in its data phase");
        pipe_active = 1'b0;

        commit_wait("after the AHB reset", count);
        reg_expect(REG_LOOP_GAIN, LOOP_GAIN_RESET, 32'hFFFF_FFFF, "LOOP_GAIN after a held write cut by the AHB reset");
    endtask

    // hresetn sampled low at the edge that takes the address phase of a
    // write to a read-only register
    task automatic run_reset_error();
        int count;
        power_up();
        commit_wait("after the resets", count);

        @(negedge hclk);
        pipe_active = 1'b1;
        pipe_hsel   = 1'b1;
        pipe_htrans = TRANS_NONSEQ;
        pipe_hwrite = 1'b1;
        pipe_haddr  = REG_ID;
        pipe_hwdata = 32'h0;
        hresetn = 1'b0;
        reset_ready("with the first cycle of an ERROR response");
        pipe_active = 1'b0;

        commit_wait("after the AHB reset", count);
    endtask

    // Cycle n of the reset starts at the n-th edge that samples hresetn
    // low, the next rising edge. hreadyout is read in the middle and at the
    // end of each of the first four cycles.
    task automatic reset_ready(input string what);
        bit low;
        @(posedge hclk);
        for (int cycle = 1; cycle <= 4; cycle++) begin
            @(negedge hclk);
            pipe_idle();
            low = hreadyout !== 1'b1;
            #(HCLK_NS / 2.0 - 0.05);
            low = low || hreadyout !== 1'b1;
            if (low) begin
                fault($sformatf("hreadyout low in cycle %0d of the AHB reset, %s", cycle, what));
            end
        end
        @(negedge hclk);
        hresetn = 1'b1;
        @(posedge hclk);
    endtask

    // ======================================================================
    // Main
    // ======================================================================

    function automatic void init_state();
        tributaries_init();
        error_count = 0;
        core_cycle = 0;
        core_edge_time = 0.0;
        clocks_run = 1'b0;
        first_failure = "";
        pipe_active = 1'b0;
        pipe_hwdata = '0;
        pipe_idle();
        pipe_clear();
    endfunction

    function automatic void tributaries_init();
        signal_scale = 1.0;
        for (int t = 0; t < 4; t++) begin
            word_next[t] = 0;
            mark_mode[t] = MARK_INVALID;
            valid_from[t] = 0;
            valid_gap[t] = -1;
            lane_phase[t] = period_ns * (0.11 + 0.23 * real'(t));
            lane_period_ns[t] = period_ns;
            drift_ns[t] = 0.0;
            drift_cycles[t] = 1000.0;
            drift_from[t] = 0;
            creep_ns[t] = 0.0;
            burst_from[t] = NEVER;
            set_skew(t, 0.0);
        end
    endfunction

    string test;
    real   limit_ns;

    initial begin
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        lane_rst_n = 4'h0;
        $timeformat(-9, 3, " ns", 12);

        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.889;
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "commit_commit";
        end
        run_name = test;
        random_state = 32'h9E37_79B9;
        init_state();
        u_ahb.hclk_ns = HCLK_NS;

        case (test)
            "commit_commit": run_commit_commit();
            "commit_late":   run_commit_late();
            "commit_base":   run_commit_base();
            "commit_clear":  run_commit_clear();
            "reset_held":    run_reset_held();
            "reset_error":   run_reset_error();
            default:         fault($sformatf("unknown test %s", test));
        endcase

        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s (%0d errors)", first_failure, error_count);
        end
        $finish;
    end

    // Watchdog
    initial begin
        if (!$value$plusargs("limit_ns=%f", limit_ns)) begin
            limit_ns = 4.0e4;
        end
        #(limit_ns);
        $display("BENCH FAIL watchdog: the run did not end within %0.0f ns", limit_ns);
        $finish;
    end

endmodule
