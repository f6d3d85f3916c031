source flow/lib/setup.tcl
source flow/lib/skew.tcl
source flow/$design/clock.tcl

set corner $::env(CORNER)
set stage $::env(STAGE)
foreach file [list $out/$stage.odb $::env(SPEF)] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# offsets from the mean arrival at the flops outside the schedule, as check_skew measures them,
# on sign-off's parasitics of the corner
set corners [list $corner]
set ::clock_tree_built 1
load_stage $out/$stage.odb func
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

lassign [measure_schedule $corner] reference insertion skew unclocked entries
if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins have no propagated clock, such as [lindex $unclocked 0]"
}
foreach group [dict keys $skew_offsets] {
  if {[lsearch -index 0 $entries $group] < 0} {
    error "$group has no sinks in the layout"
  }
}

set handle [open $::env(OUTPUT) w]
puts $handle "level,corner,entry,sink,planned_ns,achieved_ns,difference_ns"
foreach entry $entries {
  lassign $entry group name planned achieved
  puts $handle [format "%s,%s,%s,%s,%.3f,%.4f,%.4f" $design $corner $group $name $planned $achieved \
    [expr {$achieved - $planned}]]
}
close $handle

# the schedule as the flow holds it, one Tcl list a line: level entry offset sinks reason
set handle [open $::env(OUTPUT).entries w]
if {[info exists skew_schedule]} {
  dict for {group entry} $skew_schedule {
    puts $handle [list $design $group [dict get $entry offset] [dict get $entry sinks] [dict get $entry reason]]
  }
}
close $handle

puts [format "skew_schedule %s %s: %d sinks, mean arrival at the flops outside the schedule %.3f ns" \
  $design $corner [llength $entries] $reference]
