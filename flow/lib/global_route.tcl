source flow/lib/setup.tcl
source flow/lib/skew.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl

set ::clock_tree_built 1
load_stage $out/3_cts.odb func
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $out/reports/4_route_global.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# slew and capacitance, then setup and hold, on global route parasitics, with the test controls
# free as at the tree
unset_case_analysis [get_ports $test_controls]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
if {$flow_release >= 1.4} {
  source flow/lib/diodes.tcl
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/4_route_global.repair_congestion.rpt

set_case_analysis 0 [get_ports $test_controls]

# antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $out/reports/4_route_global.antenna.txt

estimate_parasitics -global_routing
global_connect
check_supplies
report_design_area
report_clock_slack 4_route_global func
write_schedule_report $out/reports/4_route_global.skew.txt $skew_corner
write_db $out/4_route_global.odb
