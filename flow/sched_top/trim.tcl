source flow/lib/setup.tcl
source flow/lib/skew.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl

set ::clock_tree_built 1
load_stage $out/3_cts.odb func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The delay chains are trimmed on global-route parasitics in a session of their own: a cell changed
# in place leaves the estimate in a state that repair refuses (EST-0104), and the next stage routes
# afresh. Each pass ends with a new estimate.
pin_access
global_route -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
for {set pass 0} {$pass < $trim_passes} {incr pass} {
  set steps [trim_trees $skew_corner]
  estimate_parasitics -global_routing
  if {!$steps} break
}

# From release 1.2 a top tree whose chain is down to its shortest cells and still arrives late
# steps the chain's first cell as well, with a new estimate after each step, since the change
# drops the estimate of the long feed in front of it. On the layout of 26e23b6 the feed of the
# south strip under u_channel2 came out 0.26 ns later at global route than at the tree, and its
# chain stopped 0.54 ns late with three buf_2 behind a dlygate4sd3_1.
if {$flow_release >= 1.2} {
  set pins [lmap inst [block_instances] {concat [$inst getName]/$::clock_port}]
  lassign [partition_tree_path $skew_corner] - internal
  set target [expr {[mean_arrival $pins $skew_corner] + $internal - $partition_register_window / 2}]
  set shortest [lindex $trim_cells 0]
  foreach tap [[ord::get_db_block] getInsts] {
    if {![string match *_tap [$tap getName]] || ![llength [delay_chain $tap]]} continue
    set chain [delay_chain $tap]
    set drives_partition 0
    foreach iterm [[[$tap getFirstOutput] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set drives_partition 1
      }
    }
    if {$drives_partition} continue
    if {[llength [lsearch -all -not -exact [lmap cell [lrange $chain 0 end-1] {[$cell getMaster] getName}] $shortest]]} continue
    set first [lindex $chain end]
    set sinks [tree_sinks [[$tap getFirstOutput] getNet]]
    set arrival [mean_arrival $sinks $skew_corner]
    while {$arrival - $target > $trim_tolerance} {
      set master [[$first getMaster] getName]
      set index [lsearch -exact $trim_cells $master]
      if {$index <= 0} break
      set shorter [lindex $trim_cells [expr {$index - 1}]]
      $first swapMaster [[ord::get_db] findMaster $shorter]
      estimate_parasitics -global_routing
      set next [mean_arrival $sinks $skew_corner]
      if {abs($next - $target) >= abs($arrival - $target)} {
        $first swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -global_routing
        break
      }
      puts [format "trim %s: first cell %s to %s, mean arrival %.3f to %.3f ns for a target of %.3f ns" \
        [$tap getName] $master $shorter $arrival $next $target]
      set arrival $next
    }
  }
}
write_partition_clock_report $out/reports/3_1_trim.skew.txt

detailed_placement
check_placement
write_db $out/3_1_trim.odb
