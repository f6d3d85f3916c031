{
 "top": "sched_channel",
 "files": [
  "rtl/age_matrix.sv",
  "rtl/bank_queue.sv",
  "rtl/bank_timer.sv",
  "rtl/channel_input.sv",
  "rtl/channel_timer.sv",
  "rtl/clock_gate.sv",
  "rtl/command_issue.sv",
  "rtl/delay_line.sv",
  "rtl/flush_walk.sv",
  "rtl/head_slots.sv",
  "rtl/interval_timer.sv",
  "rtl/lockstep_compare.sv",
  "rtl/pick.sv",
  "rtl/queue_sram.sv",
  "rtl/recovery_seq.sv",
  "rtl/refill.sv",
  "rtl/refresh_control.sv",
  "rtl/reset_sync.sv",
  "rtl/sched_channel.sv",
  "rtl/sched_core.sv",
  "rtl/sync_cell.sv",
  "rtl/wait_timer.sv"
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
   "rtl/ahb_regs.sv",
   "rtl/axi_ingress.sv",
   "rtl/clock_mux.sv",
   "rtl/config_sync.sv",
   "rtl/dfi_retime.sv",
   "rtl/fault_collect.sv",
   "rtl/notice_retime.sv",
   "rtl/request_router.sv",
   "rtl/sched_top.sv",
   "tb/sched_tb_pkg.sv",
   "tb/axi_master.sv",
   "tb/phy_model.sv",
   "tb/channel_monitor.sv",
   "tb/sched_tb.sv"
  ],
  "inc": [
   "tb"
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
   "+test=frozen",
   "+test=resets",
   "+test=random +seed=7"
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
