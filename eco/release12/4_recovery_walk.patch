--- a/rtl/bank_queue.sv
+++ b/rtl/bank_queue.sv
@@ -16,6 +16,7 @@
   input  logic        precharge,
   input  logic        retire,
   input  logic        rewind,
+  input  logic        align,
   input  logic        walk_active,
   input  logic        clear,
   output logic        head_valid,
@@ -60,7 +61,12 @@
     end else begin
       write_pointer  <= write_pointer + 6'(enqueue);
       retire_pointer <= retire_pointer + 6'(retire);
-      if (rewind) begin
+      // the checked walk end empties every queue, also one that holds a word filed under
+      // another bank than in the other copy
+      if (align) begin
+        retire_pointer <= write_pointer;
+        read_pointer   <= write_pointer + 6'(bypass);
+      end else if (rewind) begin
         read_pointer <= retire_pointer + 6'(retire);
       end else begin
         read_pointer <= read_pointer + 6'(read_issue | bypass);
--- a/rtl/lockstep_compare.sv
+++ b/rtl/lockstep_compare.sv
@@ -17,6 +17,9 @@
   input  logic        primary_phyupd_ack,
   input  logic [7:0]  primary_bank_open,
   input  logic        primary_walk_done,
+  input  logic        primary_notice_parity_ok,
+  input  logic        primary_enqueue_valid,
+  input  logic [2:0]  primary_enqueue_bank,
 
   // shadow outputs
   input  logic        shadow_cmd_valid,
@@ -33,6 +36,9 @@
   input  logic        shadow_phyupd_ack,
   input  logic [7:0]  shadow_bank_open,
   input  logic        shadow_walk_done,
+  input  logic        shadow_notice_parity_ok,
+  input  logic        shadow_enqueue_valid,
+  input  logic [2:0]  shadow_enqueue_bank,
 
   // recovery copy A two cycles late, and copy B
   input  logic        recovery_a_halt, recovery_a_precharge_all, recovery_a_refresh,
@@ -71,8 +77,16 @@
   localparam logic [CHECKED-1:0] CheckedReset = {4'b1111, 38'd0};
 
   logic        outputs_equal;
+  logic        enqueue_equal;
   logic        cores_equal;
+  logic        walk_steps_equal;
+  logic        walk_order_equal;
+  logic        walk_word_equal;
+  logic        walk_word_ok;
   logic        walk_equal;
+  logic        take_shadow;
+  logic        layout_differs;
+  logic        layout_next;
   logic        copies_equal;
   logic        duplicates_equal;
   logic        blocked;
@@ -122,8 +136,39 @@
                           shadow_credit_valid, shadow_credit_bank,
                           shadow_phyupd_ack, shadow_walk_done};
 
+  // each copy's port A write, so that a request filed under another bank is seen at once
+  assign enqueue_equal = {primary_enqueue_valid, {3{primary_enqueue_valid}} & primary_enqueue_bank}
+                      == {shadow_enqueue_valid, {3{shadow_enqueue_valid}} & shadow_enqueue_bank};
+
   // the open flags keep the state of the mismatch until the walk ends, so the walk skips them
-  assign cores_equal = outputs_equal & (primary_bank_open == shadow_bank_open);
+  assign cores_equal = outputs_equal & enqueue_equal & (primary_bank_open == shadow_bank_open);
+
+  // walk, split into the steps, their bank order and the word's id and write flag
+  assign walk_steps_equal = enqueue_equal
+                          & ({primary_cmd_valid, primary_cmd_ras_n, primary_cmd_cas_n,
+                              primary_cmd_we_n, primary_cmd_bank, primary_cmd_address,
+                              primary_cmd_odt, primary_cmd_cke,
+                              primary_notice_valid, primary_notice_flush, primary_credit_valid,
+                              primary_phyupd_ack, primary_walk_done}
+                          == {shadow_cmd_valid, shadow_cmd_ras_n, shadow_cmd_cas_n,
+                              shadow_cmd_we_n, shadow_cmd_bank, shadow_cmd_address,
+                              shadow_cmd_odt, shadow_cmd_cke,
+                              shadow_notice_valid, shadow_notice_flush, shadow_credit_valid,
+                              shadow_phyupd_ack, shadow_walk_done});
+  assign walk_order_equal = {primary_notice_bank, primary_notice_override, primary_credit_bank}
+                         == {shadow_notice_bank, shadow_notice_override, shadow_credit_bank};
+  assign walk_word_equal  = {primary_notice_write, primary_notice_id}
+                         == {shadow_notice_write, shadow_notice_id};
+
+  // A differing id or write flag comes from the primary unless its word fails the parity. After
+  // a request was filed under different banks the two walks run in different orders, so the
+  // walk then passes the primary's notices and checks only that both copies step alike.
+  assign walk_word_ok = layout_differs
+                      ? primary_notice_parity_ok
+                      : walk_word_equal | primary_notice_parity_ok | shadow_notice_parity_ok;
+  assign take_shadow  = !layout_differs & !primary_notice_parity_ok;
+  assign walk_equal   = recovery_a_walk & walk_steps_equal & walk_word_ok
+                      & (layout_differs | walk_order_equal);
 
   assign copies_equal = {recovery_a_halt, recovery_a_precharge_all, recovery_a_refresh,
                          recovery_a_flush_start, recovery_a_walk}
@@ -135,9 +180,8 @@
                          == {checked_copy, blocked_copy, frozen_copy};
 
   // fault decisions
-  assign walk_equal    = recovery_a_walk & outputs_equal;
   assign freeze_event  = !duplicates_equal
-                       | (!fault_frozen & (!copies_equal | (recovery_a_walk & !outputs_equal)));
+                       | (!fault_frozen & (!copies_equal | (recovery_a_walk & !walk_equal)));
 
   // a core difference while blocked is ignored, since the recovery is already timing the dram
   assign start_event   = !fault_frozen & duplicates_equal & copies_equal & !recovery_a_walk
@@ -149,6 +193,9 @@
   assign blocked_next  = (blocked | start_event) & !recovery_a_walk;
   assign frozen_next   = fault_frozen | freeze_event;
 
+  // held from a port A difference to the end of its recovery
+  assign layout_next   = !enqueue_equal | (layout_differs & (blocked | recovery_running));
+
   // A held field whose two copies differ is taken from the scheduler copies instead, so the
   // upset value leaves for one cycle only.
   assign cke_hold        = (checked_cke != checked_copy[CKE_BIT])
@@ -187,9 +234,9 @@
       cke_next             = primary_cmd_cke;
       phyupd_ack_next      = primary_phyupd_ack;
       notice_valid_next    = primary_notice_valid;
-      notice_write_next    = primary_notice_write;
+      notice_write_next    = take_shadow ? shadow_notice_write : primary_notice_write;
       notice_flush_next    = primary_notice_flush;
-      notice_id_next       = primary_notice_id;
+      notice_id_next       = take_shadow ? shadow_notice_id : primary_notice_id;
       notice_bank_next     = primary_notice_bank;
       notice_override_next = primary_notice_override;
       credit_valid_next    = primary_credit_valid;
@@ -242,12 +289,14 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       blocked        <= 1'b0;
+      layout_differs <= 1'b0;
       recovery_start <= 1'b0;
       fault_mismatch <= 1'b0;
       fault_recovery <= 1'b0;
       fault_frozen   <= 1'b0;
     end else begin
       blocked        <= blocked_next;
+      layout_differs <= layout_next;
       recovery_start <= start_event;
       fault_mismatch <= start_event | freeze_event;
       fault_recovery <= blocked_next | frozen_next | recovery_running;
--- a/rtl/refill.sv
+++ b/rtl/refill.sv
@@ -11,8 +11,8 @@
   output logic             read_enable,
   output logic [7:0]       read_address,
   output logic [7:0]       read_issue,
-  input  logic [27:0]      read_data,
-  output logic [27:0]      capture_word,
+  input  logic [28:0]      read_data,
+  output logic [28:0]      capture_word,
   output logic [7:0]       land,
   output logic             walk_notice,
   output logic [2:0]       walk_bank,
--- a/rtl/sched_channel.sv
+++ b/rtl/sched_channel.sv
@@ -135,6 +135,7 @@
   logic        primary_phyupd_ack;
   logic [7:0]  primary_bank_open;
   logic        primary_walk_done;
+  logic        primary_notice_parity_ok;
 
   logic        shadow_cmd_valid, shadow_cmd_ras_n, shadow_cmd_cas_n, shadow_cmd_we_n;
   logic [2:0]  shadow_cmd_bank;
@@ -149,6 +150,7 @@
   logic        shadow_phyupd_ack;
   logic [7:0]  shadow_bank_open;
   logic        shadow_walk_done;
+  logic        shadow_notice_parity_ok;
 
   // primary outputs after the delay line
   logic [COMPARED-1:0] primary_compared;
@@ -166,6 +168,9 @@
   logic        delayed_phyupd_ack;
   logic [7:0]  delayed_bank_open;
   logic        delayed_walk_done;
+  logic        delayed_notice_parity_ok;
+  logic        delayed_enqueue_valid;
+  logic [2:0]  delayed_enqueue_bank;
 
   // checked register
   logic        checked_cs_n, checked_ras_n, checked_cas_n, checked_we_n;
@@ -368,6 +373,7 @@
     .issued_bank       (checked_notice_bank),
     .halt              (recovery_a_halt),
     .flush_start       (recovery_a_flush_start),
+    .align             (checked_walk_done),
     .cmd_valid         (primary_cmd_valid),
     .cmd_ras_n         (primary_cmd_ras_n),
     .cmd_cas_n         (primary_cmd_cas_n),
@@ -386,7 +392,8 @@
     .credit_bank       (primary_credit_bank),
     .phyupd_ack        (primary_phyupd_ack),
     .bank_open         (primary_bank_open),
-    .walk_done         (primary_walk_done)
+    .walk_done         (primary_walk_done),
+    .notice_parity_ok  (primary_notice_parity_ok)
   );
 
   sched_core #(
@@ -436,6 +443,7 @@
     .issued_bank       (shadow_issued_bank),
     .halt              (shadow_halt),
     .flush_start       (shadow_flush_start),
+    .align             (late_walk_done),
     .cmd_valid         (shadow_cmd_valid),
     .cmd_ras_n         (shadow_cmd_ras_n),
     .cmd_cas_n         (shadow_cmd_cas_n),
@@ -454,7 +462,8 @@
     .credit_bank       (shadow_credit_bank),
     .phyupd_ack        (shadow_phyupd_ack),
     .bank_open         (shadow_bank_open),
-    .walk_done         (shadow_walk_done)
+    .walk_done         (shadow_walk_done),
+    .notice_parity_ok  (shadow_notice_parity_ok)
   );
 
   // compared set of the primary, two cycles late
@@ -482,6 +491,15 @@
     delayed_phyupd_ack, delayed_bank_open, delayed_walk_done
   } = delayed_compared;
 
+  // the primary's port A write and walk parity, two cycles late
+  delay_line #(
+    .WIDTH(5)
+  ) u_walk_delay (
+    .clk(sched_clk),
+    .d  ({primary_req_valid, primary_req_bank, primary_notice_parity_ok}),
+    .q  ({delayed_enqueue_valid, delayed_enqueue_bank, delayed_notice_parity_ok})
+  );
+
   lockstep_compare u_compare (
     .clk                     (sched_clk),
     .rst_n                   (sched_rst_n),
@@ -504,6 +522,9 @@
     .primary_phyupd_ack      (delayed_phyupd_ack),
     .primary_bank_open       (delayed_bank_open),
     .primary_walk_done       (delayed_walk_done),
+    .primary_notice_parity_ok(delayed_notice_parity_ok),
+    .primary_enqueue_valid   (delayed_enqueue_valid),
+    .primary_enqueue_bank    (delayed_enqueue_bank),
     .shadow_cmd_valid        (shadow_cmd_valid),
     .shadow_cmd_ras_n        (shadow_cmd_ras_n),
     .shadow_cmd_cas_n        (shadow_cmd_cas_n),
@@ -523,6 +544,9 @@
     .shadow_phyupd_ack       (shadow_phyupd_ack),
     .shadow_bank_open        (shadow_bank_open),
     .shadow_walk_done        (shadow_walk_done),
+    .shadow_notice_parity_ok (shadow_notice_parity_ok),
+    .shadow_enqueue_valid    (shadow_req_valid),
+    .shadow_enqueue_bank     (shadow_req_bank),
     .recovery_a_halt         (shadow_halt),
     .recovery_a_precharge_all(delayed_a_precharge_all),
     .recovery_a_refresh      (delayed_a_refresh),
--- a/rtl/sched_core.sv
+++ b/rtl/sched_core.sv
@@ -30,6 +30,7 @@
   input  logic [2:0]  issued_bank,
   input  logic        halt,              // recovery running: pick nothing, ack no PHY update
   input  logic        flush_start,       // one-cycle pulse: start the walk
+  input  logic        align,             // checked walk done: restart every queue empty
   // compared outputs, all registered (the primary command register)
   output logic        cmd_valid,
   output logic        cmd_ras_n, cmd_cas_n, cmd_we_n,
@@ -44,13 +45,15 @@
   output logic [2:0]  credit_bank,
   output logic        phyupd_ack,
   output logic [7:0]  bank_open,
-  output logic        walk_done
+  output logic        walk_done,
+  output logic        notice_parity_ok   // the walk notice's id and write flag pass their parity
 );
 
   localparam logic [27:0] WordMask = {28{INVERT}};
 
   logic              start_ok;
   logic [27:0]       request_word;
+  logic              request_parity;
   logic [7:0]        enqueue;
   logic [7:0]        retire;
   logic [7:0]        head_valid;
@@ -100,8 +103,9 @@
   logic [7:0]        read_address;
   logic [7:0]        read_issue;
   logic [31:0]       read_data;
-  logic [27:0]       capture_word;
+  logic [28:0]       capture_word;
   logic [27:0]       land_word;
+  logic              land_parity;
   logic [7:0]        land;
   logic              walk_notice;
   logic [2:0]        walk_bank;
@@ -112,8 +116,9 @@
 
   assign start_ok = cfg_valid & dfi_init_complete;
 
-  // queue entry with row, line, id and write
+  // queue entry with row, line, id and write, and even parity over id and write in the word
   assign request_word = {req_write, req_id, req_line, req_row};
+  assign request_parity = ^request_word[27:21];
 
   for (genvar bank = 0; bank < 8; bank++) begin : g_bank
     assign enqueue[bank] = req_valid & (req_bank == 3'(bank));
@@ -137,6 +142,7 @@
       .precharge      (precharge[bank] | precharge_all),
       .retire         (retire[bank]),
       .rewind         (flush_start),
+      .align          (align & halt),
       .walk_active    (walk_active),
       .clear          (clear),
       .head_valid     (head_valid[bank]),
@@ -178,7 +184,7 @@
     .clk    (clk),
     .wr_en  (req_valid),
     .wr_addr({req_bank, write_index[req_bank]}),
-    .wr_data({4'd0, request_word} ^ {32{INVERT}}),
+    .wr_data({3'd0, request_parity, request_word} ^ {32{INVERT}}),
     .rd_en  (read_enable),
     .rd_addr(read_address),
     .rd_data(read_data)
@@ -197,7 +203,7 @@
     .read_enable    (read_enable),
     .read_address   (read_address),
     .read_issue     (read_issue),
-    .read_data      (read_data[27:0]),
+    .read_data      (read_data[28:0]),
     .capture_word   (capture_word),
     .land           (land),
     .walk_notice    (walk_notice),
@@ -206,7 +212,18 @@
     .reads_busy     (reads_busy)
   );
 
-  assign land_word = capture_word ^ WordMask;
+  assign land_word   = capture_word[27:0] ^ WordMask;
+  assign land_parity = capture_word[28] ^ INVERT;
+
+  // a walk notice whose id or write flag differs between the copies is taken from the copy
+  // whose word passes this check
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      notice_parity_ok <= 1'b1;
+    end else begin
+      notice_parity_ok <= ~walk_notice | ~^{land_parity, land_word[27:21]};
+    end
+  end
 
   // channel timing
   channel_timer u_channel_timer (
