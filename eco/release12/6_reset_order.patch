--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -111,7 +111,9 @@
   end
 
   // address phase
-  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1] & accept;
+  // either_rst_n falls at the second fab_clk edge after sched_rst_n, two edges before accept
+  // can show it, and the slave stops taking transfers at once
+  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1] & accept & either_rst_n;
   assign mapped        = ahb_haddr[11:5] == 7'd0;
   assign read_index    = ahb_haddr[4:2];
 
--- a/rtl/dfi_retime.sv
+++ b/rtl/dfi_retime.sv
@@ -61,9 +61,11 @@
   // once the request is seen low, and no new one rises.
   assign idle_command = {14'd0, 3'd0, 4'b1111, dfi_cke_p0, 1'b0, dfi_phyupd_ack & phyupd_req};
 
-  // Three lanes, reset to deselect. Synthesis merges registers that are loaded
-  // alike, so the lane block is kept, and the declarations too, which keeps
-  // the field names on the flops.
+  // Three lanes, reset to deselect at a clock edge: the reset is data to these
+  // registers, so the ports change only at an edge and sign-off times the
+  // reset's path to them. Synthesis merges registers that are loaded alike, so
+  // the lane block is kept, and the declarations too, which keeps the field
+  // names on the flops.
   for (genvar lane = 0; lane < 3; lane++) begin : g_lane
     (* keep *) logic        freeze;
     (* keep *) logic [13:0] address_p0;
@@ -83,7 +85,7 @@
     assign held  = {address_p0, bank_p0, ras_n_p0, cas_n_p0, we_n_p0, cs_n_p0, cke_p0, odt_p0, phyupd_ack, init_complete, phyupd_req};
     assign state = {freeze, held};
 
-    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
+    (* keep *) always_ff @(posedge clk) begin
       if (!rst_n) begin
         freeze        <= 1'b0;
         address_p0    <= 14'd0;
@@ -111,7 +113,7 @@
   assign {dfi_address_p0, dfi_bank_p0, dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0, dfi_cs_n_p0, dfi_cke_p0, dfi_odt_p0, dfi_phyupd_ack, init_complete, phyupd_req} = voted;
 
   // lane disagreement, freeze copies included
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       copies_differ <= 1'b0;
     end else begin
--- a/rtl/fault_collect.sv
+++ b/rtl/fault_collect.sv
@@ -20,8 +20,9 @@
   assign any_mismatch = mismatch | copies_differ;
   assign any_frozen   = frozen | {4{config_fault}};
 
-  // a frozen channel keeps its flag, and a new mismatch wins over a clear
-  always_ff @(posedge clk or negedge rst_n) begin
+  // a frozen channel keeps its flag, and a new mismatch wins over a clear; the reset is data
+  // here, so the outputs change only at a clock edge
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       fault_channel  <= 4'd0;
       fault_recovery <= 4'd0;
--- a/rtl/notice_retime.sv
+++ b/rtl/notice_retime.sv
@@ -23,8 +23,10 @@
 
   logic [12:0] voted;
 
-  // Synthesis merges registers that are loaded alike, so the lane block is
-  // kept, and the declarations too, which keeps the field names on the flops.
+  // The reset is data to these registers, so the ports change only at a clock
+  // edge and sign-off times the reset's path to them. Synthesis merges
+  // registers that are loaded alike, so the lane block is kept, and the
+  // declarations too, which keeps the field names on the flops.
   for (genvar lane = 0; lane < 3; lane++) begin : g_lane
     (* keep *) logic       freeze;
     (* keep *) logic       valid;
@@ -42,7 +44,7 @@
     // A drop notice exists only for a frozen channel. A channel that froze
     // itself sends no notice of its own, and a lane frozen by a configuration
     // fault passes drop notices alone, so the two never meet in one cycle.
-    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
+    (* keep *) always_ff @(posedge clk) begin
       if (!rst_n) begin
         freeze   <= 1'b0;
         valid    <= 1'b0;
@@ -84,7 +86,7 @@
   assign {notice_valid, notice_write, notice_flush, notice_id, notice_bank, notice_override} = voted;
 
   // lane disagreement, freeze copies included
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       copies_differ <= 1'b0;
     end else begin
--- a/rtl/sched_top.sv
+++ b/rtl/sched_top.sv
@@ -160,7 +160,10 @@
   logic fab_clock;
   logic sched_reset_n;
   logic fab_reset_n;
+  logic sched_reset_seen_n;
   logic either_reset_n;
+  logic ar_ready;
+  logic aw_ready;
   logic test_enable;
 
   // ingress heads
@@ -267,17 +270,28 @@
   );
 
   // resets
-  // The ingress write sides and the fab half of config_sync are reset by
-  // either pin, so AxREADY drops at once on a sched_clk reset too. Their sched
-  // halves follow through the handshake instead.
-  // The PHYs, the data path and the safety controller sample the sched_clk
-  // domain's ports and are not reset with it, so that reset is asserted at a
-  // sched_clk edge as well. A port then shows a whole command or idle.
+  // fab_rst_n is the fabric's reset and acts at once on the fab_clk side. sched_rst_n is sampled
+  // there first: from the second fab_clk edge after the pin falls, AR and AW ready are low, the
+  // ingress write sides stop and CTRL.enable and CTRL.refresh_en are cleared. The sched_clk
+  // domain samples that edge's result, so it takes the reset only after no transfer can be
+  // taken any more. Both are released the same way, the fab_clk side first.
+  reset_sync #(
+    .SyncAssertion(1'b1)
+  ) u_sched_reset_seen_sync (
+    .clk       (fab_clock),
+    .rst_n     (sched_rst_n),
+    .test_mode (test_mode),
+    .rst_n_sync(sched_reset_seen_n)
+  );
+
+  // The PHYs, the data path and the safety controller sample the sched_clk domain's ports and
+  // are not reset with it, so its reset is asserted at a sched_clk edge as well, and the port
+  // registers take it as data. A port then shows a whole command or idle.
   reset_sync #(
     .SyncAssertion(1'b1)
   ) u_sched_reset_sync (
     .clk       (sched_clock),
-    .rst_n     (sched_rst_n),
+    .rst_n     (sched_reset_seen_n),
     .test_mode (test_mode),
     .rst_n_sync(sched_reset_n)
   );
@@ -289,12 +303,14 @@
     .rst_n_sync(fab_reset_n)
   );
 
-  reset_sync u_either_reset_sync (
-    .clk       (fab_clock),
-    .rst_n     (fab_rst_n & sched_rst_n),
-    .test_mode (test_mode),
-    .rst_n_sync(either_reset_n)
-  );
+  // The ingress write sides and the fab half of config_sync are reset by either pin. Their
+  // sched halves follow through the handshake instead.
+  assign either_reset_n = fab_reset_n & sched_reset_seen_n;
+
+  // AxREADY falls with the sampled sched_clk reset through a timed path, not through the
+  // clear of its register
+  assign axi_arready = ar_ready & sched_reset_seen_n;
+  assign axi_awready = aw_ready & sched_reset_seen_n;
 
   assign test_enable = test_mode | scan_en;
 
@@ -309,7 +325,7 @@
     .sched_rst_n (sched_reset_n),
     .test_enable (test_enable),
     .axi_valid   (axi_arvalid),
-    .axi_ready   (axi_arready),
+    .axi_ready   (ar_ready),
     .axi_addr    (axi_araddr),
     .axi_id      (axi_arid),
     .axi_qos     (axi_arqos),
@@ -330,7 +346,7 @@
     .sched_rst_n (sched_reset_n),
     .test_enable (test_enable),
     .axi_valid   (axi_awvalid),
-    .axi_ready   (axi_awready),
+    .axi_ready   (aw_ready),
     .axi_addr    (axi_awaddr),
     .axi_id      (axi_awid),
     .axi_qos     (axi_awqos),
