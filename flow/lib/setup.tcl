source flow/lib/kit.tcl

# the release that is built, 1.0 unless FLOW_RELEASE names a later one
set flow_release [expr {[info exists ::env(FLOW_RELEASE)] ? $::env(FLOW_RELEASE) : 1.0}]
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)
file mkdir $out/reports
set_thread_count $::env(NUM_CORES)

proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master [concat $::macros $::blocks] {
    read_lef [macro_lef $master]
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::cell_lib($corner)
    foreach master [concat $::macros $::blocks] {
      read_liberty -corner $corner [macro_lib $master $corner]
    }
  }
}

proc set_wire_models {} {
  source $::platform_dir/setRC.tcl
}

# any warning while the SDC is read (a name that matches nothing, above all) stops the flow
proc read_constraints {mode} {
  tee -variable ::sdc_messages -quiet [list read_sdc $::sdc($mode)]
  puts $::sdc_messages
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $::sdc_messages]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading $::sdc($mode)"
  }
}

proc load_stage {odb {mode func}} {
  read_views
  read_db $odb
  read_constraints $mode
  set_wire_models
}

# The kit's rules give nominal parasitics, written as NAME.spef. Each corner gets its own copy with
# the coupling and ground capacitance scaled to that corner's extreme, and is timed with it.
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $name.spef
  set scale 1.0
  foreach corner $::corners {
    set factor [expr {[dict get $::corner_cap_scale $corner] / $scale}]
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set scale [dict get $::corner_cap_scale $corner]
    write_spef ${name}_$corner.spef
  }
  foreach corner $::corners {
    read_spef -corner $corner ${name}_$corner.spef
  }
}

# A copy of the mode's constraints without set_driving_cell and set_load, for a timing model:
# write_timing_model counts the driver on the clock port into every clock-to-output and check,
# and the load into every clock-to-output, where the chip adds its own. Returns the copy's path.
proc write_model_constraints {mode file} {
  set handle [open $::sdc($mode)]
  set text [read $handle]
  close $handle
  foreach command {set_driving_cell set_load} {
    if {[regexp "$command\[^\\n\]*\\\\\\n" $text]} {
      error "$::sdc($mode) continues a $command line, which the model's copy cannot leave out"
    }
  }
  file mkdir [file dirname $file]
  set handle [open $file w]
  puts $handle [regsub -all -line {^\s*(set_driving_cell|set_load)\s.*$} $text {}]
  close $handle
  return $file
}

proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# every signal port on exactly one edge
proc check_pin_sides {assigned} {
  set faults 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set uses [llength [lsearch -all -exact $assigned [$bterm getName]]]
    if {$uses != 1} {
      puts "port [$bterm getName] is given $uses edges"
      incr faults
    }
  }
  if {$faults} {
    error "$faults ports without exactly one edge"
  }
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc macro_area {} {
  set area 0
  foreach inst [block_instances] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc site_width {} {
  return [um [[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
}

# fails on a macro off the manufacturing grid, outside the core, in an orientation its LEF
# does not allow, or on top of another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set placed {}
  foreach inst [block_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set orient [$inst getOrient]
    set master [$inst getMaster]
    set allowed {R0}
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {$orient ni $allowed} {
      lappend faults "$name in $orient, which its LEF does not allow"
    }
    foreach other $placed {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] illegal macros"
  }
  puts "macros: [llength $placed] legal"
}

# fails on a supply pin left off its net, or a supply net that check_power_grid rejects;
# before placement the grid alone is checked
proc check_supplies {{stage placed}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 20} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {$stage eq "floorplan"} {
        check_power_grid -net [$net getName] -floorplanning
      } else {
        check_power_grid -net [$net getName]
      }
    }
  }
  puts "supplies: every supply pin connected"
}

# fails on an endpoint that no constraint reaches; the scan data pins of flops that are not
# stitched yet have no net and are counted apart
proc check_constrained {} {
  tee -variable ::setup_messages -quiet {check_setup -verbose -unconstrained_endpoints}
  set endpoints {}
  set floating {}
  foreach line [split $::setup_messages \n] {
    set name [string trim $line]
    if {$name eq "" || [string match *unconstrained* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] eq "NULL"} {
      lappend floating $name
    } else {
      lappend endpoints $name
    }
  }
  foreach name [lrange $endpoints 0 19] {
    puts "unconstrained: $name"
  }
  puts "constraints: [llength $endpoints] unconstrained endpoints, [llength $floating] unconnected scan or data pins"
  if {[llength $endpoints]} {
    error "[llength $endpoints] unconstrained endpoints"
  }
}

proc group_slack {group side scene} {
  set worst ""
  set total 0.0
  set count 0
  set paths [find_timing_paths -path_delay $side -scenes $scene -path_group $group \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  if {$worst eq ""} {
    return [list - - 0 0]
  }
  return [list [format %.3f $worst] [format %.3f $total] $count [llength $paths]]
}

# setup, recovery, hold and removal at both corners, by path group
proc report_clock_slack {stage mode} {
  set file $::out/reports/$stage.$mode.slack.txt
  set report [open $file w]
  puts $report [format "%-13s %-6s %-6s %9s %9s %8s %9s" group check corner wns tns failing endpoints]
  set groups [lmap clock [get_clocks *] {get_name $clock}]
  lappend groups asynchronous
  foreach group $groups {
    foreach {side corner} {max slow min slow max fast min fast} {
      lassign [group_slack $group $side $corner] wns tns failing endpoints
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      puts $report [format "%-13s %-6s %-6s %9s %9s %8s %9s" $group $check $corner $wns $tns $failing $endpoints]
    }
  }
  close $report
  puts [exec cat $file]
  report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 -fields {slew cap fanout} \
    > $::out/reports/$stage.$mode.setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 \
    > $::out/reports/$stage.$mode.hold.txt
}
