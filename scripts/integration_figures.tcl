source flow/lib/setup.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
set layout [expr {[info exists ::env(LAYOUT)] && $::env(LAYOUT)}]
foreach file [list $out/$stage.odb $::env(SPEF) $sdc($mode)] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

set corners [list $corner]
set ::clock_tree_built 1
read_views
read_db $out/$stage.odb
read_spef $::env(SPEF)
read_constraints $mode
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rows {}

# rising-edge arrival at a clock pin: {early late} in ns, empty where no propagated clock arrives
proc arrivals {pin} {
  sta::worst_slack_cmd max
  set found {}
  foreach side {min max} {
    set times {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\^ \(clock prop\)} [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    if {![llength $times]} {
      return {}
    }
    lappend found [tcl::mathfunc::$side {*}$times]
  }
  return $found
}

# Registers and macro pins that a net reaches forward, or that drive it backward, through
# combinational cells, each as INSTANCE/PIN of the register or macro. Clock muxes are
# combinational, so a clock or test input reaches the clock pins behind them.
proc cone_registers {net direction} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] in {POWER GROUND}} continue
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend queue [$next getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# the partition's own tree, rising edge, from its timing view at this corner
proc view_tree_path {master} {
  set file [open [macro_lib $master $::corner]]
  set text [read $file]
  close $file
  set paths {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "no ${side}_clock_tree_path in [macro_lib $master $::corner]"
    }
    lappend paths $value
  }
  return $paths
}

# clock arrivals, by kind of sink: flops, SRAM clock pins, partition clock pins and, through the
# partition's view, the partition's own registers
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [dict create]
  foreach pin [all_registers -clock $name -clock_pins] {
    set times [arrivals $pin]
    if {![llength $times]} {
      error "[get_full_name $pin] has no propagated $name"
    }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master getName] in $blocks} {
      dict lappend sinks "partition clock pins" $times
      lassign [view_tree_path [$master getName]] inside_min inside_max
      dict lappend sinks "partition registers by its view" \
        [list [expr {[lindex $times 0] + $inside_min}] [expr {[lindex $times 1] + $inside_max}]]
    } elseif {[$master getName] in $macros} {
      dict lappend sinks "SRAM clock pins" $times
    } else {
      dict lappend sinks "flops" $times
    }
  }
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  dict for {kind list} $sinks {
    set earliest [tcl::mathfunc::min {*}[lmap times $list {lindex $times 0}]]
    set latest [tcl::mathfunc::max {*}[lmap times $list {lindex $times 1}]]
    set mean [expr {[tcl::mathop::+ {*}[lmap times $list {expr {([lindex $times 0] + [lindex $times 1]) / 2}}]] / [llength $list]}]
    lappend rows [format "clock,%s,%s,%s,%s,%s,%s,%d,%.3f,%.3f,%.3f" $design $mode $corner $name $port $kind \
      [llength $list] $earliest $mean $latest]
  }
}

if {$layout} {
  # signal pins: edge, layer and position along the edge, in um
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] >= [$die yMax]} {
      set edge north
      set along [um $x]
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set along [um $x]
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set along [um $y]
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
      set along [um $y]
    } else {
      error "pin [$bterm getName] is on no edge"
    }
    lappend rows [format "pin,%s,%s,%s,%s,%s,%.2f" $design [$bterm getName] [string tolower [$bterm getIoType]] \
      $layer $edge $along]
  }
  lappend rows [format "die,%s,%.2f,%.2f" $design [um [$die dx]] [um [$die dy]]]

  # supply pins: layer, direction, width, count and pitch of their shapes
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set shapes [dict create]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set vertical [expr {[$box getDY] > [$box getDX]}]
        set width [um [expr {$vertical ? [$box getDX] : [$box getDY]}]]
        set position [um [expr {$vertical ? [$box xMin] : [$box yMin]}]]
        dict lappend shapes [list [[$box getTechLayer] getName] [expr {$vertical ? "vertical" : "horizontal"}] $width] $position
      }
    }
    dict for {key positions} $shapes {
      lassign $key layer direction width
      set positions [lsort -real -unique $positions]
      set pitches {}
      foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
        lappend pitches [format %.2f [expr {$b - $a}]]
      }
      lappend rows [format "supply,%s,%s,%s,%s,%.2f,%d,%s,%.2f" $design [$bterm getName] $layer $direction $width \
        [llength $positions] [join [lsort -unique $pitches] " "] [lindex $positions 0]]
    }
  }

  # placement and routing blockages of the level itself
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend rows [format "blockage,%s,placement,%.2f,%.2f,%.2f,%.2f" $design [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend rows [format "blockage,%s,%s,%.2f,%.2f,%.2f,%.2f" $design [[$box getTechLayer] getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  # the registers behind each port: those that an input reaches through combinational cells, and
  # those that drive an output through them, with the pin where the path ends or starts
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set direction [string tolower [$bterm getIoType]]
    set found [cone_registers [$bterm getNet] [expr {$direction eq "input" ? "forward" : "backward"}]]
    if {![llength $found]} {
      set found {-}
    }
    foreach register $found {
      lappend rows [format "port,%s,%s,%s,%s" $design [$bterm getName] $direction $register]
    }
  }
}

set handle [open $::env(OUTPUT) w]
puts $handle [join $rows \n]
close $handle
puts "integration_figures $design $mode $corner: [llength $rows] rows in $::env(OUTPUT)"
