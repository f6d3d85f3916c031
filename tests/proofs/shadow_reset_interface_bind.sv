bind sched_channel shadow_reset_interface_property u_shadow_interface (
  .clk         (sched_clk),
  .rst_n       (sched_rst_n),
  .shadow_rst_n(shadow_rst_n),
  .retire_valid(shadow_retire_valid),
  .retire_bank (shadow_retire_bank),
  .credit_valid(shadow_credit_valid),
  .credit_bank (shadow_credit_bank),
  .halt        (shadow_halt),
  .flush_start (shadow_flush_start),
  .walk_active (u_shadow.walk_active),
  .walk_done   (shadow_walk_done),
`ifdef RELEASE12
  .align       (u_shadow.align),
  .order_free  (u_compare.layout_differs & u_compare.recovery_a_walk)
`else
  .align       (1'b0),
  .order_free  (1'b0)
`endif
);
