bind sched_core walk_halt_property u_walk_halt (
  .walk_active(walk_active),
  .clear      (clear),
  .halt       (halt),
  .req_valid  (req_valid),
  .flush_start(flush_start)
);

bind sched_channel router_closed_assumption u_router_closed (
  .clk           (sched_clk),
  .rst_n         (sched_rst_n),
  .req_valid     (req_valid),
  .fault_recovery(fault_recovery)
);
