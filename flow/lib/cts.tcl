source flow/lib/setup.tcl
source flow/lib/skew.tcl
source flow/$design/clock.tcl

load_stage $out/2_place.odb func
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Case analysis holds the test controls constant in both modes, so placement left their nets
# unbuffered. They are repaired with it lifted, and the constraints are read again after the tree.
unset_case_analysis [get_ports $test_controls]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# tree
set detached [detach_early_sinks]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock pins sit one track from their neighbours, so the nets from the clock ports drop the
# double-spacing rule that the tree builder gives its root.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $net setNonDefaultRule NULL
  }
}

# schedule offsets
attach_early_sinks $detached $skew_corner
detailed_placement
estimate_parasitics -placement
write_schedule_report $out/reports/3_cts.skew.txt $skew_corner

# port budgets follow the built tree, so the constraints are read again; repair then runs with
# the test controls free, so that the scan shift paths get hold repair too
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports $test_controls]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at slow, then hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
set_case_analysis 0 [get_ports $test_controls]
estimate_parasitics -placement

global_connect
check_supplies
check_constrained
report_design_area
report_clock_slack 3_cts func
write_db $out/3_cts.odb
