{
 "top": "sched_channel",
 "files": [
  "build/release14/rtl/age_matrix.sv",
  "build/release14/rtl/bank_queue.sv",
  "build/release14/rtl/bank_timer.sv",
  "build/release14/rtl/channel_input.sv",
  "build/release14/rtl/channel_timer.sv",
  "build/release14/rtl/clock_gate.sv",
  "build/release14/rtl/command_issue.sv",
  "build/release14/rtl/delay_line.sv",
  "build/release14/rtl/flush_walk.sv",
  "build/release14/rtl/head_slots.sv",
  "build/release14/rtl/interval_timer.sv",
  "build/release14/rtl/lockstep_compare.sv",
  "build/release14/rtl/pick.sv",
  "build/release14/rtl/queue_sram.sv",
  "build/release14/rtl/recovery_seq.sv",
  "build/release14/rtl/refill.sv",
  "build/release14/rtl/refresh_control.sv",
  "build/release14/rtl/reset_sync.sv",
  "build/release14/rtl/sched_channel.sv",
  "build/release14/rtl/sched_core.sv",
  "build/release14/rtl/sync_cell.sv",
  "build/release14/rtl/wait_timer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "sched_clk",
   "period_ns": 7.142,
   "target_ns": 7.142
  }
 ],
 "reset": {
  "port": "sched_rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "sched_tb",
  "files": [
   "build/release14/rtl/ahb_regs.sv",
   "build/release14/rtl/axi_ingress.sv",
   "build/release14/rtl/clock_mux.sv",
   "build/release14/rtl/config_sync.sv",
   "build/release14/rtl/dfi_retime.sv",
   "build/release14/rtl/fault_collect.sv",
   "build/release14/rtl/notice_retime.sv",
   "build/release14/rtl/request_router.sv",
   "build/release14/rtl/sched_top.sv",
   "build/release14/tb/sched_tb_pkg.sv",
   "build/release14/tb/axi_master.sv",
   "build/release14/tb/phy_model.sv",
   "build/release14/tb/channel_monitor.sv",
   "build/release14/tb/sched_tb.sv"
  ],
  "inc": [
   "build/release14/tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle_latency",
   "+test=random +seed=1",
   "+test=order",
   "+test=pick",
   "+test=cases",
   "+test=flush_same_id",
   "+test=refresh_phyupd",
   "+test=faults",
   "+test=resets",
   "+test=random +seed=7",
   "+test=flip_recovery"
  ],
  "instance": "dut.u_channel0"
 },
 "spec": "doc/plan.rst",
 "model": "model/sched_ref.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/Makefile.flow",
  "sdc": [
   "constraints/sched_channel.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_rowhit_cas_per_1000",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Distributed Shared Memory: Concepts and Systems, section on memory consistency models"
  ]
 }
}
