--- a/tb/channel_monitor.sv
+++ b/tb/channel_monitor.sv
@@ -113,6 +113,9 @@
   longint init_low_since;
   longint inject_done;
   longint last_reset;
+  int     unjudged_edges = 0;
+  bit     reset_owed = 0;
+  bit     pin_was_low = 0;
 
   function automatic string name(int serial);
     request_t r;
@@ -480,6 +483,20 @@
     int notice;
     t = sched_cycle;
 
+    // The sched_clk reset takes effect 3 to 5 edges after the pin falls, and the output registers
+    // follow one edge later. Until then the ports carry whole commands and notices of requests
+    // that the bench counts as lost at the pin, so those edges are not judged, also when the pin
+    // rises among them. The reset's own checks then run at least once.
+    if (!rst_n && !pin_was_low) begin
+      unjudged_edges = 6;
+      reset_owed = 1;
+    end
+    pin_was_low = !rst_n;
+    if (unjudged_edges > 0) begin
+      unjudged_edges--;
+      return;
+    end
+
     // an upset value of the checked register leaves the ports for one cycle, and the channel freezes
     if (t == upset_cycle[channel]) return;
 
@@ -514,7 +531,8 @@
         fail($sformatf("ch %0d: odt %b on a WRITE, CTRL.odt_en is %b", channel, odt_p0, ctrl_odt));
     end
 
-    if (!rst_n) begin
+    if (!rst_n || reset_owed) begin
+      reset_owed = 0;
       if (kind != CMD_NONE) fail($sformatf("ch %0d: command during sched_clk reset", channel));
       if (issue_valid) fail($sformatf("ch %0d: notice during sched_clk reset", channel));
       if (phyupd_ack) fail($sformatf("ch %0d: phyupd_ack during sched_clk reset", channel));
