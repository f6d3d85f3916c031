source flow/lib/setup.tcl
source flow/lib/skew.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl

# Two rounds on the routed layout. The functional round trims the delay chains and repairs on the
# layout's own extracted parasitics. The shift round repairs the hold paths of the shift mode (scan
# data, and the resets that bypass their synchronizers), which no other stage times, and routes the
# layout again.
set mode $::env(MODE)
set start [dict get {func 5_route shift 5_1_eco} $mode]
set stage [dict get {func 5_1_eco shift 5_2_eco} $mode]

set ::clock_tree_built 1
load_stage $out/$start.odb $mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

if {$mode eq "func"} {
  # The session holds no estimate: a cell changed in place after one leaves a state that repair
  # refuses (EST-0104). The routed feeds of the tree differ from their global-route estimate, so
  # the delay chains are trimmed once more on the extracted tree, and the repairs follow.
  extract_corners $out/$stage
  report_clock_slack $stage.routed $mode
  write_partition_clock_report $out/reports/$stage.routed_skew.txt
  remove_fillers
  for {set pass 0} {$pass < $trim_passes} {incr pass} {
    if {![trim_trees $skew_corner]} break
  }
  set_max_transition $eco_max_transition [current_design]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  return_to_strips
  repair_timing -hold -hold_margin $eco_hold_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  return_to_strips
  detailed_placement
  check_placement
  write_partition_clock_report $out/reports/$stage.skew.txt
  report_clock_slack $stage $mode
  write_db $out/$stage.odb
  exit
}

# This round judges its new routes on global-route estimates, with nothing after it to repair what
# they miss. The platform reads Metal5, which carries the north strip's long buses, at 0.086 fF/um;
# the routed top's extraction gave 0.206, and a 1.1 mm net estimated at 143 fF came out at 340 fF
# over its driver's 300 fF limit. So Metal5 takes the extraction's figure here.
source flow/$design/wire_caps.tcl

# scan_clk reaches both clock muxes through the port buffer that placement gave it, a 1x buffer on
# about 1.1 mm of wire: 0.76 ns at slow, which took shift mode's insertion to 4.636 ns against the
# 4.6 ns cap. Only shift mode uses the net, and this round routes the layout afresh, so the buffer
# takes a stronger cell here.
set scan_clock_port_buffer sg13g2_buf_8
set scan_clock_loads [[[$block findBTerm scan_clk] getNet] getITerms]
set scan_clock_buffer [[lindex $scan_clock_loads 0] getInst]
if {[llength $scan_clock_loads] != 1 || ![string match sg13g2_buf_* [[$scan_clock_buffer getMaster] getName]]} {
  error "scan_clk does not drive one port buffer"
}
puts "scan clock: [$scan_clock_buffer getName] [[$scan_clock_buffer getMaster] getName] becomes $scan_clock_port_buffer"
$scan_clock_buffer swapMaster [[ord::get_db] findMaster $scan_clock_port_buffer]

# The router cannot read back its own wires where they start on a pin at the die's or a partition's
# edge (DRT-1010, a diagonal segment from the pin), and in a partial route it then shorts its new
# wires against the old ones. So every signal wire goes, and the layout is routed afresh.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
global_route -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
set_max_transition $eco_max_transition [current_design]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_shift_cap_margin
return_to_strips
# Hold goes back to the platform's figures. With Metal5 at the fitted figure on every net, this
# repair left four synchronizer inputs between the two shift trees 0.011 ns short at the fast
# corner once routed, where the platform's figures had left none. The fit covers signal nets
# only, and those paths' margin is the skew between two clock trunks.
set_wire_models
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $eco_shift_hold_margin
return_to_strips
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/$stage.congestion.rpt
check_placement
report_clock_slack $stage $mode

filler_placement $fill_cells
check_placement
global_connect

set route_args [list -output_drc $out/reports/$stage.drc.rpt -droute_end_iter $droute_end_iteration -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  filler_placement $fill_cells
  check_placement
  global_connect
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $out/reports/$stage.antenna.txt

check_supplies
report_design_area
write_db $out/$stage.odb
