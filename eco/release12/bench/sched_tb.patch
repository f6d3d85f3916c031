--- a/tb/sched_tb.sv
+++ b/tb/sched_tb.sv
@@ -1350,6 +1350,131 @@
     drain();
   endtask
 
+  // recovery after an ID, bank or row flip, with traffic on the other channels
+
+  bit flip_watch = 0;
+
+  // requests sent from serial first on a channel all come back served
+  task automatic expect_served(int channel, int first, string what);
+    for (int s = first; s < requests.size(); s++)
+      if (requests[s].channel == channel && requests[s].state != DONE)
+        fail($sformatf("%s: request %0d on ch %0d ended in state %0d, not served", what, s, channel, requests[s].state));
+  endtask
+
+  // every request sent so far has left the ports, and none of the channel's is live
+  task automatic settle(int channel, string what);
+    bit sent [2];
+    sent = '{0, 0};
+    for (int k = 0; k < 20000; k++) begin
+      int count;
+      for (int w = 0; w < 2; w++) if (!sender_busy[w]) sent[w] = 1;
+      count = 0;
+      for (int b = 0; b < 8; b++) foreach (live[channel][b][i]) if (!requests[live[channel][b][i]].may_be_lost) count++;
+      if (sent[0] && sent[1] && count == 0) return;
+      @(posedge sched_clk);
+    end
+    fail($sformatf("%s: requests on ch %0d still outstanding", what, channel));
+  endtask
+
+  task automatic await_accepted(int channel, int first, int count);
+    for (int k = 0; k < 4000; k++) begin
+      int seen;
+      seen = 0;
+      for (int s = first; s < requests.size(); s++) if (requests[s].channel == channel) seen++;
+      if (seen >= count) return;
+      @(posedge sched_clk);
+    end
+    fail($sformatf("ch %0d: %0d requests not accepted", channel, count));
+  endtask
+
+  task automatic flip_round(int channel, string what);
+    await_recovery(channel, what);
+    if (fault_frozen[channel]) fail($sformatf("%s: ch %0d froze", what, channel));
+    clear_fault(channel);
+  endtask
+
+  task automatic test_flip_recovery();
+    timing_t t;
+    int first;
+    t = reset_timing();
+    bring_up(t, 1, 0);
+    flip_watch = 1;
+    fork
+      random_traffic(900, 4'b1001, 30, 4);
+      begin
+        // ID flip: the walk's notices carry the primary's ID
+        arm_fault(2, 24);
+        for (int k = 0; k < 10; k++) send(2, k % 2, 3, k, 0);
+        flip_round(2, "ID flip");
+        first = requests.size();
+        for (int k = 0; k < 30; k++) send(2, k % 8, 5, k, k % 3 == 0);
+        settle(2, "after the ID flip");
+        expect_served(2, first, "after the ID flip");
+
+        // ID flip with words of several banks queued behind a PHY update
+        hold_channel(2, 160);
+        await_phy_ack(4'b0100);
+        for (int k = 0; k < 12; k++) send(2, k % 6, 6, k, k % 2);
+        arm_fault(2, 27);
+        for (int k = 0; k < 4; k++) send(2, 1, 7, k, 1);
+        flip_round(2, "ID flip behind a PHY update");
+        first = requests.size();
+        for (int k = 0; k < 24; k++) send(2, k % 8, 8, k, k % 2);
+        settle(2, "after the ID flip");
+        expect_served(2, first, "after the second ID flip");
+
+        // bank flip: the shadow files the request of bank 3 under bank 2, behind row misses on four banks
+        first = requests.size();
+        for (int k = 0; k < 40; k++) send(1, k % 4 + (k % 4 > 1 ? 2 : 0), 20 + (k / 4) % 2, k, k % 3 == 0);
+        await_accepted(1, first, 40);
+        arm_fault(1, 14);
+        for (int k = 0; k < 6; k++) send(1, 3 + k % 3, 7, k, 0);
+        flip_round(1, "bank flip");
+
+        // new requests to both banks of the flip need the aligned pointers
+        first = requests.size();
+        for (int k = 0; k < 40; k++) send(1, 2 + k % 2, 10, k, k % 4 == 0);
+        for (int k = 0; k < 16; k++) send(1, k % 8, 11, k, k % 2);
+        settle(1, "after the bank flip");
+        expect_served(1, first, "after the bank flip");
+
+        // a second recovery on the same channel: a row flip behind requests to banks 2 and 3
+        for (int k = 0; k < 8; k++) send(1, 2 + k % 2, 12, k, 0);
+        arm_fault(1, 3);
+        for (int k = 0; k < 6; k++) send(1, 2 + k % 2, 13, k, k % 2);
+        flip_round(1, "row flip after the bank flip");
+        first = requests.size();
+        for (int k = 0; k < 40; k++) send(1, k % 4, 14, k, k % 3 == 0);
+        settle(1, "after the row flip");
+        expect_served(1, first, "after the row flip");
+
+        // a bank flip into bank 7 from bank 6 (bit 14) after a queue has wrapped
+        first = requests.size();
+        bank_burst(1, 6, 15, 40, 0);
+        bank_burst(1, 7, 15, 40, 1);
+        settle(1, "before the last bank flip");
+        expect_served(1, first, "before the last bank flip");
+        arm_fault(1, 14);
+        for (int k = 0; k < 6; k++) send(1, 6, 16, k, k % 2);
+        flip_round(1, "bank flip after a wrap");
+        first = requests.size();
+        bank_burst(1, 7, 17, 24, 0);
+        bank_burst(1, 6, 17, 24, 1);
+      end
+    join
+    drain();
+    expect_served(1, first, "after the last bank flip");
+    flip_watch = 0;
+    for (int c = 0; c < 4; c++)
+      if (fault_channel[c] || fault_recovery[c] || fault_frozen[c]) fail($sformatf("ch %0d: fault flags after the recoveries", c));
+    expect_register(REG_FAULT_STATUS, 32'h0000_1000, "after the recoveries");
+  endtask
+
+  initial begin
+    wait (flip_watch && fault_frozen != 0);
+    fail($sformatf("fault_frozen %b during a recovery after a flip", fault_frozen));
+  end
+
   // resets
 
   task automatic after_sched_release();
@@ -1463,6 +1588,7 @@
     bit release_low;
     longint ahb_cycle;
     real length;
+    realtime begun;
     realtime edge5;
     bit early;
     int ar;
@@ -1485,14 +1611,16 @@
     #(real'($urandom_range(8, 1)));
     if (kind != 1) fab_reset_begin();
     if (kind != 0) sched_reset_begin();
+    begun = $realtime;
+    length = (kind == 1 ? 4.0 * sched_period : 40.0) + real'($urandom_range(8, 1)) + 0.5;
+    if (kind == 1) repeat (2) @(posedge fab_clk);
     first = requests.size();
     send_raw(0, address_of(1, 2, 9, pointer), 60, 0);
     send_raw(1, address_of(2, 3, 9, pointer), 61, 0);
-    length = (kind == 1 ? 4.0 * sched_period : 40.0) + real'($urandom_range(8, 1)) + 0.5;
     ahb_cycle = -1;
     fork
       begin
-        #(length);
+        #(length - ($realtime - begun));
         if (kind != 0) sched_rst_n = 1;
         if (kind != 1) fab_rst_n = 1;
         release_cycle = fab_cycle;
@@ -2121,7 +2249,7 @@
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     case (test)
       "workload", "idle_latency", "random", "order", "pick", "cases", "flush_same_id", "refresh_phyupd", "faults",
-      "frozen", "resets": ;
+      "frozen", "resets", "flip_recovery": ;
 
       // run by the upset bench around this one, which flips flops inside the block
       "upset", "override", "recovery_upset": ;
@@ -2151,6 +2279,7 @@
   initial begin wait (started); if (test == "frozen") begin test_frozen(); finish_run(test); end end
   initial begin wait (started); if (test == "resets") begin test_ahb(); test_resets(); finish_run(test); end end
   initial begin wait (started); if (test == "flush_same_id") begin test_flush_same_id(); finish_run(test); end end
+  initial begin wait (started); if (test == "flip_recovery") begin test_flip_recovery(); finish_run(test); end end
 
   task automatic finish_run(string test);
     int accepted;
