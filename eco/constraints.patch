--- a/constraints/dsk_top_func.sdc
+++ b/constraints/dsk_top_func.sdc
@@ -9,9 +9,20 @@
 # ---- Clocks ----------------------------------------------------------------
 
 create_clock -name core_clk -period $period [get_ports core_clk]
+
+# The lanes' regfiles write on the fall of their lane clock, whose duty
+# cycle may lie anywhere from 45% to 55%. As in the lane's own constraints,
+# the waveform gives the shortest high phase to the checks that read the
+# early fall, and a late source latency on the fall alone gives the
+# shortest low phase to those that read the late fall. Only flat timing
+# sees these paths, because the lane's views have none.
+set lane_phase [expr {0.45 * $period}]
 for {set t 0} {$t < 4} {incr t} {
-    create_clock -name lane_clk$t -period $period [get_ports lane_clk$t]
+    create_clock -name lane_clk$t -period $period -waveform [list 0 $lane_phase] [get_ports lane_clk$t]
+    set_clock_latency -source -fall -early 0 [get_clocks lane_clk$t]
+    set_clock_latency -source -fall -late [expr {$period - 2 * $lane_phase}] [get_clocks lane_clk$t]
 }
+
 create_clock -name hclk -period $hclk_period [get_ports hclk]
 set_clock_uncertainty -setup 25 [get_clocks {core_clk lane_clk*}]
 set_clock_uncertainty -setup 100 [get_clocks hclk]
@@ -123,7 +134,7 @@
 set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
 set_input_delay {*}$hclk_edge -max 2000 $ahb_inputs
 set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
-set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
+set ahb_outputs [get_ports {hreadyout hrdata[*] hresp hirq}]
 set_output_delay {*}$hclk_edge -max 2000 $ahb_outputs
 set_output_delay {*}$hclk_edge -min 0 $ahb_outputs
 
--- a/constraints/dsk_top_shift.sdc
+++ b/constraints/dsk_top_shift.sdc
@@ -72,7 +72,7 @@
 set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[18]}]
 set_input_delay {*}$hclk_edge -max $half_period $ahb_inputs
 set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
-set ahb_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[18]}]
+set ahb_outputs [get_ports {hreadyout hrdata[*] hresp hirq scan_out[18]}]
 set_output_delay {*}$hclk_edge -max $half_period $ahb_outputs
 set_output_delay {*}$hclk_edge -min 0 $ahb_outputs
 
