--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,4 +1,6 @@
-module reset_sync (
+module reset_sync #(
+  parameter bit SyncAssertion = 1'b0
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
@@ -7,10 +9,11 @@
 
   logic released;
 
+  // with SyncAssertion the pin is sampled, and the output falls at an edge too
   sync_cell u_release (
     .clk  (clk),
-    .rst_n(rst_n),
-    .d    (1'b1),
+    .rst_n(SyncAssertion ? 1'b1 : rst_n),
+    .d    (SyncAssertion ? rst_n : 1'b1),
     .q    (released)
   );
 
--- a/rtl/sched_top.sv
+++ b/rtl/sched_top.sv
@@ -270,7 +270,12 @@
   // The ingress write sides and the fab half of config_sync are reset by
   // either pin, so AxREADY drops at once on a sched_clk reset too. Their sched
   // halves follow through the handshake instead.
-  reset_sync u_sched_reset_sync (
+  // The PHYs, the data path and the safety controller sample the sched_clk
+  // domain's ports and are not reset with it, so that reset is asserted at a
+  // sched_clk edge as well. A port then shows a whole command or idle.
+  reset_sync #(
+    .SyncAssertion(1'b1)
+  ) u_sched_reset_sync (
     .clk       (sched_clock),
     .rst_n     (sched_rst_n),
     .test_mode (test_mode),
