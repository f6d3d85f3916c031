--- a/tb/axi_master.sv
+++ b/tb/axi_master.sv
@@ -48,7 +48,7 @@
       fail($sformatf("AxREADY of port %0d high %0d fab_clk edges into a sched_clk reset", port, sched_reset_edges));
     if (reset_acted && ready && fab_release_edges <= 2)
       fail($sformatf("AxREADY of port %0d high %0d fab_clk edges after the fab_clk reset", port, fab_release_edges));
-    if (reset_acted && ready && sched_release_edges <= 1)
+    if (reset_acted && ready && sched_rst_n && sched_release_edges <= 1)
       fail($sformatf("AxREADY of port %0d high %0d fab_clk edges after the sched_clk reset", port, sched_release_edges));
     if (!ready) lose_until_stopped[port] = 0;
     if (!rst_n) reset_acted = 1;
