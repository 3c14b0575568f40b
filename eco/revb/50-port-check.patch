--- a/rtl/acq_sram_port_check.sv
+++ b/rtl/acq_sram_port_check.sv
@@ -9,14 +9,22 @@
   // Sampled at the falling edge of clk, port_clk shows whether the gate passed the rising edge just
   // before, and select_n is the select that the macro takes at the next rising edge.
 
+  // The gate latches its test enable while clk is low, so the edge just passed was opened by the
+  // value before it. scan_en may change in the high phase before the falling edge.
+  logic test_enable_taken;
+
+  always_ff @(posedge clk) begin
+    test_enable_taken <= scan_en;
+  end
+
   // an access is closed by the next edge
   property closing_edge;
     @(negedge clk) (!$past(select_n) && port_clk) |=> port_clk;
   endproperty
 
-  // outside reset and scan, only selected edges and the one after each pass
+  // outside reset and test-enabled edges, only selected edges and the one after each pass
   property needed_edges_only;
-    @(negedge clk) disable iff (scan_en || !rst_n)
+    @(negedge clk) disable iff (test_enable_taken || !rst_n)
       port_clk |-> (!$past(select_n) || (!$past(select_n, 2) && $past(port_clk)) || !$past(rst_n) || !$past(rst_n, 2));
   endproperty
 
