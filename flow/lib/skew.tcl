# rising-edge clock arrival in ns at a pin at one corner, midway between its early and late paths
# or the late one alone; empty where no propagated clock reaches the pin
proc clock_arrival {pin corner {side mid}} {
  # the path iterator reads arrivals as they stand, so the search is brought up to date first
  sta::worst_slack_cmd max
  set times {}
  foreach delay {min max} {
    set paths [[lindex [[sta::find_pin $pin] vertices] 0] path_iterator rise $delay]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  if {$side eq "late"} {
    return [tcl::mathfunc::max {*}$times]
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# schedule sinks by pin name, each with its group
proc schedule_sinks {} {
  set sinks [dict create]
  foreach group [dict keys $::skew_offsets] {
    foreach iterm [skew_group $group] {
      dict set sinks [iterm_name $iterm] $group
    }
  }
  return $sinks
}

# arrival of every register and macro clock pin: {pin {group arrival late}}, group - outside the
# schedule
proc sink_arrivals {corner} {
  set scheduled [schedule_sinks]
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set group [expr {[dict exists $scheduled $name] ? [dict get $scheduled $name] : "-"}]
    dict set found $name [list $group [clock_arrival $name $corner] [clock_arrival $name $corner late]]
  }
  return $found
}

# the reference of every offset: the mean arrival at the flops outside the schedule
proc reference_arrival {arrivals} {
  set macro_pins {}
  foreach inst [block_instances] {
    foreach iterm [$inst getITerms] {
      lappend macro_pins [iterm_name $iterm]
    }
  }
  set times {}
  dict for {name entry} $arrivals {
    lassign $entry group time
    if {$group eq "-" && $time ne "" && $name ni $macro_pins} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no flop outside the skew schedule has a propagated clock"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# achieved schedule and tree figures: {reference insertion skew unclocked entries}, where insertion
# is the latest late arrival and each entry is {group pin planned achieved}
proc measure_schedule {corner} {
  set arrivals [sink_arrivals $corner]
  set reference [reference_arrival $arrivals]
  set insertion 0.0
  set outside {}
  set unclocked {}
  set entries {}
  dict for {name entry} $arrivals {
    lassign $entry group time late
    if {$time eq ""} {
      lappend unclocked $name
      continue
    }
    set insertion [expr {max($insertion, $late)}]
    if {$group eq "-"} {
      lappend outside $time
    } else {
      set planned [dict get $::skew_offsets $group]
      lappend entries [list $group $name $planned [expr {$time - $reference}]]
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$outside] - [tcl::mathfunc::min {*}$outside]}]
  return [list $reference $insertion $skew $unclocked [lsort -index 1 [lsort -index 0 $entries]]]
}

proc write_schedule_report {file corner} {
  lassign [measure_schedule $corner] reference insertion skew unclocked entries
  set report [open $file w]
  puts $report [format "corner %s, mean flop arrival %.3f ns, insertion %.3f ns, skew outside the schedule %.3f ns" \
    $corner $reference $insertion $skew]
  puts $report [format "%-6s %-40s %8s %9s %7s" group sink planned achieved error]
  foreach entry $entries {
    lassign $entry group name planned achieved
    puts $report [format "%-6s %-40s %8.3f %9.3f %7.3f" $group $name $planned $achieved [expr {$achieved - $planned}]]
  }
  foreach name $unclocked {
    puts $report "unclocked $name"
  }
  close $report
  puts [exec cat $file]
}

# Early sinks leave the clock net before the tree is built, since the tree builder balances every
# sink it sees and ignores set_clock_latency on pins. Returns {group iterm} pairs.
proc detach_early_sinks {} {
  set detached {}
  dict for {group offset} $::skew_offsets {
    if {$offset >= 0} continue
    foreach iterm [skew_group $group] {
      $iterm disconnect
      lappend detached $group $iterm
    }
  }
  return $detached
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
}

# nets of the tree ahead of any clock gate that have a free fanout slot, nearest to a sink first:
# {net driver arrival distance}
proc tree_taps {sink corner} {
  set block [ord::get_db_block]
  lassign [$sink getAvgXY] - sink_x sink_y
  set taps {}
  set queue [list [[$block findBTerm $::clock_port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if {$driver ne "NULL" && [llength $loads] < $::max_clock_fanout} {
      set arrival [clock_arrival [iterm_name $driver] $corner]
      lassign [[$driver getInst] getLocation] x y
      set distance [um [expr {abs($x - $sink_x) + abs($y - $sink_y)}]]
      if {$arrival ne ""} {
        lappend taps [list $net $driver $arrival $distance]
      }
    }
    foreach load $loads {
      set inst [$load getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -real -index 3 $taps]
}

# An early sink gets a leaf net of its own: a buffer beside a tree net's driver, which drives the
# sink alone. The nearest taps that arrive ahead of the target are tried with each buffer, and the
# pair closest to the target arrival is kept.
proc attach_early_sinks {detached corner} {
  set block [ord::get_db_block]
  set reference [reference_arrival [sink_arrivals $corner]]
  set index 0
  foreach {group iterm} $detached {
    set name [iterm_name $iterm]
    set offset [dict get $::skew_targets $group]
    if {[info exists ::skew_sink_targets] && [dict exists $::skew_sink_targets $name]} {
      set offset [dict get $::skew_sink_targets $name]
    }
    set target [expr {$reference + $offset}]
    set net_name skew_${group}_net_$index
    set buffer_name skew_${group}_buf_$index
    set leaf [odb::dbNet_create $block $net_name]
    $leaf setSigType CLOCK
    $iterm connect $leaf
    set best ""
    set tried 0
    foreach tap [tree_taps $iterm $corner] {
      lassign $tap net driver tap_arrival
      if {$tap_arrival > $target || $tap_arrival < $target - $::tap_window} continue
      if {[incr tried] > $::tap_trials} break
      foreach master $::skew_buffers {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
        lassign [[$driver getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        estimate_parasitics -placement
        set arrival [clock_arrival $name $corner]
        set slew [get_property [sta::find_pin $name] slew_max_rise]
        odb::dbInst_destroy $buffer
        if {$arrival eq "" || $slew > $::skew_max_slew} continue
        set miss [expr {abs($arrival - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $net $master $x $y $arrival]
        }
      }
    }
    if {$best eq ""} {
      error "no tree net within $::tap_window ns ahead of $name's target of [format %.3f $target] ns drives it within $::skew_max_slew ns of slew"
    }
    lassign $best miss net master x y arrival
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    puts [format "skew %s: %s from %s through %s, %.3f ns for a target of %.3f ns" \
      $group $name [$net getName] $master $arrival $target]
    incr index
  }
  estimate_parasitics -placement
}
