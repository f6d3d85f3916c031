source flow/lib/setup.tcl
source flow/lib/skew.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl

# from release 1.2 the partition's routed layout takes a last repair (flow/lib/repair.tcl)
set start [expr {$flow_release >= 1.2 ? "5_1_repair" : "5_route"}]
set ::clock_tree_built 1
load_stage $out/$start.odb func
set_propagated_clock [all_clocks]
global_connect

# the database and DEF go out ahead of extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v

# from release 1.2 each corner is timed on its own scaled copy of the extraction, as sign-off
# scales its own
if {$flow_release >= 1.2} {
  extract_corners $out/6_final
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/6_final.spef
  read_spef $out/6_final.spef
}

check_constrained
report_clock_slack 6_final func
write_schedule_report $out/reports/6_final.skew.txt $skew_corner

# hold buffers against the standard-cell area, fill aside
set hold_area 0.0
set hold_count 0
set fill_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  } elseif {[$master getName] in $fill_cells} {
    set fill_area [expr {$fill_area + $area}]
  }
}
set cell_area [expr {[cell_area] - $fill_area}]
set report [open $out/reports/6_final.hold_buffers.txt w]
puts $report [format "hold buffers %d, %.1f um2 of %.1f um2 standard-cell area (%.2f%%, limit %.0f%%)" \
  $hold_count $hold_area $cell_area [expr {100 * $hold_area / $cell_area}] [expr {100 * $hold_buffer_limit}]]
close $report
puts [exec cat $out/reports/6_final.hold_buffers.txt]
