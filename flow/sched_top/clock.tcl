# clock trees; the kit's fanout limit of 8 binds clock nets too
set clock_port sched_clk
set max_clock_fanout 8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set partition_buffer_distance 300
set partition_wire_unit 20

# test controls held by case analysis, lifted while repair builds their trees
set test_controls {test_mode scan_en}

# no offsets at the top: its registers stay within the common skew limit
set skew_offsets {}

proc skew_group {group} {
  return {}
}

# tree limits of the specification, judged on the routed tree at slow; the insertion counts from
# the top's clock pin, through each partition's own tree
set skew_corner slow
set skew_tolerance 0.15
set skew_limit 0.6
set insertion_limit 4.6

# Repair after the tree: setup at slow, hold at both corners. Each complete reroute moved the worst
# setup path by up to 0.3 ns, so setup keeps that margin from here on.
set cts_setup_margin 0.3
set cts_hold_margin 0.03

# chains never mix the two functional clocks: two for each
set scan_segments {
  {0 sched_clk *}
  {1 sched_clk *}
  {2 fab_clk *}
  {3 fab_clk *}
}

# taps and delay cells for balancing the top's trees, longest first
set gate_tap_buffer sg13g2_buf_4
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# the net that a clock port reaches through its clock mux
proc clock_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set muxes [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $muxes] != 1} {
    error "clock port $port drives [llength $muxes] cells, expected its clock mux"
  }
  return [[[lindex $muxes 0] findITerm X] getNet]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# a buffer at x y between the net and the sinks, which move to its new net
proc clock_tap {name net x y sinks {master ""}} {
  if {$master eq ""} {
    set master $::cts_root_buffer
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_tap]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap [odb::dbNet_create $block $name]
  $tap setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap
  }
  return $tap
}

# The tree builder leaves short branches unbuffered, so one of its buffers can drive up to 16
# others. Their loads are split by x among new buffers of the same cell beside them.
proc split_clock_fanout {} {
  set block [ord::get_db_block]
  set index 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if {[$net getSigType] ne "CLOCK" || [llength $loads] <= $::max_clock_fanout} continue
    set loads [lsort -command compare_x $loads]
    set groups [expr {([llength $loads] + $::max_clock_fanout - 1) / $::max_clock_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set master [[[$driver getInst] getMaster] getName]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      clock_tap clock_split_$index $net {*}[center $group] $group $master
      incr index
    }
  }
  puts "clock fanout: $index buffers added to keep every clock net within $::max_clock_fanout loads"
}

proc compare_x {a b} {
  return [expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}]
}

proc center {sinks} {
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set count [llength $sinks]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]]
}

proc tap_driver {net} {
  return [[$net getFirstOutput] getInst]
}

# register and partition clock pins below a net, through buffers and clock gates
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[is_repeater $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        lappend sinks [iterm_name $iterm]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins corner} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      error "$pin has no propagated clock"
    }
    lappend times $time
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# the partition's own clock tree path, rising edge, from its view: {min max}
proc partition_tree_path {corner} {
  set file [open [macro_lib sched_channel $corner]]
  set text [read $file]
  close $file
  set paths {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "no ${side}_clock_tree_path on the clock pin in [macro_lib sched_channel $corner]"
    }
    lappend paths $value
  }
  return $paths
}

# A chain of delay cells in front of a tap brings the mean arrival at its sinks up to the target.
# Each cell goes in only while it leaves the mean below the target, longest cells first, and a last
# shortest cell only if it brings the mean closer.
proc add_delay_cell {input master name} {
  set block [ord::get_db_block]
  lassign [[$input getInst] getLocation] x y
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [$input getNet]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  $input disconnect
  $input connect $delayed
  estimate_parasitics -placement
  return $cell
}

proc remove_delay_cell {input cell} {
  set net [[$cell findITerm A] getNet]
  set delayed [$input getNet]
  $input disconnect
  $input connect $net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $delayed
  estimate_parasitics -placement
}

proc balance_tree {tap sinks target corner} {
  set input [$tap findITerm A]
  set arrival [mean_arrival $sinks $corner]
  set start $arrival
  set index 0
  foreach master $::delay_cells {
    while {$arrival < $target} {
      set cell [add_delay_cell $input $master [$tap getName]_delay_$index]
      set next [mean_arrival $sinks $corner]
      if {$next > $target} {
        remove_delay_cell $input $cell
        break
      }
      set arrival $next
      incr index
    }
  }
  set cell [add_delay_cell $input [lindex $::delay_cells end] [$tap getName]_delay_$index]
  set next [mean_arrival $sinks $corner]
  if {abs($next - $target) < abs($target - $arrival)} {
    set arrival $next
    incr index
  } else {
    remove_delay_cell $input $cell
  }
  puts [format "balance %s: %d delay cells, mean arrival %.3f to %.3f ns for a target of %.3f ns" \
    [$tap getName] $index $start $arrival $target]
}

# Global routing moves the long feeds of the trees to other layers than the placement estimate
# assumed, by up to 0.4 ns, so the delay chains are trimmed on its parasitics. Each chain cell can
# step to the next shorter or longer cell in place, which leaves the routing as it is, and the step
# that brings the tap's mean arrival closest to its target is taken until none helps. The first
# cell of a chain stays, since a change there drops the estimate of the long net that feeds it.
set trim_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set trim_tolerance 0.03
set trim_passes 2

# the partition's registers outside its schedule, as its own routed tree places them
set partition_register_window 0.2

proc delay_chain {tap} {
  set chain {}
  set net [[$tap findITerm A] getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set cell [[$net getFirstOutput] getInst]
    if {![string match *_delay_* [$cell getName]]} break
    lappend chain $cell
    set net [[$cell findITerm A] getNet]
  }
  return $chain
}

proc trim_tree {tap target corner} {
  set sinks [tree_sinks [[$tap getFirstOutput] getNet]]
  set input [$tap getName]/A
  set start [mean_arrival $sinks $corner]
  set offset [expr {$start - [clock_arrival $input $corner]}]
  set arrival $start
  set steps 0
  while {abs($arrival - $target) > $::trim_tolerance} {
    set step [expr {$arrival > $target ? -1 : 1}]
    set best ""
    foreach cell [lrange [delay_chain $tap] 0 end-1] {
      set master [[$cell getMaster] getName]
      set index [expr {[lsearch -exact $::trim_cells $master] + $step}]
      if {$index < 0 || $index >= [llength $::trim_cells]} continue
      $cell swapMaster [[ord::get_db] findMaster [lindex $::trim_cells $index]]
      set next [expr {[clock_arrival $input $corner] + $offset}]
      $cell swapMaster [[ord::get_db] findMaster $master]
      if {$best eq "" || abs($next - $target) < abs([lindex $best 1] - $target)} {
        set best [list $cell $next [lindex $::trim_cells $index]]
      }
    }
    if {$best eq "" || abs([lindex $best 1] - $target) >= abs($arrival - $target)} break
    lassign $best cell arrival master
    $cell swapMaster [[ord::get_db] findMaster $master]
    incr steps
  }
  puts [format "trim %s: %d steps, mean arrival %.3f to %.3f ns for a target of %.3f ns" \
    [$tap getName] $steps $start $arrival $target]
  return $steps
}

# partition drivers to the earliest partition pin, then the top's taps to the partitions' registers
proc trim_trees {corner} {
  set partition_taps {}
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *_tap [$inst getName]] || ![llength [delay_chain $inst]]} continue
    set drives_partition 0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set drives_partition 1
      }
    }
    if {$drives_partition} {
      lappend partition_taps $inst
    } else {
      lappend taps $inst
    }
  }
  set pins [lmap inst [block_instances] {concat [$inst getName]/$::clock_port}]
  set earliest [tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival $pin $corner}]]
  set steps 0
  foreach tap $partition_taps {
    incr steps [trim_tree $tap $earliest $corner]
  }
  lassign [partition_tree_path $corner] - internal
  set target [expr {[mean_arrival $pins $corner] + $internal - $::partition_register_window / 2}]
  foreach tap $taps {
    incr steps [trim_tree $tap $target $corner]
  }
  return $steps
}

# Clock figures of the top and of each partition, at both corners. A partition's registers are
# clocked at its pin arrival plus its own tree path, as its view gives them.
proc write_partition_clock_report {file} {
  set report [open $file w]
  foreach corner $::corners {
    lassign [partition_tree_path $corner] internal_min internal_max
    set insertion 0.0
    foreach clock [lmap clock [get_clocks *] {get_name $clock}] {
      set mids {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set mid [clock_arrival $name $corner]
        if {$mid eq ""} {
          puts $report "unclocked $name"
          continue
        }
        lappend mids $mid
        set insertion [expr {max($insertion, [clock_arrival $name $corner late])}]
      }
      set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
      set low [tcl::mathfunc::min {*}$mids]
      set high [tcl::mathfunc::max {*}$mids]
      puts $report [format "%s %s: %d top registers, mean %.3f ns, %.3f to %.3f ns, skew %.3f ns" \
        $corner $clock [llength $mids] $mean $low $high [expr {$high - $low}]]
      if {$clock ne $::clock_port} continue
      foreach inst [block_instances] {
        set pin [$inst getName]/$::clock_port
        set mid [clock_arrival $pin $corner]
        set late [clock_arrival $pin $corner late]
        set insertion [expr {max($insertion, $late + $internal_max)}]
        puts $report [format "%s %s: %s pin %.3f ns, its registers %.3f to %.3f ns, top mean %+.3f ns from its latest" \
          $corner $clock $pin $mid [expr {$mid + $internal_min}] [expr {$mid + $internal_max}] \
          [expr {$mean - $mid - $internal_max}]]
      }
    }
    puts $report [format "%s: insertion %.3f ns (limit %.1f)" $corner $insertion $::insertion_limit]
  }
  close $report
  puts [exec cat $file]
}

# Repair buffers a long net where its wire runs, and a net between the strips runs over the
# partitions or through a channel, where no row is left. Such buffers go to the nearer strip at
# their own x before legalization, which would otherwise search too short a distance. Cells named
# in the dict held stay where they are.
proc return_to_strips {{held {}}} {
  set block [ord::get_db_block]
  set bottom ""
  set top 0
  foreach inst [block_instances] {
    set box [$inst getBBox]
    if {$bottom eq "" || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
    set top [expr {max($top, [$box yMax])}]
  }
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set north_row [expr {$top + [dbu $::partition_halo]}]
  set south_row [expr {$bottom - [dbu $::partition_halo] - $row}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $held [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$y + $row <= $north_row && $y > $south_row} {
      $inst setLocation $x [expr {2 * $y > $bottom + $top ? $north_row : $south_row}]
      incr moved
    }
  }
  puts "placement: $moved repair cells returned from the partition band to the strips"
}
