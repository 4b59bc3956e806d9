--- a/rtl/polar_tx_clkrst.v
+++ b/rtl/polar_tx_clkrst.v
@@ -77,9 +77,13 @@
   wire qtr_enable  = (div_count == 2'd0);
 
   // root gates
+  // root_enable powers up unknown, and at 0 the clk_tx gate would drop the
+  // first edge of a reset applied at power-up, which then reaches the
+  // domains one edge late. The gate is also held open while tx_rst_n is low,
+  // as every gate is in its domain's reset.
   clock_gate u_gate_tx (
     .clk         (clk_tx_root),
-    .enable      (root_enable),
+    .enable      (root_enable | !tx_rst_n),
     .test_enable (scan_en),
     .gated_clk   (clk_tx_gated)
   );
