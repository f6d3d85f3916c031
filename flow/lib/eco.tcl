# Procedures of a repair on a routed layout that moves only the cells that it adds or resizes and
# routes again only the nets that it touched, shared by the levels' last repair stages.

# a routed stage with its built tree, for repair and routing
proc load_routed {odb {mode func}} {
  global dont_use_cells min_routing_layer max_routing_layer layer_adjustments
  set ::clock_tree_built 1
  load_stage $odb $mode
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# The repair session times the extraction that the extract step wrote and records the layout.
# The global router follows each change from then on; without it, the first resize stops the
# session in the router's callback (a segmentation fault in addDirtyNet).
proc start_repair {stage {mode func}} {
  global out corners
  foreach corner $corners {
    read_spef -corner $corner $out/$stage.input_$corner.spef
  }
  report_clock_slack $stage.routed $mode
  record_layout
  remove_fillers
  global_route -start_incremental
}

# legalization that moves only the cells outside the dict held
proc legalize_changed {held} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [dict exists $held [$inst getName]]} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement
  foreach pair $locked {
    lassign $pair inst status
    $inst setPlacementStatus $status
  }
}

# a net with a pin at the die's edge or on a macro or partition
proc edge_net {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# each cell's place, orientation and size, and each net's pins
proc cell_place {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# the inputs on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the layout before the repair: each cell's place and each net's pins
proc record_layout {} {
  set block [ord::get_db_block]
  set ::places_at_start [dict create]
  foreach inst [$block getInsts] {
    dict set ::places_at_start [$inst getName] [cell_place $inst]
  }
  set ::pins_at_start [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::pins_at_start [$net getName] [net_pins $net]
    }
  }
}

# A cell that kept its place and size stays where it is.
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::places_at_start $name] && [dict get $::places_at_start $name] eq [cell_place $inst]}]
}

# the names of the cells that kept their place and size, as a dict
proc unchanged_cells {} {
  set held [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged $inst]} {
      dict set held [$inst getName] 1
    }
  }
  return $held
}

# Writes the names of the nets whose pins changed, or on which a cell moved or changed size, to
# FILE, one a line, and returns how many cells changed.
proc write_touched_nets {file} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    if {![unchanged $inst]} {
      lappend changed [$inst getName]
    }
  }
  set moved [dict create]
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set moved [[$iterm getNet] getName] 1
      }
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $::pins_at_start $name] || [dict get $::pins_at_start $name] ne [net_pins $net] ||
        [dict exists $moved $name]} {
      lappend touched $name
    }
  }
  set handle [open $file w]
  puts $handle [join $touched "\n"]
  close $handle
  puts "repair: [llength $changed] cells added, resized or moved"
  puts "repair: [llength $touched] nets touched"
  return [llength $changed]
}

# The antenna repair routes the nets that take a diode again in the global router, which marks
# their guides congested where the layout's global route overflowed, and the detailed router then
# stops (DRT-0352). The route of those nets is destroyed and made again with congestion allowed,
# as the stage's first global route is; the detailed router's violations stay the measure.
proc reroute_diode_nets {held} {
  global out congestion_iterations
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $held [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: [dict size $nets] nets on new diodes routed again"
  global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose
}

# Routes again the nets named in the TOUCHED_FILES and every net with a pin at the die's or a macro's
# edge: the router cannot read back its own wires where they start on such a pin (DRT-1010, a
# diagonal segment from the pin), and would short its new wires against them. Global routing runs
# whole, so that every net has guides; it counts no existing wire, so its overflow is left to the
# detailed router, whose violations are the measure. The antenna repair's diodes are the only cells
# that move. With REROUTE_DIODES, the nets on new diodes are routed again globally after each
# antenna repair (reroute_diode_nets). Writes STAGE.odb.
proc route_touched {stage touched_files {reroute_diodes 0}} {
  global out congestion_iterations fill_cells droute_end_iteration antenna_rounds antenna_diode antenna_margin
  set block [ord::get_db_block]
  set touched [dict create]
  foreach file $touched_files {
    set handle [open $file r]
    foreach name [split [string trim [read $handle]] "\n"] {
      dict set touched $name 1
    }
    close $handle
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $touched [$net getName]] || [edge_net $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {[$net getWire] eq "NULL"} {
      incr rerouted
    }
  }
  puts "route: [dict size $touched] nets touched by the repair, $rerouted nets routed again"
  global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $out/reports/$stage.congestion.rpt
  set held [dict create]
  foreach inst [$block getInsts] {
    dict set held [$inst getName] 1
  }
  filler_placement $fill_cells
  check_placement
  global_connect
  set route_args [list -output_drc $out/reports/$stage.drc.rpt -droute_end_iter $droute_end_iteration -verbose 1]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas] && $round < $antenna_rounds} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    legalize_changed $held
    if {$reroute_diodes} {
      reroute_diode_nets $held
    }
    filler_placement $fill_cells
    check_placement
    global_connect
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $out/reports/$stage.antenna.txt
  check_supplies
  report_design_area
  write_db $out/$stage.odb
}
