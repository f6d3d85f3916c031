source flow/lib/setup.tcl
source flow/$design/clock.tcl

set stage $::env(STAGE)
set routed [file exists $out/$stage.spef]
if {$routed} {
  set ::clock_tree_built 1
}
load_stage $out/$stage.odb func
if {$routed} {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    set spef $out/${stage}_$corner.spef
    if {![file exists $spef]} {
      set spef $out/$stage.spef
    }
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# data pins of the request registers, whose outputs reach a partition's req_ pins through buffers
proc request_registers {} {
  set found {}
  foreach partition [block_instances] {
    foreach iterm [$partition getITerms] {
      if {![string match req_* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set data [$driver findITerm D]
        if {$data ne "NULL"} {
          lappend found {*}[get_pins [$driver getName]/D]
          break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
    }
  }
  return $found
}

proc location {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    return [format "port at (%.0f, %.0f)" [um [$box xMin]] [um [$box yMin]]]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  return [format "(%.0f, %.0f)" [um $x] [um $y]]
}

proc compare_slack {a b} {
  return [expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}]
}

proc report_class {class args} {
  foreach {side corner} {max slow min fast} {
    set paths [find_timing_paths {*}$args -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts [format "%-24s %-5s %-4s none" $class $side $corner]
      continue
    }
    set path [lindex [lsort -command compare_slack $paths] 0]
    set from [get_property $path startpoint]
    set to [get_property $path endpoint]
    puts [format "%-24s %-5s %-4s %7.3f  %s %s -> %s %s" $class $side $corner [get_property $path slack] \
      [get_full_name $from] [location $from] [get_full_name $to] [location $to]]
  }
}

set partition_pins [lmap pattern {req_* cfg_* dfi_* issue_* credit_* fault_*} {
  get_pins -quiet u_channel*/$pattern
}]
lassign $partition_pins req cfg dfi issue credit fault
report_class "FIFO to router" -to [request_registers]
report_class "router to partition" -to $req
report_class "configuration" -to $cfg
report_class "DFI retiming" -from $dfi
report_class "DFI ports" -to [get_ports dfi*]
report_class "notices" -from $issue
report_class "credits" -from $credit
report_class "faults" -from $fault
report_class "crossings" -from [get_clocks fab_clk] -to [get_clocks sched_clk]
report_class "crossings back" -from [get_clocks sched_clk] -to [get_clocks fab_clk]
report_class "all"
