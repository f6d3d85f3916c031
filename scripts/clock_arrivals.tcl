# Clock arrivals of register groups and the worst paths into one group, at one corner a session.
# Environment: LEVEL, BUILD_DIR, NUM_CORES, STAGE, CORNER (slow or fast), REGISTERS (instance-name
# patterns, space-separated), ENDPOINTS (a pattern of the registers whose worst paths are reported;
# hold at the fast corner, setup at the slow one).
source flow/lib/setup.tcl

set stage $::env(STAGE)
set corner $::env(CORNER)
set corners [list $corner]
set spef $out/${stage}_$corner.spef
if {![file exists $spef]} {
  set spef $out/$stage.spef
}
if {![file exists $spef]} {
  error "missing $spef"
}
set ::clock_tree_built 1
load_stage $out/$stage.odb func
set_propagated_clock [all_clocks]
read_spef $spef

puts "clock arrivals at the registers' clock pins, $corner corner, $stage (late, rising edge):"
foreach pattern $::env(REGISTERS) {
  set times [lsort -real [lmap pin [get_pins -hierarchical $pattern/CLK] {get_property $pin arrival_max_rise}]]
  if {![llength $times]} {
    error "no clock pin matches $pattern/CLK"
  }
  puts [format "  %-32s %4d registers, %.3f to %.3f ns, mean %.3f ns" $pattern [llength $times] \
    [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

set check [expr {$corner eq "fast" ? "min" : "max"}]
report_checks -path_delay $check -to [get_pins -hierarchical $::env(ENDPOINTS)/D] -group_path_count 2 \
  -format full_clock_expanded -fields {fanout} -digits 3
