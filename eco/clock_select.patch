--- rtl/clk_ctrl.sv
+++ rtl/clk_ctrl.sv
@@ -33,6 +33,9 @@
   logic smp_enable_h;
   logic either_reset_off;
   logic divide_q;
+  logic cfg_test_off;
+  logic cfg_scan_inverted;
+  logic divided_inverted;
   logic unused_core_enables;
 
   // Core clock mux
@@ -76,12 +79,31 @@
     divide_q <= either_reset_off && !divide_q;
   end
 
-  // Define cfg_clk on this cell, not on the divider flop
-  sg13g2_mux2_2 u_cfg_mux (
-    .A0 (divide_q),
-    .A1 (scan_clk),
-    .S  (test_mode),
-    .X  (cfg_clk)
+  // Select scan_clk in test mode
+  // Two NAND stages carry the divider to cfg_clk, and cfg_clk is defined on
+  // the second one, not on the divider flop. Each NAND's slow fall comes on
+  // another edge of the divider, so that they cancel.
+  sg13g2_inv_1 u_cfg_test_off (
+    .A (test_mode),
+    .Y (cfg_test_off)
+  );
+
+  sg13g2_nand2_1 u_cfg_scan_gate (
+    .A (scan_clk),
+    .B (test_mode),
+    .Y (cfg_scan_inverted)
+  );
+
+  sg13g2_nand2_1 u_cfg_gate (
+    .A (divide_q),
+    .B (cfg_test_off),
+    .Y (divided_inverted)
+  );
+
+  sg13g2_nand2_2 u_cfg_select (
+    .A (divided_inverted),
+    .B (cfg_scan_inverted),
+    .Y (cfg_clk)
   );
 
   // Reset synchronizers
--- rtl/clock_mux.sv
+++ rtl/clock_mux.sv
@@ -13,9 +13,18 @@
 
   logic request_n;
   logic request_h;
-  logic gated_n;
-  logic gated_h;
+  logic test_off;
+  logic scan_inverted;
+  logic guard_n;
+  logic guard_h;
+  logic gated_n_inverted;
+  logic gated_h_inverted;
   logic merged;
+  logic merged_delayed_inverted;
+  logic merged_delayed;
+  logic merged_inverted;
+  logic selected;
+  logic drive_inverted;
 
   // Start a branch only once the other one is off
   assign request_n = !select_h && !enable_h;
@@ -39,32 +48,92 @@
     .q     (enable_h)
   );
 
-  // Gate each source while its clock is low
-  sg13g2_lgcp_1 u_gate_n (
-    .CLK  (source_n),
-    .GATE (enable_n),
-    .GCLK (gated_n)
+  // Decode test mode
+  sg13g2_inv_1 u_test_off (
+    .A (test_mode),
+    .Y (test_off)
+  );
+
+  sg13g2_nand2_1 u_scan_gate (
+    .A (scan_clk),
+    .B (test_mode),
+    .Y (scan_inverted)
+  );
+
+  // Hold each enable while its source is high
+  // The guard latches take the place of integrated clock gates, so that every
+  // stage from a source to the tree's root is an inverting gate. The stages
+  // come in pairs, each NAND whose output falls with a rising source followed
+  // by one whose output falls with a falling source, so that the rise and fall
+  // delays of the path cancel and each pulse keeps its width. test_mode clears
+  // both latches at once, whatever the sources do.
+  sg13g2_dllrq_1 u_guard_n (
+    .D       (enable_n),
+    .GATE_N  (source_n),
+    .RESET_B (test_off),
+    .Q       (guard_n)
+  );
+
+  sg13g2_dllrq_1 u_guard_h (
+    .D       (enable_h),
+    .GATE_N  (source_h),
+    .RESET_B (test_off),
+    .Q       (guard_h)
+  );
+
+  // Gate each source
+  sg13g2_nand2_1 u_gate_n (
+    .A (source_n),
+    .B (guard_n),
+    .Y (gated_n_inverted)
+  );
+
+  sg13g2_nand2_2 u_gate_h (
+    .A (source_h),
+    .B (guard_h),
+    .Y (gated_h_inverted)
   );
 
-  sg13g2_lgcp_1 u_gate_h (
-    .CLK  (source_h),
-    .GATE (enable_h),
-    .GCLK (gated_h)
+  // Merge the branches
+  sg13g2_nand2_2 u_branch_merge (
+    .A (gated_n_inverted),
+    .B (gated_h_inverted),
+    .Y (merged)
   );
 
-  // Merge the branches
-  sg13g2_or2_2 u_merge (
-    .A (gated_n),
-    .B (gated_h),
-    .X (merged)
+  // Delay to the released insertion
+  sg13g2_inv_1 u_delay_1 (
+    .A (merged),
+    .Y (merged_delayed_inverted)
+  );
+
+  sg13g2_inv_2 u_delay_2 (
+    .A (merged_delayed_inverted),
+    .Y (merged_delayed)
+  );
+
+  // Block the merged clock in test mode and take scan_clk
+  sg13g2_nand2_2 u_test_gate (
+    .A (test_off),
+    .B (merged_delayed),
+    .Y (merged_inverted)
+  );
+
+  sg13g2_nand2_2 u_test_select (
+    .A (merged_inverted),
+    .B (scan_inverted),
+    .Y (selected)
+  );
+
+  // Drive the tree's root
+  sg13g2_inv_4 u_root_drive_1 (
+    .A (selected),
+    .Y (drive_inverted)
   );
 
-  // Take scan_clk in test mode
-  sg13g2_mux2_2 u_test_mux (
-    .A0 (merged),
-    .A1 (scan_clk),
-    .S  (test_mode),
-    .X  (clk_out)
+  sg13g2_inv_4 u_root_drive_2 (
+    .A (drive_inverted),
+    .Y (clk_out)
   );
 
 endmodule
