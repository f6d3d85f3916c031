source flow/lib/setup.tcl
source flow/lib/skew.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl
source flow/lib/eco.tcl

# Last repair of a release 1.2 partition on its routed layout. The stages before it time the slow
# corner on the kit's nominal parasitics, on which the partition read +0.314 ns of setup where
# sign-off read -0.014 ns, so this one times the extraction scaled to each corner. The extraction,
# the repair and the route run in sessions of their own, as in the top's last repair.
set step $::env(STEP)
set stage 5_1_repair
load_routed $out/[dict get {extract 5_route repair 5_route route 5_1_repair.placed} $step].odb

if {$step eq "extract"} {
  extract_corners $out/$stage.input
  exit
}

# The stage's global route of the routed layout overflowed by one track in 8 gcells along the
# north edge, where the ports crowd, so the nets on new diodes are routed again with congestion
# allowed.
if {$step eq "route"} {
  route_touched $stage $out/$stage.touched 1
  exit
}

start_repair $stage

# test controls free, as at global route, so that shift paths keep their hold repair
unset_case_analysis [get_ports $test_controls]
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.03 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_case_analysis 0 [get_ports $test_controls]

legalize_changed [unchanged_cells]
report_clock_slack $stage.placed func
write_touched_nets $out/$stage.touched
write_db $out/$stage.placed.odb
