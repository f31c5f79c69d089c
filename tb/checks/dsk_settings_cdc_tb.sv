// ==========================================================================
// dsk_settings_cdc_tb.sv
// Settings crossing under skew at the start of an AHB reset
// ==========================================================================

`timescale 1ns/1ps

// Every bit from hclk to core_clk is given its own delay within the 800 ps
// bound of the crossing, and core_clk is moved before each AHB reset, so
// that the toggle, the flag and the shadows reach the core side in every
// order that the bound allows.
module dsk_settings_cdc_tb;

    import dsk_tb_pkg::*;

    typedef dsk_top_pkg::settings_t settings_t;

    localparam real HCLK_NS      = 4.0;
    localparam real CORE_NS      = 0.889;
    localparam real CORE_HIGH_NS = 0.444;
    localparam real BOUND_NS     = 0.8;
    localparam int  RESET_CYCLES = 6;
    localparam int  POLLS        = 100;

    // ----------------------------------------------------------------------
    // Clocks and resets
    // ----------------------------------------------------------------------

    logic    hclk;
    logic    hresetn;
    logic    core_clk;
    logic    core_rst;
    realtime core_rise;
    real     core_stretch;

    initial begin
        hclk = 1'b0;
        #(1.37);
        forever begin
            hclk = 1'b1;
            #(HCLK_NS / 2.0);
            hclk = 1'b0;
            #(HCLK_NS / 2.0);
        end
    end

    // Phases are whole picoseconds, so that the bench can predict the
    // edges. A stretch is added once to the next low phase.
    initial begin
        real low;
        core_clk = 1'b0;
        core_stretch = 0.0;
        #(0.25);
        forever begin
            core_cycle++;
            core_rise = $realtime;
            core_clk = 1'b1;
            #(CORE_HIGH_NS);
            core_clk = 1'b0;
            low = CORE_NS - CORE_HIGH_NS + core_stretch;
            core_stretch = 0.0;
            #(low);
        end
    end

    // ----------------------------------------------------------------------
    // Bus
    // ----------------------------------------------------------------------

    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;

    dsk_tb_ahb u_ahb (
        .hclk      (hclk),
        .hreadyout (hreadyout),
        .hrdata    (hrdata),
        .hresp     (hresp),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata)
    );

    // ----------------------------------------------------------------------
    // Slave, wire model and core side
    // ----------------------------------------------------------------------

    settings_t shadow;
    logic      settings_request;
    logic      ahb_reset_flag;
    logic      settings_acknowledge;
    logic      core_request;

    dsk_ahb_slave u_slave (
        .hclk                 (hclk),
        .hresetn              (hresetn),
        .hsel                 (hsel),
        .haddr                (haddr),
        .htrans               (htrans),
        .hwrite               (hwrite),
        .hsize                (hsize),
        .hwdata               (hwdata),
        .hready               (hreadyout),
        .hreadyout            (hreadyout),
        .hrdata               (hrdata),
        .hresp                (hresp),
        .scan_en              (1'b0),
        .shadow               (shadow),
        .settings_request     (settings_request),
        .ahb_reset_flag       (ahb_reset_flag),
        .settings_acknowledge (settings_acknowledge),
        .core_request         (core_request),
        .status_request       (1'b0),
        .status_held          ('0),
        .status_acknowledge   ()
    );

    // Every signal from hclk to core_clk, one delay per bit
    localparam int WIDTH       = $bits(settings_t) + 2;
    localparam int FLAG_BIT    = WIDTH - 1;
    localparam int REQUEST_BIT = WIDTH - 2;

    logic [WIDTH-1:0] sent;
    logic [WIDTH-1:0] arrived;
    real              delay_ns [WIDTH];

    assign sent = {ahb_reset_flag, settings_request, shadow};

    for (genvar i = 0; i < WIDTH; i++) begin : g_wire
        always @(sent[i]) begin
            arrived[i] <= #(delay_ns[i]) sent[i];
        end
    end

    settings_t        settings;
    logic             taken;
    logic             ahb_reset_seen;
    logic             base_changed;
    logic [3:0]       override_changed;
    logic [3:0]       clear_slip;
    logic             clear_counters;
    logic             acquire;

    dsk_settings_cdc u_core (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .shadow               (arrived[WIDTH-3:0]),
        .settings_request     (arrived[REQUEST_BIT]),
        .ahb_reset_flag       (arrived[FLAG_BIT]),
        .settings_acknowledge (settings_acknowledge),
        .core_request         (core_request),
        .ahb_reset_seen       (ahb_reset_seen),
        .settings             (settings),
        .taken                (taken),
        .base_changed         (base_changed),
        .override_changed     (override_changed),
        .clear_slip           (clear_slip),
        .clear_counters       (clear_counters),
        .acquire              (acquire)
    );

    // ----------------------------------------------------------------------
    // Failures
    // ----------------------------------------------------------------------

    string first_failure;

    function automatic void fault(input string message);
        if (error_count == 0) begin
            first_failure = message;
        end
        fail(message);
    endfunction

    // ----------------------------------------------------------------------
    // Core monitor
    // ----------------------------------------------------------------------

    // Outputs are read at the falling edge of core_clk. In the reset window
    // the core must neither take nor change its settings.
    bit        in_reset_window;
    bit        window_faulted;
    int        takes_in_window;
    int        takes_after;
    settings_t settings_held;
    string     trial_name;

    always @(negedge core_clk) begin
        if (in_reset_window) begin
            if (taken === 1'b1) begin
                takes_in_window++;
            end
            if (!window_faulted && (taken !== 1'b0 || settings !== settings_held || clear_slip !== '0
                                    || clear_counters !== 1'b0 || acquire !== 1'b0)) begin
                window_faulted = 1'b1;
                fault($sformatf("%s: the core took the settings during the AHB reset (taken %b, base_delay 0x%04h and kp 0x%02h where 0x%04h and 0x%02h are in force until the transfer after the reset)",
                                trial_name, taken, settings.base_delay, settings.kp,
                                settings_held.base_delay, settings_held.kp));
            end
        end else if (taken === 1'b1) begin
            takes_after++;
        end
    end

    // ----------------------------------------------------------------------
    // Register access
    // ----------------------------------------------------------------------

    localparam logic [11:0] REG_OVERRIDE_2 = REG_OVERRIDE + 12'd8;

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        bit error;
        int waits;
        logic [31:0] ignored;
        u_ahb.access(1'b1, address, 3'd2, data, ignored, error, waits);
        if (error) begin
            fault($sformatf("write of 0x%08h to 0x%03h gave ERROR", data, address));
        end
    endtask

    task automatic commit_wait(input string what, output int count);
        logic [31:0] data;
        bit error;
        int waits;
        int polls;
        polls = 0;
        do begin
            u_ahb.access(1'b0, REG_COMMIT, 3'd2, 32'h0, data, error, waits);
            polls++;
        end while (data[0] && polls < POLLS);
        if (data[0]) begin
            fault($sformatf("%s: COMMIT bit 0 still 1 after %0d reads", what, POLLS));
        end
        count = int'(data[31:16]);
    endtask

    // Settings from register values, as the register map lays them out
    function automatic settings_t settings_of(input logic [31:0] control, input logic [31:0] base,
                                              input logic [31:0] gain, input logic [31:0] estimator,
                                              input logic [31:0] override_2);
        settings_t value;
        value = '0;
        value.enable           = control[0];
        value.lane_enable      = control[7:4];
        value.base_delay       = base[15:0];
        value.kp               = gain[7:0];
        value.ki               = gain[15:8];
        value.estimator_enable = estimator[0];
        value.profile_shift    = estimator[7:4];
        value.snapshot_wait    = estimator[11:8];
        value.span             = estimator[21:16];
        value.override_enable  = {1'b0, override_2[31], 2'b00};
        value.override_delay   = {16'h0, override_2[15:0], 32'h0};
        return value;
    endfunction

    // ----------------------------------------------------------------------
    // Trials
    // ----------------------------------------------------------------------

    localparam int DELAYS     = 4;
    localparam int PHASES     = 4;
    localparam int REFERENCES = 3;

    // No delay equals a phase, so that no bit arrives on a core_clk edge
    real delay_grid [DELAYS] = '{0.05, 0.30, 0.55, 0.79};
    real phase_grid [PHASES] = '{0.15, 0.40, 0.65, 0.85};

    int trials;
    int trials_failed;

    // One AHB reset with the toggle and the flag delayed as given. The
    // core_clk edge after hclk edge reference of the reset (edge 1 samples
    // hresetn low) comes phase ns after it.
    task automatic trial(input int index, input int reference, input real phase,
                         input real request_delay, input real flag_delay, input bit odd);
        logic [31:0] base;
        logic [31:0] gain;
        logic [31:0] override_2;
        settings_t   expected;
        settings_t   reset_values;
        int          count;
        int          commits;
        int          faults;
        realtime     reference_time;
        real         measured;
        string       parity;

        faults = error_count;
        parity = odd ? "odd" : "even";
        trial_name = $sformatf("trial %0d (toggle %0.2f ns, flag %0.2f ns, core_clk edge %0.2f ns after hclk edge %0d of the reset, %s transfers before it)",
                               index, request_delay, flag_delay, phase, reference, parity);

        // Settings other than the reset values, committed until the number
        // of transfers since the last AHB reset has the trial's parity
        base       = 32'h0000_4000 + 32'(index * 8);
        gain       = 32'h0000_1A2B ^ 32'(index);
        override_2 = 32'h8000_5000 + 32'(index);
        reg_write(REG_CONTROL, 32'h0000_0031);
        reg_write(REG_BASE_DELAY, base);
        reg_write(REG_LOOP_GAIN, gain);
        reg_write(REG_ESTIMATOR, 32'h002A_0530);
        reg_write(REG_OVERRIDE_2, override_2);
        commits = 0;
        do begin
            reg_write(REG_COMMIT, 32'h1);
            commit_wait(trial_name, count);
            commits++;
        end while (count % 2 != int'(odd) && commits < 2);
        expected = settings_of(32'h0000_0031, base, gain, 32'h002A_0530, override_2);
        repeat (4) @(posedge hclk);
        if (settings !== expected) begin
            fault($sformatf("%s: the core did not take the committed settings (base_delay 0x%04h, expected 0x%04h)",
                            trial_name, settings.base_delay, expected.base_delay));
        end
        if (count % 2 != int'(odd)) begin
            fault($sformatf("%s: COMMIT[31:16] reads %0d after %0d commits", trial_name, count, commits));
        end

        // Wire delays of this reset
        for (int i = 0; i < WIDTH - 2; i++) begin
            delay_ns[i] = BOUND_NS * real'(random_below(1000)) / 1000.0;
        end
        delay_ns[REQUEST_BIT] = request_delay;
        delay_ns[FLAG_BIT]    = flag_delay;

        // AHB reset, with core_clk moved into place
        @(negedge hclk);
        reference_time = $realtime + HCLK_NS / 2.0 + real'(reference - 1) * HCLK_NS;
        core_stretch = reference_time + phase - core_rise;
        core_stretch = core_stretch - CORE_NS * $floor(core_stretch / CORE_NS);
        core_stretch = real'($rtoi(core_stretch * 1000.0 + 0.5)) / 1000.0;
        settings_held = settings;
        takes_in_window = 0;
        takes_after = 0;
        window_faulted = 1'b0;
        in_reset_window = 1'b1;
        hresetn = 1'b0;
        fork
            begin
                #(reference_time - $realtime);
                @(posedge core_clk);
                measured = $realtime - reference_time;
            end
            repeat (RESET_CYCLES) @(negedge hclk);
        join
        if (measured < phase - 0.0015 || measured > phase + 0.0015) begin
            fault($sformatf("%s: core_clk edge came %0.3f ns after the reference edge", trial_name, measured));
        end
        hresetn = 1'b1;
        @(posedge hclk);
        in_reset_window = 1'b0;

        // Exactly one transfer after the reset, which brings the reset values
        commit_wait(trial_name, count);
        repeat (4) @(posedge hclk);
        reset_values = settings_of(32'h0000_00F1, 32'h0000_6000, 32'h0000_0408, 32'h0030_0211, 32'h0);
        if (takes_after != 1) begin
            fault($sformatf("%s: %0d transfers to the core after the AHB reset, expected 1", trial_name, takes_after));
        end
        if (settings !== reset_values) begin
            fault($sformatf("%s: the core runs on base_delay 0x%04h and kp 0x%02h after the transfer that follows the AHB reset, expected the reset values",
                            trial_name, settings.base_delay, settings.kp));
        end

        trials++;
        if (error_count != faults) begin
            trials_failed++;
        end
    endtask

    // ----------------------------------------------------------------------
    // Main
    // ----------------------------------------------------------------------

    real limit_ns;
    int  index;

    initial begin
        run_name = "settings_cdc";
        random_state = 32'h2545_F491;
        error_count = 0;
        core_cycle = 0;
        first_failure = "";
        in_reset_window = 1'b0;
        trials = 0;
        trials_failed = 0;
        for (int i = 0; i < WIDTH; i++) begin
            delay_ns[i] = 0.0;
        end
        $timeformat(-9, 3, " ns", 12);

        hresetn = 1'b0;
        core_rst = 1'b1;
        repeat (8) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        core_rst = 1'b0;
        repeat (100) @(posedge hclk);

        index = 0;
        for (int reference = 1; reference <= REFERENCES; reference++) begin
            for (int phase = 0; phase < PHASES; phase++) begin
                for (int request = 0; request < DELAYS; request++) begin
                    for (int flag = 0; flag < DELAYS; flag++) begin
                        for (int odd = 1; odd >= 0; odd--) begin
                            trial(index, reference, phase_grid[phase], delay_grid[request], delay_grid[flag], odd[0]);
                            index++;
                        end
                    end
                end
            end
        end

        note($sformatf("%0d trials of an AHB reset, %0d failed", trials, trials_failed));
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s (%0d errors in %0d of %0d trials)", first_failure, error_count,
                     trials_failed, trials);
        end
        $finish;
    end

    // Watchdog
    initial begin
        if (!$value$plusargs("limit_ns=%f", limit_ns)) begin
            limit_ns = 1.0e6;
        end
        #(limit_ns);
        $display("BENCH FAIL watchdog: the run did not end within %0.0f ns", limit_ns);
        $finish;
    end

endmodule
