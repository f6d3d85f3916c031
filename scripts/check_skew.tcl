source flow/lib/setup.tcl
source flow/lib/skew.tcl
source flow/$design/clock.tcl

# a schedule or a partition view other than the committed one, to show that the check fails on a
# bad input
if {[info exists ::env(SKEW_INPUT)]} {
  source $::env(SKEW_INPUT)
}

# the specification's limits, kept apart from the flow's own copies
set skew_tolerance 0.15
set skew_limit 0.6
set insertion_limit [dict get {sched_channel 2.7 sched_top 4.6} $design]

set faults 0
proc fault {message} {
  puts "FAIL $message"
  incr ::faults
}

# the schedule holds at every corner; CORNER picks one other than the schedule's own
if {[info exists ::env(CORNER)]} {
  set skew_corner $::env(CORNER)
}

# the routed tree with its extracted parasitics, at the schedule's corner alone, from the corner's
# own copy where the flow wrote one
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set spef $out/${stage}_$skew_corner.spef
if {![file exists $spef]} {
  set spef $out/$stage.spef
}
foreach file [list $out/$stage.odb $spef] {
  if {![file exists $file]} {
    fault "missing $file"
  }
}
if {$faults} {
  puts "check_skew $design $stage: $faults failed"
  exit 1
}
set corners [list $skew_corner]
set ::clock_tree_built 1
# The top is judged in each mode: in shift mode scan_clk drives every tree through the clock muxes
# and the partitions' clock pins. The partition has one clock in both modes.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set partition_clock [dict get {func sched_clk shift scan_clk} $mode]
puts "mode: $mode"
load_stage $out/$stage.odb $mode
set_propagated_clock [all_clocks]
puts "parasitics: $spef"
read_spef $spef

# The top has no schedule of its own. Its registers are judged by clock, and the insertion counts
# through each partition's own tree as its timing view gives it. Skew across the hierarchy and the
# schedule in each partition copy are judged by the flat timing check.
proc check_top {} {
  set partition_pins {}
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] in $::blocks} {
      lappend partition_pins [$inst getName]/$::clock_port
    }
  }
  if {![llength $partition_pins]} {
    fault "no partition instance in the layout"
  }
  lassign [partition_tree_path $::skew_corner] internal_min internal_max
  puts [format "partition tree path at %s from its view: %.3f to %.3f ns" $::skew_corner $internal_min $internal_max]
  foreach clock [lmap clock [get_clocks *] {get_name $clock}] {
    set mids {}
    set insertion 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [get_full_name $pin]
      if {$name in $partition_pins} continue
      set mid [clock_arrival $name $::skew_corner]
      if {$mid eq ""} {
        fault "$name has no propagated clock"
        continue
      }
      lappend mids $mid
      set insertion [expr {max($insertion, [clock_arrival $name $::skew_corner late])}]
    }
    if {![llength $mids]} {
      fault "$clock reaches no register of the top"
      continue
    }
    set low [tcl::mathfunc::min {*}$mids]
    set high [tcl::mathfunc::max {*}$mids]
    puts [format "%s: %d top registers, %.3f to %.3f ns" $clock [llength $mids] $low $high]
    if {$clock eq $::partition_clock} {
      foreach pin $partition_pins {
        set mid [clock_arrival $pin $::skew_corner]
        set late [clock_arrival $pin $::skew_corner late]
        if {$mid eq ""} {
          fault "$pin has no propagated clock"
          continue
        }
        set insertion [expr {max($insertion, $late + $internal_max)}]
        puts [format "%s: %s %.3f ns, its registers %.3f to %.3f ns" $clock $pin $mid \
          [expr {$mid + $internal_min}] [expr {$mid + $internal_max}]]
      }
    }
    set skew [expr {$high - $low}]
    if {$skew > $::skew_limit} {
      fault [format "%s: skew among the top's registers %.3f ns, over %.3f" $clock $skew $::skew_limit]
    } else {
      puts [format "PASS %s: skew among the top's registers %.3f ns" $clock $skew]
    }
    if {$insertion > $::insertion_limit} {
      fault [format "%s: insertion %.3f ns, over %.3f" $clock $insertion $::insertion_limit]
    } else {
      puts [format "PASS %s: insertion %.3f ns" $clock $insertion]
    }
  }
}

proc check_partition {} {
  lassign [measure_schedule $::skew_corner] reference insertion skew unclocked entries
  puts [format "corner %s, stage %s, mean flop arrival %.3f ns" $::skew_corner $::stage $reference]

  foreach name $unclocked {
    fault "$name has no propagated clock"
  }

  set measured {}
  foreach entry $entries {
    lassign $entry group name planned achieved
    lappend measured $group
    set error [expr {$achieved - $planned}]
    set line [format "%s %s: planned %+.3f ns, achieved %+.3f ns, off by %+.3f ns" $group $name $planned $achieved $error]
    if {abs($error) > $::skew_tolerance} {
      fault "$line, over $::skew_tolerance"
    } else {
      puts "PASS $line"
    }
  }
  foreach group [dict keys $::skew_offsets] {
    if {$group ni $measured} {
      fault "$group has no sinks in the layout"
    }
  }

  if {$skew > $::skew_limit} {
    fault [format "skew outside the schedule %.3f ns, over %.3f" $skew $::skew_limit]
  } else {
    puts [format "PASS skew outside the schedule %.3f ns" $skew]
  }
  if {$insertion > $::insertion_limit} {
    fault [format "insertion %.3f ns, over %.3f" $insertion $::insertion_limit]
  } else {
    puts [format "PASS insertion %.3f ns" $insertion]
  }
}

if {[llength $blocks]} {
  check_top
} else {
  check_partition
}

if {$faults} {
  puts "check_skew $design $stage $mode: $faults failed"
  exit 1
}
puts "check_skew $design $stage $mode: all passed"
