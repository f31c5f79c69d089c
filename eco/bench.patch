--- a/designs/dsk_top.json
+++ b/designs/dsk_top.json
@@ -106,9 +106,12 @@
       "tb/dsk_tb_tap.sv",
       "tb/dsk_tb_ahb.sv",
       "tb/dsk_tb_estimator.sv",
+      "tb/dsk_tb_irq.sv",
       "tb/dsk_top_tb.sv"
     ],
-    "inc": [],
+    "inc": [
+      "tb"
+    ],
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -123,7 +126,8 @@
       "+test=start",
       "+test=collide",
       "+test=edges",
-      "+test=reference"
+      "+test=reference",
+      "+test=irq"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/checks/dsk_reset_x_tb.sv
+++ b/tb/checks/dsk_reset_x_tb.sv
@@ -11,7 +11,7 @@
     localparam realtime HCLK_PERIOD  = 4.0ns;
     localparam int      RESET_CYCLES = 8;
     localparam int      WATCH_CYCLES = 500;
-    localparam int      WATCHED      = 47;
+    localparam int      WATCHED      = 48;
 
     // ----------------------------------------------------------------------
     // Clocks and ports
@@ -31,6 +31,7 @@
     logic         hreadyout;
     logic [31:0]  hrdata;
     logic         hresp;
+    logic         hirq;
     logic [19:0]  scan_out;
 
     always #(CORE_PERIOD / 2) core_clk = !core_clk;
@@ -88,6 +89,7 @@
         .hreadyout   (hreadyout),
         .hrdata      (hrdata),
         .hresp       (hresp),
+        .hirq        (hirq),
         .scan_en     (1'b0),
         .test_mode   (1'b0),
         .scan_in     (20'd0),
@@ -99,7 +101,7 @@
     // ----------------------------------------------------------------------
 
     wire [WATCHED-1:0] watched = {
-        tap_ready, out_valid, hreadyout, hresp, scan_out,
+        tap_ready, out_valid, hreadyout, hresp, hirq, scan_out,
         dut.u_lane_xi.wr_start, dut.u_lane_xi.rd_run, dut.u_lane_xi.delay_load,
         dut.u_lane_xi.lane_enable, dut.u_lane_xi.out_valid,
         dut.u_lane_xq.wr_start, dut.u_lane_xq.rd_run, dut.u_lane_xq.delay_load,
@@ -125,6 +127,7 @@
         end
         names[bit_index--] = "hreadyout";
         names[bit_index--] = "hresp";
+        names[bit_index--] = "hirq";
         for (int chain = 19; chain >= 0; chain--) begin
             names[bit_index--] = $sformatf("scan_out[%0d]", chain);
         end
--- a/tb/dsk_tb_ahb.sv
+++ b/tb/dsk_tb_ahb.sv
@@ -138,6 +138,22 @@
         @(negedge hclk);
     endtask
 
+    // Reads of one address with an address phase in every cycle, from the
+    // falling edge at which the caller starts them to the one at which it
+    // ends them. Reads have no wait state.
+    function automatic void stream(input logic [11:0] address);
+        hsel   = 1'b1;
+        htrans = TRANS_NONSEQ;
+        haddr  = address;
+        hwrite = 1'b0;
+        hsize  = 3'd2;
+    endfunction
+
+    function automatic void stream_end();
+        hsel   = 1'b0;
+        htrans = TRANS_IDLE;
+    endfunction
+
     initial begin
         hsel = 1'b0;
         haddr = '0;
--- a/tb/dsk_tb_irq.sv
+++ b/tb/dsk_tb_irq.sv
@@ -0,0 +1,417 @@
+// ==========================================================================
+// dsk_tb_irq.sv
+// Slip interrupt monitor on the AHB port
+// ==========================================================================
+
+`timescale 1ns/1ps
+
+module dsk_tb_irq (
+    input  logic        hclk,
+    input  logic        hresetn,
+    input  logic        hsel,
+    input  logic [11:0] haddr,
+    input  logic [1:0]  htrans,
+    input  logic        hwrite,
+    input  logic [2:0]  hsize,
+    input  logic [31:0] hwdata,
+    input  logic        hready,
+    input  logic        hreadyout,
+    input  logic [31:0] hrdata,
+    input  logic        hresp,
+    input  logic        hirq
+);
+
+    import dsk_tb_pkg::*;
+
+    localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
+
+    // What the monitor knows of one slip flag in the STATUS copy. A rising
+    // or falling flag changes once, at an edge that the bench cannot see,
+    // and becomes set or clear when a STATUS read or hirq shows the change.
+    // Runs that do not follow the flags leave them open (FLAG_ANY).
+    localparam int FLAG_CLEAR   = 0;
+    localparam int FLAG_SET     = 1;
+    localparam int FLAG_RISING  = 2;
+    localparam int FLAG_FALLING = 3;
+    localparam int FLAG_ANY     = 4;
+
+    int flag_mode [4];
+
+    // ======================================================================
+    // Model state
+    // ======================================================================
+
+    // Bus inputs are taken at the rising edge, the slave's outputs and hirq
+    // at the falling edge in the middle of the cycle that they belong to.
+    bit          armed;
+    longint      edge_count;
+    bit          hresetn_now;
+    bit          hresetn_before;
+    logic [3:0]  enable;
+    logic [3:0]  enable_before;
+
+    bit          ready_sample;
+    bit          selectable;
+    bit          response_sample;
+    logic [31:0] read_sample;
+
+    bit          pending;
+    logic [11:0] pending_address;
+    bit          pending_write;
+    logic [2:0]  pending_size;
+    int          pending_cycles;
+
+    // Bounds on hirq in the cycle after the latest edge, and the flag that
+    // hirq shows alone in that cycle, if any
+    bit          expect_low;
+    bit          expect_high;
+    int          visible;
+    logic [3:0]  enable_used;
+
+    // Flags shown by hirq, each for the cycle before the edge it follows
+    bit          shown_valid [4];
+    bit          shown_value [4];
+
+    // The latest STATUS read, kept to learn whether its value was the last
+    // of the old flags
+    longint      read_edge;
+    logic [3:0]  read_flags;
+
+    realtime     rise_time;
+    realtime     negedge_time;
+    realtime     changed_time;
+
+    // ======================================================================
+    // Results for the runs
+    // ======================================================================
+
+    logic        level;
+    longint      change_edge;
+    longint      enable_edge;
+    int          rises;
+    int          falls;
+    int          status_reads;
+    int          enable_reads;
+    int          enable_writes;
+    int          hidden_writes;
+    int          first_cycle_reads;
+    int          last_cycle_reads;
+
+    // Edges at which the latest COMMIT write, the latest COMMIT read that
+    // showed bit 0 set and the latest STATUS read that showed each flag set
+    // ended their data phase
+    longint      commit_edge;
+    longint      busy_edge;
+    longint      set_read_edge [4];
+
+    // Flags that the bench holds as they are
+    function automatic void hold(input logic [3:0] flags);
+        for (int t = 0; t < 4; t++) begin
+            flag_mode[t] = flags[t] ? FLAG_SET : FLAG_CLEAR;
+        end
+    endfunction
+
+    function automatic void rising(input logic [3:0] flags);
+        for (int t = 0; t < 4; t++) begin
+            if (flags[t]) begin
+                flag_mode[t] = FLAG_RISING;
+            end
+        end
+    endfunction
+
+    function automatic void falling(input logic [3:0] flags);
+        for (int t = 0; t < 4; t++) begin
+            if (flags[t]) begin
+                flag_mode[t] = FLAG_FALLING;
+            end
+        end
+    endfunction
+
+    function automatic bit seen_set(input int trib);
+        return flag_mode[trib] == FLAG_SET;
+    endfunction
+
+    initial begin
+        armed = 1'b0;
+        edge_count = 0;
+        hresetn_now = 1'b0;
+        hresetn_before = 1'b0;
+        enable = 4'h0;
+        enable_before = 4'h0;
+        pending = 1'b0;
+        expect_low = 1'b0;
+        expect_high = 1'b0;
+        visible = -1;
+        enable_used = 4'h0;
+        read_edge = -1;
+        read_flags = 4'h0;
+        rise_time = 0.0;
+        negedge_time = 0.0;
+        changed_time = 0.0;
+        level = 1'b0;
+        change_edge = 0;
+        enable_edge = 0;
+        rises = 0;
+        falls = 0;
+        status_reads = 0;
+        enable_reads = 0;
+        enable_writes = 0;
+        hidden_writes = 0;
+        first_cycle_reads = 0;
+        last_cycle_reads = 0;
+        commit_edge = -1;
+        busy_edge = -1;
+        for (int t = 0; t < 4; t++) begin
+            flag_mode[t] = FLAG_ANY;
+            shown_valid[t] = 1'b0;
+            set_read_edge[t] = -1;
+        end
+    end
+
+    // ======================================================================
+    // Rising edge: transfers, IRQ_ENABLE and the bounds on hirq
+    // ======================================================================
+
+    task automatic transfer_end(output bit status_valid, output logic [3:0] status_flags);
+        bit word;
+        status_valid = 1'b0;
+        status_flags = 4'h0;
+        word = pending_size == 3'd2 && pending_address[1:0] == 2'b00;
+        if (pending_address[11:2] == REG_IRQ_ENABLE[11:2]) begin
+            if (word && response_sample) begin
+                fail($sformatf("IRQ_ENABLE %s gave ERROR", pending_write ? "write" : "read"));
+            end else if (word && pending_cycles != 1) begin
+                fail($sformatf("IRQ_ENABLE %s took %0d wait states, it has none", pending_write ? "write" : "read",
+                               pending_cycles - 1));
+            end else if (!word && !response_sample) begin
+                fail($sformatf("%s of size %0d at 0x%03h gave OKAY, expected ERROR", pending_write ? "write" : "read",
+                               pending_size, pending_address));
+            end
+        end
+        if (!word || response_sample) begin
+            return;
+        end
+        if (pending_address == REG_IRQ_ENABLE) begin
+            if (pending_write) begin
+                enable = hwdata[3:0];
+                enable_edge = edge_count;
+                enable_writes++;
+                for (int t = 0; t < 4; t++) begin
+                    if (flag_mode[t] == FLAG_RISING || flag_mode[t] == FLAG_FALLING) begin
+                        hidden_writes++;
+                        break;
+                    end
+                end
+            end else begin
+                enable_reads++;
+                if (read_sample !== {28'h0, enable_before}) begin
+                    fail($sformatf("IRQ_ENABLE reads 0x%08h, expected 0x%08h", read_sample, {28'h0, enable_before}));
+                end
+            end
+        end
+        if (pending_address == REG_COMMIT) begin
+            if (pending_write && hwdata[0]) begin
+                commit_edge = edge_count;
+            end
+            if (!pending_write && read_sample[0]) begin
+                busy_edge = edge_count;
+            end
+        end
+        if (pending_address == REG_STATUS && !pending_write) begin
+            status_valid = 1'b1;
+            status_flags = read_sample[7:4];
+        end
+    endtask
+
+    always @(posedge hclk) begin
+        bit         status_valid;
+        logic [3:0] status_flags;
+        bit         known [4];
+        bit         value [4];
+        bit         gate;
+        int         unknown;
+
+        edge_count++;
+        hresetn_before = hresetn_now;
+        hresetn_now = (hresetn === 1'b1);
+        if (!hresetn_now) begin
+            armed = 1'b1;
+        end
+
+        // Data phase that ends at this edge. A reset drops the transfer.
+        status_valid = 1'b0;
+        status_flags = 4'h0;
+        if (pending) begin
+            pending_cycles++;
+            if (!hresetn_now || !hresetn_before) begin
+                pending = 1'b0;
+            end else if (ready_sample) begin
+                transfer_end(status_valid, status_flags);
+                pending = 1'b0;
+            end
+        end
+
+        // Flags of the STATUS copy in the cycle before this edge
+        for (int t = 0; t < 4; t++) begin
+            known[t] = (flag_mode[t] == FLAG_CLEAR || flag_mode[t] == FLAG_SET);
+            value[t] = (flag_mode[t] == FLAG_SET);
+        end
+        if (status_valid) begin
+            for (int t = 0; t < 4; t++) begin
+                if (flag_mode[t] == FLAG_SET && !status_flags[t]) begin
+                    fail($sformatf("STATUS shows slip flag %0d clear, which the bench holds set", t));
+                end
+                if (flag_mode[t] == FLAG_CLEAR && status_flags[t]) begin
+                    fail($sformatf("STATUS shows slip flag %0d set, which the bench holds clear", t));
+                end
+                if (flag_mode[t] == FLAG_RISING && status_flags[t]) begin
+                    flag_mode[t] = FLAG_SET;
+                end
+                if (flag_mode[t] == FLAG_FALLING && !status_flags[t]) begin
+                    flag_mode[t] = FLAG_CLEAR;
+                end
+                known[t] = 1'b1;
+                value[t] = status_flags[t];
+            end
+
+            // First cycle of a new value: hirq showed the old one in the
+            // cycle before
+            for (int t = 0; t < 4; t++) begin
+                if (shown_valid[t] && shown_value[t] != status_flags[t]) begin
+                    first_cycle_reads++;
+                    break;
+                end
+            end
+        end
+
+        // hirq follows both registers one cycle later, and is low from the
+        // first edge that samples hresetn low until one cycle after the
+        // first that samples it high
+        gate = armed && hresetn_now && hresetn_before;
+        expect_low = 1'b0;
+        expect_high = 1'b0;
+        unknown = 0;
+        visible = -1;
+        for (int t = 0; t < 4; t++) begin
+            if (enable_before[t]) begin
+                if (known[t] && value[t]) begin
+                    expect_low = 1'b1;
+                end
+                if (!known[t] || value[t]) begin
+                    expect_high = 1'b1;
+                end
+                if (!known[t]) begin
+                    unknown++;
+                    visible = t;
+                end
+            end
+        end
+        expect_low = expect_low && gate;
+        expect_high = expect_high && gate;
+        enable_used = enable_before;
+        if (!gate || expect_low || unknown != 1) begin
+            visible = -1;
+        end
+
+        if (status_valid && gate) begin
+            status_reads++;
+            read_edge = edge_count;
+            read_flags = status_flags;
+            for (int t = 0; t < 4; t++) begin
+                if (status_flags[t]) begin
+                    set_read_edge[t] = edge_count;
+                end
+            end
+        end
+
+        // IRQ_ENABLE from this edge on, zero from the edge after one that
+        // samples hresetn low
+        if (!hresetn_before) begin
+            enable = 4'h0;
+        end
+
+        // Address phase taken at this edge
+        if (hresetn_now && hresetn_before && hsel && selectable && htrans[1]) begin
+            pending = 1'b1;
+            pending_address = haddr;
+            pending_write = hwrite;
+            pending_size = hsize;
+            pending_cycles = 0;
+        end
+        enable_before = enable;
+    end
+
+    // ======================================================================
+    // Falling edge: hirq against its bounds
+    // ======================================================================
+
+    always @(negedge hclk) begin
+        ready_sample = (hreadyout === 1'b1);
+        selectable = (hready === 1'b1);
+        response_sample = (hresp === 1'b1);
+        read_sample = hrdata;
+        if (armed) begin
+            check_level();
+        end
+        negedge_time = $realtime;
+    end
+
+    task automatic check_level();
+        bit shown;
+        if ($isunknown(hirq)) begin
+            fail("hirq is unknown after the AHB reset");
+        end
+        if (changed_time > negedge_time && changed_time != rise_time) begin
+            fail("hirq changed away from a rising edge of hclk");
+        end
+
+        shown = (hirq === 1'b1);
+        if (shown && !expect_high) begin
+            fail($sformatf("hirq is high, expected low (IRQ_ENABLE 0x%h, hresetn %0b at this edge and %0b at the one before)",
+                           enable_used, hresetn_now, hresetn_before));
+        end
+        if (!shown && expect_low) begin
+            fail($sformatf("hirq is low, expected high (IRQ_ENABLE 0x%h)", enable_used));
+        end
+
+        // The one flag that hirq shows alone
+        for (int t = 0; t < 4; t++) begin
+            shown_valid[t] = (t == visible);
+            shown_value[t] = shown;
+        end
+        if (visible >= 0) begin
+            if (flag_mode[visible] == FLAG_RISING && shown) begin
+                flag_mode[visible] = FLAG_SET;
+            end
+            if (flag_mode[visible] == FLAG_FALLING && !shown) begin
+                flag_mode[visible] = FLAG_CLEAR;
+            end
+
+            // Last cycle of the old value: the STATUS read one cycle
+            // earlier differs from the flag that hirq shows now
+            if (read_edge == edge_count - 1 && read_flags[visible] != shown) begin
+                last_cycle_reads++;
+            end
+        end
+
+        if (shown != level) begin
+            change_edge = edge_count;
+            if (shown) begin
+                rises++;
+            end else begin
+                falls++;
+            end
+        end
+        level = shown;
+    endtask
+
+    // hirq is a register output and moves only at a rising edge of hclk
+    always @(posedge hclk) begin
+        rise_time = $realtime;
+    end
+
+    always @(hirq) begin
+        changed_time = $realtime;
+    end
+
+endmodule
--- a/tb/dsk_tb_irq_run.svh
+++ b/tb/dsk_tb_irq_run.svh
@@ -0,0 +1,667 @@
+// ==========================================================================
+// dsk_tb_irq_run.svh
+// Slip interrupt run, included in the top-level testbench
+// ==========================================================================
+
+    // ======================================================================
+    // Slip interrupt
+    // ======================================================================
+
+    localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
+
+    dsk_tb_irq u_irq (
+        .hclk      (hclk),
+        .hresetn   (hresetn),
+        .hsel      (hsel),
+        .haddr     (haddr),
+        .htrans    (htrans),
+        .hwrite    (hwrite),
+        .hsize     (hsize),
+        .hwdata    (hwdata),
+        .hready    (hready),
+        .hreadyout (hreadyout),
+        .hrdata    (hrdata),
+        .hresp     (hresp),
+        .hirq      (hirq)
+    );
+
+    // A lane leaves the elastic margin by a creep of its clock, as in the
+    // drift run, and returns by the opposite creep over as many cycles
+    localparam int  SLIP_CYCLES   = 640;
+    localparam real SLIP_CREEP_NS = 0.008;
+    localparam int  POLL_CYCLES   = 1200;
+
+    // Latest hirq fall after a CLEAR and COMMIT, and after a core reset, in
+    // hclk edges
+    localparam int CLEAR_EDGES      = 12;
+    localparam int CORE_RESET_EDGES = 10;
+
+    // STATUS is watched this long after the lanes' out_valid returns from a
+    // reset, well beyond the start and realignment of section 5.1 and the
+    // copy's crossing
+    localparam int QUIET_CYCLES = 500;
+
+    int slip_cycles [4];
+    int irq_fall_edges;
+    int clear_falls;
+    int clear_latency_most;
+
+    task automatic irq_flags(output logic [3:0] flags);
+        logic [31:0] data;
+        reg_read(REG_STATUS, data);
+        flags = data[7:4];
+    endtask
+
+    // Reads STATUS until the flags under the mask take the given value. Some
+    // reads are one hclk cycle later, so that they meet the copy's edges in
+    // both phases of the two-cycle access.
+    task automatic irq_poll(input logic [3:0] mask, input logic [3:0] value, input int limit, input string what);
+        logic [3:0] flags;
+        longint     deadline;
+        deadline = core_cycle + limit;
+        do begin
+            if (random_below(2) == 1) begin
+                @(negedge hclk);
+            end
+            irq_flags(flags);
+        end while ((flags & mask) !== (value & mask) && core_cycle < deadline);
+        if ((flags & mask) !== (value & mask)) begin
+            fail($sformatf("%s: slip flags read 0x%h, expected 0x%h under mask 0x%h within %0d cycles",
+                           what, flags, value, mask, limit));
+        end
+    endtask
+
+    // Writes IRQ_ENABLE. hirq must take the new enables one cycle after the
+    // data phase ends.
+    task automatic irq_enable(input logic [31:0] data, input bit level, input string what);
+        bit previous;
+        previous = u_irq.level;
+        reg_write(REG_IRQ_ENABLE, data);
+        repeat (3) @(negedge hclk);
+        if (u_irq.level !== level) begin
+            fail($sformatf("%s: hirq is %0b after IRQ_ENABLE 0x%h, expected %0b", what, u_irq.level, data[3:0], level));
+        end else if (level != previous && u_irq.change_edge != u_irq.enable_edge + 1) begin
+            fail($sformatf("%s: hirq moved %0d hclk edges after the data phase of IRQ_ENABLE ended, expected 1",
+                           what, u_irq.change_edge - u_irq.enable_edge));
+        end
+    endtask
+
+    task automatic irq_slip_out(input int trib, input string what);
+        longint start;
+        check_mode[trib] = CHECK_IDLE;
+        start = core_cycle;
+        creep_ns[trib] = -SLIP_CREEP_NS;
+        irq_poll(4'(1 << trib), 4'(1 << trib), SLIP_CYCLES + 300, what);
+        while (core_cycle < start + SLIP_CYCLES) begin
+            cycles(1);
+        end
+        creep_ns[trib] = 0.0;
+        slip_cycles[trib] = int'(core_cycle - start);
+    endtask
+
+    task automatic irq_slip_back(input int trib);
+        creep_ns[trib] = SLIP_CREEP_NS;
+        cycles(slip_cycles[trib]);
+        creep_ns[trib] = 0.0;
+        check_seek(trib, core_cycle + 400, lock_offset[trib], 0);
+    endtask
+
+    // CLEAR and COMMIT. COMMIT is polled first, then STATUS is read in
+    // every cycle until the flags have fallen in the copy.
+    task automatic irq_clear(input logic [3:0] flags, input logic [3:0] remaining, input string what);
+        logic [31:0] data;
+        bit          error;
+        int          waits;
+        int          polls;
+        bit          high;
+        bit          fallen;
+        int          falls_before;
+        longint      latency;
+        longint      deadline;
+        high = u_irq.level;
+        falls_before = u_irq.falls;
+        reg_write(REG_CLEAR, {28'h0, flags});
+        u_irq.falling(flags);
+        settings_land(core_cycle, NEVER, 1'b0);
+        u_ahb.access(1'b1, REG_COMMIT, 3'd2, 32'h1, data, error, waits);
+        if (error) begin
+            fail("COMMIT write gave ERROR");
+        end
+        commit_writes++;
+        polls = 0;
+        do begin
+            reg_read(REG_COMMIT, data);
+            polls++;
+        end while (data[0] && polls < 200);
+        if (data[0]) begin
+            fail("COMMIT bit 0 stayed 1 for 200 reads");
+        end
+
+        @(negedge hclk);
+        u_ahb.stream(REG_STATUS);
+        deadline = core_cycle + POLL_CYCLES;
+        do begin
+            @(negedge hclk);
+            fallen = u_irq.pending && u_irq.pending_address == REG_STATUS && hrdata[7:4] === remaining;
+        end while (!fallen && core_cycle < deadline);
+        u_ahb.stream_end();
+        if (!fallen) begin
+            fail($sformatf("%s: slip flags read 0x%h, expected 0x%h within %0d cycles", what, hrdata[7:4], remaining,
+                           POLL_CYCLES));
+        end
+        repeat (2) @(negedge hclk);
+
+        // Latency from the end of the COMMIT's data phase. A flag that hirq
+        // does not show is held to the same bound through STATUS.
+        for (int t = 0; t < 4; t++) begin
+            if (flags[t] && u_irq.set_read_edge[t] >= u_irq.commit_edge + CLEAR_EDGES) begin
+                fail($sformatf("%s: STATUS showed flag %0d set %0d hclk edges after the COMMIT, %0d at most",
+                               what, t, u_irq.set_read_edge[t] - u_irq.commit_edge, CLEAR_EDGES - 1));
+            end
+        end
+        if (high && u_irq.level === 1'b0 && u_irq.falls == falls_before + 1) begin
+            latency = u_irq.change_edge - u_irq.commit_edge;
+            note($sformatf("%s: hirq fell %0d hclk edges after the COMMIT", what, latency));
+            if (latency > CLEAR_EDGES) begin
+                fail($sformatf("%s: hirq fell %0d hclk edges after the data phase of the COMMIT ended, %0d at most",
+                               what, latency, CLEAR_EDGES));
+            end
+            if (u_irq.busy_edge > u_irq.change_edge) begin
+                fail($sformatf("%s: COMMIT bit 0 read 1 %0d hclk edges after the COMMIT, after hirq fell at %0d",
+                               what, u_irq.busy_edge - u_irq.commit_edge, latency));
+            end
+            clear_falls++;
+            if (latency > clear_latency_most) begin
+                clear_latency_most = int'(latency);
+            end
+        end
+        for (int t = 0; t < tributaries; t++) begin
+            change_close(t, core_cycle + SETTLE_CYCLES);
+        end
+        u_irq.hold(remaining);
+    endtask
+
+    // ======================================================================
+    // Resets with an access in the first hclk cycle after them
+    // ======================================================================
+
+    // Core reset in mid-traffic. The release falls in the hclk cycle before
+    // the address phase of an IRQ_ENABLE read.
+    task automatic irq_core_reset(input int low_cycles, output logic [31:0] enable_read);
+        bit error;
+        int waits;
+        for (int t = 0; t < tributaries; t++) begin
+            mark_mode[t] = MARK_UNKNOWN;
+        end
+        @(negedge core_clk);
+        core_rst_n = 1'b0;
+        @(posedge core_clk);
+
+        // hclk edges from the first edge of the core reset until hirq is low
+        irq_fall_edges = -1;
+        fork
+            begin
+                int edges;
+                edges = 0;
+                while (hirq === 1'b1 && edges < 100) begin
+                    @(posedge hclk);
+                    edges++;
+                    #(0.1);
+                end
+                irq_fall_edges = edges;
+            end
+        join_none
+
+        for (int t = 0; t < tributaries; t++) begin
+            check_mode[t] = CHECK_QUIET;
+            check_relaxed[t] = 1'b0;
+        end
+        u_tap.ready_low_required = 1'b1;
+        u_tap.ready_pending = 1'b0;
+        u_tap.abort = 1'b1;
+        cycles(3);
+        for (int t = 0; t < tributaries; t++) begin
+            mark_mode[t] = MARK_INVALID;
+        end
+        cycles(low_cycles);
+        for (int t = 0; t < tributaries; t++) begin
+            mark_mode[t] = MARK_UNKNOWN;
+        end
+
+        @(posedge hclk);
+        fork
+            u_ahb.access(1'b0, REG_IRQ_ENABLE, 3'd2, 32'h0, enable_read, error, waits);
+            core_release(800);
+        join
+        if (error) begin
+            fail("the first IRQ_ENABLE read after the core reset gave ERROR");
+        end
+    endtask
+
+    // Lane reset of one lane. The release falls in the hclk cycle before the
+    // address phase of an IRQ_ENABLE read.
+    task automatic irq_lane_reset(input int trib, input int lane_cycles, output logic [31:0] enable_read);
+        longint reference;
+        bit     error;
+        int     waits;
+        reference = lock_offset[trib];
+        check_relaxed[trib] = 1'b1;
+        #(0.13 + 0.21 * real'(trib));
+        lane_rst_n[trib] = 1'b0;
+        cycles(5);
+        check_mode[trib] = CHECK_QUIET;
+        check_relaxed[trib] = 1'b0;
+        u_estimator.restart();
+        cycles(lane_cycles);
+
+        @(posedge hclk);
+        fork
+            u_ahb.access(1'b0, REG_IRQ_ENABLE, 3'd2, 32'h0, enable_read, error, waits);
+            begin
+                #(0.9);
+                lane_rst_n[trib] = 1'b1;
+            end
+        join
+        if (error) begin
+            fail($sformatf("the first IRQ_ENABLE read after the reset of lane %0d gave ERROR", trib));
+        end
+        check_seek(trib, core_cycle + 400, reference, 2);
+    endtask
+
+    // AHB reset, entered with hirq high. Its first transfer, whose address
+    // phase is on the first edge after the release, reads IRQ_ENABLE or
+    // writes it.
+    task automatic irq_ahb_reset(input int low_cycles, input bit first_write, input logic [31:0] first_data,
+                                 output logic [31:0] enable_read);
+        longint      release_cycle;
+        bit          error;
+        int          waits;
+        logic [31:0] data;
+        @(negedge hclk);
+        if (hirq !== 1'b1) begin
+            fail("hirq is low before the AHB reset, where the case needs it high");
+        end
+        hresetn = 1'b0;
+        @(posedge hclk);
+        #(0.1);
+        if (hirq !== 1'b0) begin
+            fail("hirq is high after the first edge that samples hresetn low");
+        end
+        repeat (low_cycles) @(negedge hclk);
+        hresetn = 1'b1;
+        @(posedge hclk);
+        #(0.1);
+        if (hirq !== 1'b0) begin
+            fail("hirq is high after the first edge that samples hresetn high");
+        end
+        release_cycle = core_cycle;
+
+        // Shadows back to reset values, then one transfer to the core
+        shadow_reset();
+        settings_land(release_cycle, release_cycle + RESET_TRANSFER_CYCLES, 1'b0);
+        control_prepare();
+        commit_writes = 0;
+
+        enable_read = 32'h0;
+        if (first_write) begin
+            u_ahb.access(1'b1, REG_IRQ_ENABLE, 3'd2, first_data, data, error, waits);
+        end else begin
+            u_ahb.access(1'b0, REG_IRQ_ENABLE, 3'd2, 32'h0, enable_read, error, waits);
+        end
+        if (error || waits != 0) begin
+            fail($sformatf("the first IRQ_ENABLE %s after hresetn gave %s with %0d wait states",
+                           first_write ? "write" : "read", error ? "ERROR" : "OKAY", waits));
+        end
+        control_followup();
+    endtask
+
+    // Reads STATUS from a reset until the lanes have realigned and QUIET_CYCLES
+    // after their out_valid has returned. The flags are held clear, so the
+    // monitor fails any flag that STATUS shows and any cycle of hirq high.
+    task automatic irq_quiet(input logic [3:0] lanes, input string what);
+        logic [3:0] flags;
+        logic [3:0] seen;
+        longint     valid_cycle;
+        bit         settled;
+        int         rises_before;
+        rises_before = u_irq.rises;
+        valid_cycle = NEVER;
+        settled = 1'b0;
+        fork
+            begin
+                wait_locked(4'hF, 1200, what);
+                wait_settled(4'hF, 4000, what);
+                settled = 1'b1;
+            end
+            begin
+                seen = 4'h0;
+                while ((seen & lanes) != lanes && !settled) begin
+                    @(posedge core_clk);
+                    seen |= out_valid;
+                end
+                valid_cycle = core_cycle;
+            end
+            begin
+                while (!settled || core_cycle < valid_cycle + QUIET_CYCLES) begin
+                    irq_flags(flags);
+                    if (flags !== 4'h0) begin
+                        fail($sformatf("%s: STATUS shows slip flags 0x%h, %0d cycles after out_valid returned",
+                                       what, flags, core_cycle - valid_cycle));
+                    end
+                end
+            end
+        join
+        if (u_irq.rises != rises_before) begin
+            fail($sformatf("%s: hirq rose with every flag enabled and none set", what));
+        end
+        note($sformatf("%s: no slip flag and hirq low until %0d cycles after out_valid returned",
+                       what, core_cycle - valid_cycle));
+    endtask
+
+    // Slip of a lane with STATUS read in every cycle. In the first cycle
+    // that shows the enabled flag hirq is still low, and hresetn falls at
+    // that falling edge, so the AHB reset is sampled on the edge after the
+    // one at which the copy took the flag.
+    task automatic irq_slip_reset(input int trib);
+        longint start;
+        longint release_cycle;
+        bit     caught;
+        check_mode[trib] = CHECK_IDLE;
+        start = core_cycle;
+        creep_ns[trib] = -SLIP_CREEP_NS;
+        caught = 1'b0;
+        @(negedge hclk);
+        u_ahb.stream(REG_STATUS);
+        while (!caught && core_cycle < start + SLIP_CYCLES + 300) begin
+            @(negedge hclk);
+            if (u_irq.pending && u_irq.pending_address == REG_STATUS && hrdata[4 + trib] === 1'b1
+                && hirq === 1'b0) begin
+                hresetn = 1'b0;
+                caught = 1'b1;
+            end
+        end
+        u_ahb.stream_end();
+        if (!caught) begin
+            fail($sformatf("slip of tributary %0d: no STATUS read showed its flag with hirq low", trib));
+            return;
+        end
+
+        // One cycle of AHB reset, then one transfer of the shadows
+        @(negedge hclk);
+        if (hirq !== 1'b0) begin
+            fail($sformatf("hirq rose at the edge that sampled hresetn low, one edge after the copy took flag %0d",
+                           trib));
+        end else begin
+            note($sformatf("slip of tributary %0d: hirq low with hresetn sampled low one edge after the copy took the flag",
+                           trib));
+        end
+        hresetn = 1'b1;
+        @(posedge hclk);
+        release_cycle = core_cycle;
+        shadow_reset();
+        settings_land(release_cycle, release_cycle + RESET_TRANSFER_CYCLES, 1'b0);
+        control_prepare();
+        commit_writes = 0;
+        control_followup();
+
+        while (core_cycle < start + SLIP_CYCLES) begin
+            cycles(1);
+        end
+        creep_ns[trib] = 0.0;
+        slip_cycles[trib] = int'(core_cycle - start);
+    endtask
+
+    // ======================================================================
+    // Run
+    // ======================================================================
+
+    task automatic run_irq();
+        logic [31:0] data;
+        logic [31:0] count_before;
+        logic [31:0] patterns [8];
+        logic [11:0] unmapped [7];
+        bit          error;
+        int          waits;
+        int          falls_before;
+        int          toggles;
+        longint      start;
+
+        patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'hFFFF_FFF0,
+                     32'h0000_0001, 32'h0000_0002, 32'h0000_0004, 32'h0000_0008};
+        unmapped = '{12'h09C, 12'h41C, 12'h81C, 12'h030, 12'h034, 12'h038, 12'h03C};
+        clear_falls = 0;
+        clear_latency_most = 0;
+
+        start_default(1'b0);
+        wait_settled(4'hF, 2000, "start");
+        reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
+        reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, "reset value of IRQ_ENABLE");
+        expect_status(4'hF, 4'h0, "after the start");
+        u_irq.hold(4'h0);
+
+        // Bits 3:0 alone are held and read back
+        for (int i = 0; i < 8; i++) begin
+            reg_write(REG_IRQ_ENABLE, patterns[i]);
+            reg_expect(REG_IRQ_ENABLE, patterns[i] & 32'hF, 32'hFFFFFFFF, "IRQ_ENABLE read-back");
+        end
+
+        // Writes elsewhere leave IRQ_ENABLE as it is, and IRQ_ENABLE writes
+        // reach no settings register and start no transfer
+        reg_read(REG_COMMIT, count_before);
+        reg_write(REG_IRQ_ENABLE, 32'h0000_000A);
+        reg_write(REG_CONTROL, CONTROL_RESET);
+        reg_write(REG_CLEAR, 32'h0000_0000);
+        reg_write(REG_BASE_DELAY, 32'(DELAY_RESET));
+        reg_write(REG_LOOP_GAIN, LOOP_GAIN_RESET);
+        reg_write(REG_ESTIMATOR, ESTIMATOR_RESET);
+        reg_write(REG_OVERRIDE + 12'd12, 32'h0000_0007);
+        reg_expect(REG_IRQ_ENABLE, 32'h0000_000A, 32'hFFFFFFFF, "IRQ_ENABLE after writes to other registers");
+        reg_write(REG_OVERRIDE + 12'd12, 32'h0000_0000);
+        reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF5);
+        check_register_shadows("after IRQ_ENABLE writes");
+        reg_expect(REG_LOOP_GAIN, shadow_gain, 32'hFFFFFFFF, "LOOP_GAIN after IRQ_ENABLE writes");
+        reg_expect(REG_CLEAR, shadow_clear, 32'hFFFFFFFF, "CLEAR after IRQ_ENABLE writes");
+        reg_expect(REG_COMMIT, count_before, 32'hFFFFFFFF, "COMMIT after IRQ_ENABLE writes");
+
+        // 0x01C takes 32-bit aligned transfers alone, and the addresses that
+        // alias it in part are still unmapped
+        reg_expect_error(1'b1, REG_IRQ_ENABLE, 3'd1, "16-bit write of IRQ_ENABLE");
+        reg_expect_error(1'b1, REG_IRQ_ENABLE, 3'd0, "8-bit write of IRQ_ENABLE");
+        reg_expect_error(1'b0, REG_IRQ_ENABLE, 3'd0, "8-bit read of IRQ_ENABLE");
+        reg_expect_error(1'b1, REG_IRQ_ENABLE + 12'd1, 3'd2, "unaligned write");
+        reg_expect_error(1'b1, REG_IRQ_ENABLE + 12'd2, 3'd2, "unaligned write");
+        reg_expect_error(1'b0, REG_IRQ_ENABLE + 12'd3, 3'd2, "unaligned read");
+        for (int i = 0; i < 7; i++) begin
+            reg_expect_error(1'b0, unmapped[i], 3'd2, "unmapped address");
+            reg_expect_error(1'b1, unmapped[i], 3'd2, "unmapped address");
+        end
+        reg_expect(REG_IRQ_ENABLE, 32'h0000_0005, 32'hFFFFFFFF, "IRQ_ENABLE after ERROR writes");
+
+        // Each tributary's slip raises hirq through its own enable alone,
+        // and hirq falls when the flag is disabled or cleared
+        for (int t = 0; t < tributaries; t++) begin
+            irq_enable(32'(4'hF & ~(4'h1 << t)), 1'b0, $sformatf("tributary %0d masked", t));
+            u_irq.rising(4'(1 << t));
+            irq_slip_out(t, $sformatf("slip of tributary %0d", t));
+            if (u_irq.level !== 1'b0) begin
+                fail($sformatf("hirq rose for tributary %0d, whose enable is clear", t));
+            end
+            irq_slip_back(t);
+            wait_locked(4'hF, 600, $sformatf("tributary %0d back in the margin", t));
+            expect_status(4'hF, 4'(1 << t), $sformatf("after the slip of tributary %0d", t));
+            u_irq.hold(4'(1 << t));
+            irq_enable(32'(1 << t), 1'b1, $sformatf("tributary %0d enabled", t));
+            irq_enable(32'h0, 1'b0, $sformatf("tributary %0d disabled", t));
+            irq_enable(32'hF, 1'b1, $sformatf("every tributary enabled with flag %0d set", t));
+            irq_clear(4'(1 << t), 4'h0, $sformatf("CLEAR of flag %0d", t));
+            if (u_irq.level !== 1'b0) begin
+                fail($sformatf("hirq is high after flag %0d was cleared", t));
+            end
+        end
+
+        // XQ slips while IRQ_ENABLE is written back to back, with and
+        // without XQ's bit in turn, so that writes meet the flag's arrival
+        // in the STATUS copy
+        irq_enable(32'h0, 1'b0, "before the toggles");
+        u_irq.rising(4'h2);
+        check_mode[1] = CHECK_IDLE;
+        start = core_cycle;
+        creep_ns[1] = -SLIP_CREEP_NS;
+        toggles = 0;
+        while ((!u_irq.seen_set(1) || toggles % 16 != 0) && core_cycle < start + SLIP_CYCLES + 300) begin
+            reg_write(REG_IRQ_ENABLE, (toggles % 2 == 0) ? 32'h2 : 32'h0);
+            toggles++;
+        end
+        if (!u_irq.seen_set(1)) begin
+            fail("hirq never showed the slip of XQ while IRQ_ENABLE was toggled");
+        end
+        while (core_cycle < start + SLIP_CYCLES) begin
+            cycles(1);
+        end
+        creep_ns[1] = 0.0;
+        slip_cycles[1] = int'(core_cycle - start);
+        irq_poll(4'hF, 4'h2, POLL_CYCLES, "XQ outside the margin");
+        u_irq.hold(4'h2);
+        irq_enable(32'h2, 1'b1, "XQ enabled after the toggles");
+
+        // CLEAR of XQ while it is outside the margin leaves its flag set.
+        // IRQ_ENABLE written while that transfer is in flight is not held,
+        // and the settings write after it is.
+        reg_write(REG_CLEAR, 32'h2);
+        settings_land(core_cycle, NEVER, 1'b0);
+        u_ahb.access(1'b1, REG_COMMIT, 3'd2, 32'h1, data, error, waits);
+        commit_writes++;
+        reg_write(REG_IRQ_ENABLE, 32'h0);
+        u_ahb.access(1'b1, REG_LOOP_GAIN, 3'd2, LOOP_GAIN_RESET, data, error, waits);
+        shadow_store(REG_LOOP_GAIN, LOOP_GAIN_RESET);
+        if (waits == 0) begin
+            fail("the transfer ended before the IRQ_ENABLE write, which was to meet it");
+        end
+        if (u_irq.level !== 1'b0 || u_irq.change_edge != u_irq.enable_edge + 1) begin
+            fail("hirq did not fall one cycle after IRQ_ENABLE was cleared during a transfer");
+        end
+        do begin
+            reg_read(REG_COMMIT, data);
+        end while (data[0] && core_cycle < start + SLIP_CYCLES + 2000);
+        irq_enable(32'h2, 1'b1, "XQ enabled after its CLEAR while outside the margin");
+        expect_status(4'hF, 4'h2, "after XQ's CLEAR while it is outside the margin");
+
+        // YI slips too, shown alone by hirq through its own enable
+        irq_enable(32'h4, 1'b0, "YI enabled alone");
+        u_irq.rising(4'h4);
+        irq_slip_out(2, "slip of YI");
+        irq_enable(32'h6, 1'b1, "XQ and YI enabled");
+        fork
+            irq_slip_back(1);
+            irq_slip_back(2);
+        join
+        wait_locked(4'hF, 600, "XQ and YI back in the margin");
+
+        // hirq stays high while another enabled flag is set
+        falls_before = u_irq.falls;
+        irq_clear(4'h2, 4'h4, "CLEAR of XQ with YI set");
+        if (u_irq.level !== 1'b1 || u_irq.falls != falls_before) begin
+            fail("hirq fell when XQ was cleared with YI's flag set and enabled");
+        end
+
+        // Lane reset of YI: IRQ_ENABLE, the flags and hirq stay as they were
+        irq_lane_reset(2, 60, data);
+        if (data !== 32'h6) begin
+            fail($sformatf("IRQ_ENABLE reads 0x%08h right after the reset of lane 2, expected 0x00000006", data));
+        end
+        wait_locked(4'hF, 600, "restart of YI");
+        wait_settled(4'hF, 2000, "restart of YI");
+        expect_status(4'hF, 4'h4, "after the restart of YI");
+        if (u_irq.level !== 1'b1 || u_irq.falls != falls_before) begin
+            fail("hirq fell during the reset of lane 2");
+        end
+
+        // Core reset: the flags clear and hirq falls, IRQ_ENABLE stays
+        u_irq.falling(4'h4);
+        irq_core_reset(12, data);
+        if (data !== 32'h6) begin
+            fail($sformatf("IRQ_ENABLE reads 0x%08h right after the core reset, expected 0x00000006", data));
+        end
+        wait (irq_fall_edges >= 0);
+        if (irq_fall_edges < 1 || irq_fall_edges > CORE_RESET_EDGES) begin
+            fail($sformatf("hirq fell %0d hclk edges after the core reset's first edge, %0d at most", irq_fall_edges,
+                           CORE_RESET_EDGES));
+        end
+        note($sformatf("hirq fell %0d hclk edges after the core reset's first edge", irq_fall_edges));
+        wait_locked(4'hF, 1200, "core reset");
+        check_offsets_agree("core reset");
+        wait_settled(4'hF, 4000, "core reset");
+        expect_status(4'hF, 4'h0, "after the core reset");
+        u_irq.hold(4'h0);
+
+        // Neither reset sets a flag, with every flag enabled
+        irq_enable(32'hF, 1'b0, "every tributary enabled with no flag set");
+        irq_lane_reset(0, 50, data);
+        if (data !== 32'hF) begin
+            fail($sformatf("IRQ_ENABLE reads 0x%08h right after the reset of lane 0, expected 0x0000000F", data));
+        end
+        irq_quiet(4'h1, "restart of XI");
+        expect_status(4'hF, 4'h0, "after the restart of XI");
+        irq_core_reset(16, data);
+        if (data !== 32'hF) begin
+            fail($sformatf("IRQ_ENABLE reads 0x%08h right after a core reset, expected 0x0000000F", data));
+        end
+        irq_quiet(4'hF, "core reset with every flag clear");
+        check_offsets_agree("core reset with every flag clear");
+        expect_status(4'hF, 4'h0, "after the core reset with every flag clear");
+
+        // YQ slips with its own enable and stays outside the margin. The AHB
+        // reset one edge after its flag reached the copy keeps hirq low.
+        irq_enable(32'h8, 1'b0, "YQ enabled alone");
+        u_irq.rising(4'h8);
+        irq_slip_reset(3);
+        irq_poll(4'hF, 4'h8, POLL_CYCLES, "YQ's flag in the STATUS copy after the AHB reset");
+        irq_enable(32'h8, 1'b1, "YQ enabled again after the AHB reset");
+        u_irq.hold(4'h8);
+        if (u_irq.level !== 1'b1) begin
+            fail("hirq is low with YQ's flag set and enabled");
+        end
+
+        // AHB reset of four cycles, then the first transfer reads IRQ_ENABLE.
+        // The copy shows the flag again, and hirq waits for its enable.
+        u_irq.rising(4'h8);
+        irq_ahb_reset(4, 1'b0, 32'h0, data);
+        if (data !== 32'h0) begin
+            fail($sformatf("IRQ_ENABLE reads 0x%08h in the first transfer after the AHB reset, expected 0", data));
+        end
+        irq_poll(4'hF, 4'h8, POLL_CYCLES, "YQ's flag in the STATUS copy after the AHB reset");
+        if (u_irq.level !== 1'b0) begin
+            fail("hirq rose after the AHB reset before IRQ_ENABLE was written");
+        end
+        irq_enable(32'h8, 1'b1, "YQ enabled after the AHB reset");
+
+        // AHB reset of one cycle, then the first transfer writes IRQ_ENABLE.
+        // hirq rises once the refreshed copy shows the flag.
+        u_irq.rising(4'h8);
+        irq_ahb_reset(1, 1'b1, 32'h8, data);
+        irq_poll(4'hF, 4'h8, POLL_CYCLES, "YQ's flag in the STATUS copy after a one-cycle AHB reset");
+        repeat (3) @(negedge hclk);
+        if (u_irq.level !== 1'b1) begin
+            fail("hirq is low after a one-cycle AHB reset with YQ's flag set and enabled");
+        end
+        reg_expect(REG_IRQ_ENABLE, 32'h8, 32'hFFFFFFFF, "IRQ_ENABLE written in the first transfer after the AHB reset");
+
+        irq_slip_back(3);
+        wait_locked(4'hF, 600, "YQ back in the margin");
+        irq_clear(4'h8, 4'h0, "CLEAR of YQ");
+        irq_enable(32'h0, 1'b0, "every enable clear");
+
+        // The latency rule must have met the flags' edges from both sides
+        note($sformatf("hirq rose %0d and fell %0d times, %0d STATUS reads checked, %0d on the first cycle of a new flag and %0d on the last of an old one, IRQ_ENABLE read %0d and written %0d times, %0d writes while a flag changed",
+                       u_irq.rises, u_irq.falls, u_irq.status_reads, u_irq.first_cycle_reads, u_irq.last_cycle_reads,
+                       u_irq.enable_reads, u_irq.enable_writes, u_irq.hidden_writes));
+        if (u_irq.first_cycle_reads == 0 || u_irq.last_cycle_reads == 0) begin
+            fail("no STATUS read fell on both sides of a flag's edge in the copy, so hirq's latency was not pinned");
+        end
+        note($sformatf("hirq fell at most %0d hclk edges after the COMMIT in %0d clears", clear_latency_most,
+                       clear_falls));
+        if (clear_falls == 0) begin
+            fail("no CLEAR and COMMIT brought hirq down, so the latency bound was not checked");
+        end
+        cycles(300);
+    endtask
--- a/tb/dsk_tb_pkg.sv
+++ b/tb/dsk_tb_pkg.sv
@@ -25,7 +25,7 @@
     localparam logic [11:0] REG_CORRECTION = 12'h060;
     localparam logic [11:0] REG_LAG        = 12'h070;
 
-    localparam logic [31:0] ID_VALUE         = 32'h44534B01;
+    localparam logic [31:0] ID_VALUE         = 32'h44534B02;
     localparam logic [31:0] CONTROL_RESET    = 32'h000000F1;
     localparam logic [31:0] LOOP_GAIN_RESET  = 32'h00000408;
     localparam logic [31:0] ESTIMATOR_RESET  = 32'h00300211;
--- a/tb/dsk_top_tb.sv
+++ b/tb/dsk_top_tb.sv
@@ -40,6 +40,7 @@
     logic         hreadyout;
     logic [31:0]  hrdata;
     logic         hresp;
+    logic         hirq;
     logic         scan_en;
     logic         test_mode;
     logic [19:0]  scan_in;
@@ -85,6 +86,7 @@
         .hreadyout   (hreadyout),
         .hrdata      (hrdata),
         .hresp       (hresp),
+        .hirq        (hirq),
         .scan_en     (scan_en),
         .test_mode   (test_mode),
         .scan_in     (scan_in),
@@ -2058,7 +2060,7 @@
         int          waits;
         logic [11:0] unmapped [6];
         logic [11:0] read_only [6];
-        unmapped[0] = 12'h01C;
+        unmapped[0] = 12'h09C;
         unmapped[1] = 12'h030;
         unmapped[2] = 12'h048;
         unmapped[3] = 12'h04C;
@@ -2825,6 +2827,8 @@
         cycles(300);
     endtask
 
+    `include "dsk_tb_irq_run.svh"
+
     // ======================================================================
     // Main
     // ======================================================================
@@ -2947,6 +2951,7 @@
             "collide":   run_collide();
             "edges":     run_edges();
             "reference": run_reference();
+            "irq":       run_irq();
             default:     fail($sformatf("unknown test %s", test));
         endcase
 
