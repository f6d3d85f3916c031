--- a/tb/sched_tb_pkg.sv
+++ b/tb/sched_tb_pkg.sv
@@ -313,7 +313,7 @@
     end
     port_open[port].push_back(serial);
     port_last[port] = serial;
-    fifo_count[port]++;
+    if (!r.lose_on_reset) fifo_count[port]++;
     return serial;
   endfunction
 
