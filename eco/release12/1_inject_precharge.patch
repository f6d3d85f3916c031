--- a/rtl/channel_timer.sv
+++ b/rtl/channel_timer.sv
@@ -9,6 +9,7 @@
   input  logic       refresh,
   input  logic       inject,
   input  logic       inject_refresh,
+  input  logic       inject_precharge_all,
   input  logic [3:0] cfg_t_rrd,
   input  logic [4:0] cfg_t_faw,
   input  logic [4:0] cfg_t_wtr,
@@ -31,6 +32,7 @@
   logic [1:0] faw_slot;
   logic       any_start;
   logic [7:0] any_interval;
+  logic [5:0] rpa_mrd_longer;
 
   // activate to activate
   interval_timer #(.WIDTH(4)) u_rrd (
@@ -71,11 +73,16 @@
   // precharge all, refresh and injected commands block every command
   assign any_start = precharge_all | refresh | inject;
 
+  // an injected PRE all keeps both t_rpa and t_mrd
+  assign rpa_mrd_longer = (6'(cfg_t_rpa) > cfg_t_mrd) ? 6'(cfg_t_rpa) : cfg_t_mrd;
+
   always_comb begin
     if (precharge_all) begin
       any_interval = {4'd0, cfg_t_rpa};
     end else if (refresh || inject_refresh) begin
       any_interval = cfg_t_rfc;
+    end else if (inject_precharge_all) begin
+      any_interval = {2'd0, rpa_mrd_longer};
     end else begin
       any_interval = {2'd0, cfg_t_mrd};
     end
--- a/rtl/command_issue.sv
+++ b/rtl/command_issue.sv
@@ -40,6 +40,8 @@
   output logic              refresh,
   output logic              inject,
   output logic              inject_refresh,
+  output logic              inject_precharge_all,
+  output logic [7:0]        precharge_injected,
   output logic [7:0]        column_read,
   output logic [7:0]        column_write,
   output logic              cmd_valid,
@@ -73,6 +75,8 @@
   logic        any_open;
   logic        open_pre_ok;
   logic        all_act_ok;
+  logic        inject_precharge;
+  logic [7:0]  inject_banks;
   logic [7:0]  chosen;
   logic [2:0]  chosen_bank;
   logic [27:0] chosen_word;
@@ -116,6 +120,12 @@
   assign inject         = special_go & ~any_open & all_act_ok & ~refresh_due;
   assign inject_refresh = ~inject_ras_n & ~inject_cas_n & inject_we_n;
 
+  // an injected PRE or PRE all starts t_rp like the scheduler's own
+  assign inject_precharge     = ~inject_ras_n & inject_cas_n & ~inject_we_n;
+  assign inject_precharge_all = inject_precharge & inject_address[10];
+  assign inject_banks         = inject_address[10] ? 8'hFF : 8'(1) << inject_bank;
+  assign precharge_injected   = {8{inject & inject_precharge}} & inject_banks;
+
   // chosen head
   assign chosen = column_any ? column_choice : row_choice;
 
--- a/rtl/sched_core.sv
+++ b/rtl/sched_core.sv
@@ -85,6 +85,8 @@
   logic              refresh;
   logic              inject;
   logic              inject_refresh;
+  logic              inject_precharge_all;
+  logic [7:0]        precharge_injected;
   logic [7:0]        column_read;
   logic [7:0]        column_write;
   logic              refresh_due;
@@ -156,7 +158,7 @@
       .rst_n    (rst_n),
       .clear    (clear),
       .activate (activate[bank]),
-      .precharge(precharge[bank] | precharge_all),
+      .precharge(precharge[bank] | precharge_all | precharge_injected[bank]),
       .read     (column_read[bank]),
       .write    (column_write[bank]),
       .cfg_t_rcd(cfg_t_rcd),
@@ -218,6 +220,7 @@
     .refresh       (refresh),
     .inject        (inject),
     .inject_refresh(inject_refresh),
+    .inject_precharge_all(inject_precharge_all),
     .cfg_t_rrd     (cfg_t_rrd),
     .cfg_t_faw     (cfg_t_faw),
     .cfg_t_wtr     (cfg_t_wtr),
@@ -325,6 +328,8 @@
     .refresh       (refresh),
     .inject        (inject),
     .inject_refresh(inject_refresh),
+    .inject_precharge_all(inject_precharge_all),
+    .precharge_injected(precharge_injected),
     .column_read   (column_read),
     .column_write  (column_write),
     .cmd_valid     (cmd_valid),
