--- a/rtl/dsk_top_pkg.sv
+++ b/rtl/dsk_top_pkg.sv
@@ -37,7 +37,7 @@
     // Register map, word index haddr[6:2]
     // ----------------------------------------------------------------------
 
-    localparam logic [31:0] BLOCK_ID = 32'h44534B01;
+    localparam logic [31:0] BLOCK_ID = 32'h44534B02;
 
     localparam logic [4:0] REG_ID          = 5'd0;
     localparam logic [4:0] REG_CONTROL     = 5'd1;
@@ -46,6 +46,7 @@
     localparam logic [4:0] REG_BASE_DELAY  = 5'd4;
     localparam logic [4:0] REG_LOOP_GAIN   = 5'd5;
     localparam logic [4:0] REG_ESTIMATOR   = 5'd6;
+    localparam logic [4:0] REG_IRQ_ENABLE  = 5'd7;
     localparam logic [4:0] REG_OVERRIDE    = 5'd8;
     localparam logic [4:0] REG_STATUS      = 5'd16;
     localparam logic [4:0] REG_SNAPSHOTS   = 5'd17;
--- a/rtl/dsk_ahb_slave.sv
+++ b/rtl/dsk_ahb_slave.sv
@@ -18,6 +18,7 @@
     output logic        hreadyout,
     output logic [31:0] hrdata,
     output logic        hresp,
+    output logic        irq,
     input  logic        scan_en,
     output settings_t   shadow,
     output logic        settings_request,
@@ -71,6 +72,11 @@
     logic        status_clk;
     status_t     status;
 
+    logic        irq_write;
+    logic        irq_gate_enable;
+    logic        irq_clk;
+    logic [3:0]  irq_enable;
+
     logic [LANES-1:0]                          override_enable;
     logic [LANES-1:0][DELAY_WIDTH-1:0]         override_delay;
     logic [LANES-1:0]                          override_enable_next;
@@ -127,8 +133,8 @@
 
     always_comb begin
         case (index)
-            5'd7, 5'd12, 5'd13, 5'd14, 5'd15, 5'd18, 5'd19: mapped = 1'b0;
-            default:                                         mapped = haddr[11:7] == '0;
+            5'd12, 5'd13, 5'd14, 5'd15, 5'd18, 5'd19: mapped = 1'b0;
+            default:                                   mapped = haddr[11:7] == '0;
         endcase
     end
 
@@ -139,7 +145,7 @@
         endcase
     end
 
-    assign writable = settings_index || index == REG_COMMIT;
+    assign writable = settings_index || index == REG_COMMIT || index == REG_IRQ_ENABLE;
     assign legal    = mapped && hsize == 3'b010 && haddr[1:0] == 2'b00 && (writable || !hwrite);
 
     always_ff @(posedge hclk) begin
@@ -336,6 +342,36 @@
     end
 
     // ----------------------------------------------------------------------
+    // Slip interrupt
+    // ----------------------------------------------------------------------
+
+    // A write to IRQ_ENABLE takes effect at once and is never stalled,
+    // because the core does not read the register.
+    assign irq_write       = write_now && data_index == REG_IRQ_ENABLE;
+    assign irq_gate_enable = irq_write || ahb_reset;
+
+    dsk_clock_gate u_irq_gate (
+        .clk       (hclk),
+        .enable    (irq_gate_enable),
+        .scan_en   (scan_en),
+        .gated_clk (irq_clk)
+    );
+
+    always_ff @(posedge irq_clk) begin
+        if (ahb_reset) begin
+            irq_enable <= '0;
+        end else begin
+            irq_enable <= hwdata[3:0];
+        end
+    end
+
+    // hresetn is read here as well as ahb_reset, so that the interrupt
+    // falls on the first edge at which the AHB reset is sampled.
+    always_ff @(posedge hclk) begin
+        irq <= hresetn && !ahb_reset && |(status.slip & irq_enable);
+    end
+
+    // ----------------------------------------------------------------------
     // Read data
     // ----------------------------------------------------------------------
 
@@ -385,6 +421,9 @@
                 hrdata[11:8]  = shadow.snapshot_wait;
                 hrdata[21:16] = shadow.span;
             end
+            REG_IRQ_ENABLE: begin
+                hrdata[3:0] = irq_enable;
+            end
             REG_STATUS: begin
                 hrdata[3:0]  = status.running;
                 hrdata[7:4]  = status.slip;
--- a/rtl/dsk_top.sv
+++ b/rtl/dsk_top.sv
@@ -42,6 +42,7 @@
     output logic         hreadyout,
     output logic [31:0]  hrdata,
     output logic         hresp,
+    output logic         hirq,
     input  logic         scan_en,
     input  logic         test_mode,
     input  logic [19:0]  scan_in,
@@ -286,6 +287,7 @@
         .hreadyout            (hreadyout),
         .hrdata               (hrdata),
         .hresp                (hresp),
+        .irq                  (hirq),
         .scan_en              (scan_en),
         .shadow               (shadow),
         .settings_request     (settings_request),
