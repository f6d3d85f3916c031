{
 "top": "sched_top",
 "files": [
  "build/release14/rtl/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "sched_clk",
   "period_ns": 7.142,
   "target_ns": 7.142
  },
  {
   "port": "fab_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "sched_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sched_tb",
  "files": [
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
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/sched_ref.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "sched_channel"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/Makefile.flow",
  "sdc": [
   "constraints/sched_top.func.sdc"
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
