# Chain segments by clock and skew group, stitched right after global placement. A segment
# {chain group pattern} takes the scan flops whose clock or skew group is group (- for any flop
# outside the skew groups) and whose name matches pattern; flops go to the first segment that
# takes them, and segments that repeat the same group and pattern share those flops in order of
# their rows. A chain passes its segments in the order listed.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc skew_members {} {
  set members {}
  foreach group [dict keys $::skew_offsets] {
    foreach pin [skew_group $group] {
      set inst [$pin getInst]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set members [$inst getName] $group
      }
    }
  }
  return $members
}

proc flop_clock {inst} {
  set clocks [get_property [sta::find_pin [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

proc skew_offset {inst members} {
  set name [$inst getName]
  if {[dict exists $members $name]} {
    return [dict get $::skew_offsets [dict get $members $name]]
  }
  return 0.0
}

# The first stage of a sync_cell (its meta register) must feed its second stage and nothing
# else, so a chain passes both stages in order and carries on from the second.
proc synchronizer_stages {} {
  set stages [dict create]
  foreach inst [scan_flops] {
    if {![string match {*.meta$*} [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" ||
        ![string match sg13g2_sdf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "synchronizer stage [$inst getName] does not feed exactly one flop"
    }
    dict set stages [$inst getName] [[lindex $loads 0] getInst]
  }
  return $stages
}

proc scan_segment {inst members} {
  set name [$inst getName]
  set group [expr {[dict exists $members $name] ? [dict get $members $name] : [flop_clock $inst]}]
  foreach segment $::scan_segments {
    lassign $segment chain want pattern
    if {(($want eq "-" && ![dict exists $members $name]) || $want eq $group) &&
        [string match $pattern $name]} {
      return [list $want $pattern]
    }
  }
  error "scan flop $name (group $group) fits no segment"
}

# Returns each chain's parts in segment order. A part is a list of units {y x flops}, where a
# unit is a single flop or both stages of a synchronizer.
proc plan_scan_chains {file} {
  set members [skew_members]
  set stages [synchronizer_stages]
  set second [dict create]
  dict for {first next} $stages {
    dict set second [$next getName] $first
  }
  set taken [dict create]
  foreach inst [scan_flops] {
    set name [$inst getName]
    if {[dict exists $second $name]} continue
    set key [scan_segment $inst $members]
    set unit [list $inst]
    if {[dict exists $stages $name]} {
      set next [dict get $stages $name]
      if {[scan_segment $next $members] ne $key} {
        error "synchronizer stages $name and [$next getName] fall in different segments"
      }
      lappend unit $next
    }
    lassign [$inst getLocation] x y
    dict lappend taken $key [list $y $x $unit]
  }

  # segments of one group and pattern share its units by rows, split by flop count
  set shares [dict create]
  dict for {key units} $taken {
    set chains [lmap segment $::scan_segments {
      if {[lrange $segment 1 2] ne $key} continue
      lindex $segment 0
    }]
    set units [lsort -real -index 0 [lsort -real -index 1 $units]]
    set flops 0
    foreach unit $units {
      incr flops [llength [lindex $unit 2]]
    }
    set share [expr {int(ceil(double($flops) / [llength $chains]))}]
    set count 0
    foreach unit $units {
      dict lappend shares [list $key [expr {min($count / $share, [llength $chains] - 1)}]] $unit
      incr count [llength [lindex $unit 2]]
    }
  }

  set plan [dict create]
  set used [dict create]
  set lines {}
  foreach segment $::scan_segments {
    lassign $segment chain want pattern
    set key [list $want $pattern]
    dict incr used $key
    set index [expr {[dict get $used $key] - 1}]
    set part {}
    if {[dict exists $shares [list $key $index]]} {
      set part [dict get $shares [list $key $index]]
    }
    dict lappend plan $chain $part
    set flops 0
    foreach unit $part {
      incr flops [llength [lindex $unit 2]]
    }
    lappend lines [list $chain $want $pattern $flops]
  }
  set report [open $file w]
  puts $report [format "%-6s %-10s %-14s %6s" chain group pattern flops]
  foreach line [lsort -integer -index 0 $lines] {
    puts $report [format "%-6s %-10s %-14s %6s" {*}$line]
  }
  close $report
  puts [exec cat $file]
  return $plan
}

# units in bands of 1.4 times their mean spacing, walked back and forth from the corner nearest
# the point where the chain arrives
proc walk_bands {units from} {
  if {![llength $units]} {
    return {}
  }
  lassign $from fx fy
  set ys [lmap unit $units {lindex $unit 0}]
  set xs [lmap unit $units {lindex $unit 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set area [expr {max(1.0, double($x1 - $x0) * ($y1 - $y0))}]
  set band [expr {max($row, sqrt(2.0 * $area / [llength $units]))}]
  set bands [dict create]
  foreach unit $units {
    dict lappend bands [expr {int(([lindex $unit 0] - $y0) / $band)}] $unit
  }
  set order [lsort -integer [dict keys $bands]]
  if {abs($fy - $y1) < abs($fy - $y0)} {
    set order [lreverse $order]
  }
  set descending [expr {abs($fx - $x1) < abs($fx - $x0)}]
  set walked {}
  foreach index $order {
    set row_units [lsort -real -index 1 [dict get $bands $index]]
    if {$descending} {
      set row_units [lreverse $row_units]
    }
    lappend walked {*}$row_units
    set descending [expr {!$descending}]
  }
  return $walked
}

# The flops of one clock net in a row, each net's flops walked in bands, starting with the net
# whose flops lie nearest the point where the chain arrives. A scan path has no logic, so a link
# between two gated branches needs hold buffers for the skew between them.
proc walk_clock_nets {units from} {
  set nets [dict create]
  foreach unit $units {
    set clock [[[lindex $unit 2 0] findITerm CLK] getNet]
    dict lappend nets [expr {$clock eq "NULL" ? "" : [$clock getName]}] $unit
  }
  set walked {}
  while {[dict size $nets]} {
    lassign $from fx fy
    set best ""
    dict for {net members} $nets {
      set ys [lmap unit $members {lindex $unit 0}]
      set xs [lmap unit $members {lindex $unit 1}]
      set distance [expr {abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $fx) +
                          abs([tcl::mathop::+ {*}$ys] / [llength $ys] - $fy)}]
      if {$best eq "" || $distance < $nearest} {
        set best $net
        set nearest $distance
      }
    }
    set part [walk_bands [dict get $nets $best] $from]
    dict unset nets $best
    lappend walked {*}$part
    lassign [lindex $part end] y x
    set from [list $x $y]
  }
  return $walked
}

# each scan port gets its own buffer at the pin, as buffer_ports gave the other ports
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_input {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net [$bterm getNet]
  if {[llength [$net getITerms]]} {
    error "scan_in\[$chain\] already has loads"
  }
  set buffer [port_buffer $bterm scan_in_buffer_$chain]
  [$buffer findITerm A] connect $net
  set data [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm X] connect $data
  return $data
}

# the RTL ties the chain's output port low
proc scan_output {chain data} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_out\[$chain\]]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne [lindex $::tie_low 0]} {
      error "scan_out\[$chain\] is driven by [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  set buffer [port_buffer $bterm scan_out_buffer_$chain]
  [$buffer findITerm A] connect $data
  [$buffer findITerm X] connect $net
}

# A lockup latch goes where the chain changes clock or enters a later skew group, because the
# capturing clock can then lag the launching one. It passes the bit in the low phase of the
# launching clock.
proc needs_lockup {launch capture members} {
  if {[flop_clock $launch] ne [flop_clock $capture]} {
    return 1
  }
  return [expr {[skew_offset $capture $members] > [skew_offset $launch $members]}]
}

proc add_lockup {name launch data} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::tie_high 0]] ${name}_tie]
  lassign [$launch getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm [lindex $::tie_high 1]] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  set out [odb::dbNet_create $block ${name}_out]
  [$latch findITerm Q] connect $out
  return $out
}

# Stitches each chain from scan_in to scan_out. Every flop keeps its chain as the property
# scan_chain, from which the shift test takes the length it expects.
proc stitch_scan_chains {plan file} {
  set block [ord::get_db_block]
  set members [skew_members]
  set stages [synchronizer_stages]
  set lines {}
  set total_flops 0
  set total_lockups 0
  foreach chain [lsort -integer [dict keys $plan]] {
    set data [scan_input $chain]
    set pin [[$block findBTerm scan_in\[$chain\]] getBBox]
    set point [list [$pin xMin] [$pin yMin]]
    set previous ""
    set flops 0
    set lockups 0
    set wire 0
    set changes 0
    foreach part [dict get $plan $chain] {
      set walk [expr {$::scan_walk eq "clock_nets" ? "walk_clock_nets" : "walk_bands"}]
      foreach unit [$walk $part $point] {
        foreach inst [lindex $unit 2] {
          if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            incr changes
          }
          if {$previous ne "" && [needs_lockup $previous $inst $members]} {
            if {[dict exists $stages [$inst getName]]} {
              error "chain $chain would enter synchronizer [$inst getName] behind a lockup latch"
            }
            set data [add_lockup scan_lockup_${chain}_$lockups $previous $data]
            incr lockups
          }
          [$inst findITerm SCD] connect $data
          odb::dbIntProperty_create $inst scan_chain $chain
          lassign [$inst getLocation] x y
          set wire [expr {$wire + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
          set point [list $x $y]
          set data [[$inst findITerm Q] getNet]
          if {$previous eq ""} {
            set first [$inst getName]
          }
          set previous $inst
          incr flops
        }
      }
    }
    if {$previous eq ""} {
      error "scan chain $chain has no flops"
    }
    scan_output $chain $data
    lappend lines [list $chain $flops $lockups $changes [format %.0f [um $wire]] $first [$previous getName]]
    incr total_flops $flops
    incr total_lockups $lockups
  }
  if {$total_flops != [llength [scan_flops]]} {
    error "$total_flops of [llength [scan_flops]] scan flops stitched"
  }

  set report [open $file w]
  puts $report [format "%-6s %6s %8s %13s %9s  %s" chain flops lockups clock_changes wire_um "first, last"]
  foreach line $lines {
    lassign $line chain flops lockups changes wire first last
    puts $report [format "%-6s %6s %8s %13s %9s  %s, %s" $chain $flops $lockups $changes $wire $first $last]
  }
  close $report
  puts [exec cat $file]
  puts "scan: [llength $lines] chains, $total_flops flops, $total_lockups lockup latches"
}
