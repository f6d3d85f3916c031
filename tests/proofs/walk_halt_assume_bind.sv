bind sched_core walk_halt_assumption u_walk_halt (
  .walk_active(walk_active),
  .clear      (clear),
  .halt       (halt),
  .req_valid  (req_valid),
  .flush_start(flush_start)
);
