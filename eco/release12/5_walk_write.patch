--- a/rtl/lockstep_compare.sv
+++ b/rtl/lockstep_compare.sv
@@ -167,7 +167,11 @@
                       ? primary_notice_parity_ok
                       : walk_word_equal | primary_notice_parity_ok | shadow_notice_parity_ok;
   assign take_shadow  = !layout_differs & !primary_notice_parity_ok;
-  assign walk_equal   = recovery_a_walk & walk_steps_equal & walk_word_ok
+
+  // The router sends nothing from the start of a recovery, so a port A write during the walk
+  // comes from an upset. It freezes the channel, because the request could miss the walk and
+  // the alignment at the walk end would then drop it without a notice.
+  assign walk_equal   = recovery_a_walk & walk_steps_equal & walk_word_ok & !shadow_enqueue_valid
                       & (layout_differs | walk_order_equal);
 
   assign copies_equal = {recovery_a_halt, recovery_a_precharge_all, recovery_a_refresh,
