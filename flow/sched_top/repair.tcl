source flow/lib/setup.tcl
source flow/lib/skew.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl

# The last repair of the release 1.2 top, on the shift round's routed layout. The shift round routes
# the layout afresh and repairs on global-route estimates, so the paths that its new routes slowed
# reach the final stage unrepaired: two endpoints behind cfg_valid missed setup by 0.019 ns at slow,
# through a 1x fanout buffer on 135 fF. This stage repairs on the layout's own extraction, moves
# only the cells that it adds or resizes, and routes again only the nets that it touched and the
# nets that the router cannot read back.
#
# Each step runs in a session of its own. extract writes the parasitics of the shift round's
# layout; extraction drops the router's patches from the wires that it reads, and a route kept after
# it in the same session starts from shorts and minimum-area errors. repair reads them, repairs and
# legalizes, and writes the placed database with the names of the nets that it touched. route
# routes those nets again.
set step $::env(STEP)
set start [dict get {extract 5_2_eco repair 5_2_eco route 5_3_eco.placed} $step]
set stage 5_3_eco

# Repairs are timed on the extraction, and the nets that this stage routes again keep their length
# within a few percent, so the margins are those of a layout that moves little.
set final_setup_margin 0.1
set final_hold_margin 0.03

set ::clock_tree_built 1
load_stage $out/$start.odb func
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

if {$step eq "extract"} {
  extract_corners $out/$stage.input
  exit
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

if {$step eq "route"} {
  # A net is routed again when the repair touched it, or when it has a pin at the die's or a
  # partition's edge: the router cannot read back its own wires where they start on such a pin
  # (DRT-1010, a diagonal segment from the pin), and would short its new wires against them.
  # Global routing runs whole, so that every net has guides; it counts no existing wire, so its
  # overflow is left to the detailed router, whose violations are the measure.
  set file [open $out/$stage.touched r]
  set touched [dict create]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set touched $name 1
  }
  close $file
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
  # the antenna repair's diodes are the only cells that move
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
  exit
}

foreach corner $corners {
  read_spef -corner $corner $out/$stage.input_$corner.spef
}
report_clock_slack $stage.routed func

# each cell's place, orientation and size, and each net's pins, before the repair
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

set places_at_start [dict create]
foreach inst [$block getInsts] {
  dict set places_at_start [$inst getName] [cell_place $inst]
}
set pins_at_start [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_at_start [$net getName] [net_pins $net]
  }
}

# A cell that kept its place and size stays where it is.
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::places_at_start $name] && [dict get $::places_at_start $name] eq [cell_place $inst]}]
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


# The global router follows each change from here on; without it, the repair's first resize stops
# the session in the router's callback (a segmentation fault in addDirtyNet).
remove_fillers
global_route -start_incremental

# scan_clk runs about 1.1 mm from its pin to the two clock muxes. The shift round gives the port
# buffer a strong cell, and its slew repair then puts a 1x wire buffer behind it on 0.18 pF, which
# ran at 1.14 ns of slew and took shift mode's insertion to 5.159 ns against the 4.6 ns cap. Every
# buffer between the pin and the muxes takes the strong cell.
set scan_clock_buffer_cell sg13g2_buf_8
set net [[$block findBTerm scan_clk] getNet]
while {1} {
  set loads [net_loads $net]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} break
  if {$master ne $scan_clock_buffer_cell} {
    puts "scan clock: [$inst getName] $master becomes $scan_clock_buffer_cell"
    $inst swapMaster [[ord::get_db] findMaster $scan_clock_buffer_cell]
  }
  set net [[$inst getFirstOutput] getNet]
}
set mux_loads [lmap iterm [net_loads $net] {[$iterm getInst] getName}]
puts "scan clock: the buffers end on [join $mux_loads {, }]"
if {[llength $mux_loads] != 2} {
  error "scan_clk's buffers end on [llength $mux_loads] loads, not on the two clock muxes"
}

repair_timing -setup -setup_margin $final_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $final_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
# the cells that stood at the start keep their places
set held [dict create]
foreach inst [$block getInsts] {
  if {[unchanged $inst]} {
    dict set held [$inst getName] 1
  }
}
return_to_strips $held
legalize_changed $held
set changed {}
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    lappend changed [$inst getName]
  }
}
puts "repair: [llength $changed] cells added, resized or moved"
report_clock_slack $stage.placed func

# the nets whose pins changed, or on which a cell moved or changed size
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
  if {![dict exists $pins_at_start $name] || [dict get $pins_at_start $name] ne [net_pins $net] ||
      [dict exists $moved $name]} {
    lappend touched $name
  }
}
set file [open $out/$stage.touched w]
puts $file [join $touched "\n"]
close $file
puts "repair: [llength $touched] nets touched"
write_db $out/$stage.placed.odb
