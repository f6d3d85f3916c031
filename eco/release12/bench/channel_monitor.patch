--- a/tb/channel_monitor.sv
+++ b/tb/channel_monitor.sv
@@ -113,6 +113,7 @@
   longint init_low_since;
   longint inject_done;
   longint last_reset;
+  int     reset_low_edges = 0;
 
   function automatic string name(int serial);
     request_t r;
@@ -480,6 +481,12 @@
     int notice;
     t = sched_cycle;
 
+    // The sched_clk reset takes effect at the second edge after the pin falls. Until then the ports
+    // carry whole commands and notices of requests that the bench counts as lost at the pin, so
+    // those two edges are not judged.
+    reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
+    if (!rst_n && reset_low_edges <= 2) return;
+
     // an upset value of the checked register leaves the ports for one cycle, and the channel freezes
     if (t == upset_cycle[channel]) return;
 
