source flow/lib/setup.tcl
source flow/lib/skew.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl

# the layout ends with the shift round, or with release 1.2's last repair; the ECO of the released
# top ends in a stage of its own
set start [expr {$flow_release >= 1.2 ? "5_3_eco" : "5_2_eco"}]
if {[info exists ::env(START)]} {
  set start $::env(START)
}

set ::clock_tree_built 1
load_stage $out/$start.odb func
set_propagated_clock [all_clocks]
global_connect

# the database and DEF go out ahead of extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v

extract_corners $out/6_final

check_constrained
report_clock_slack 6_final func
write_partition_clock_report $out/reports/6_final.skew.txt

# hold buffers against the standard-cell area, fill aside
set hold_area 0.0
set hold_count 0
set fill_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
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
