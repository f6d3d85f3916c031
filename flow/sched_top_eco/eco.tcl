source flow/lib/setup.tcl
source flow/lib/skew.tcl
source flow/sched_top/clock.tcl
source flow/sched_top/route.tcl

# One step of the ECO on the released top for each run, each from the database of the step before.
# Every cell of the released top keeps its place: the cells are locked around each legalization,
# and repair may only add cells or size the ECO's own.
set step $::env(STEP)
set start [dict get {place 7_1_graft route 7_2_place repair 7_3_route extract2 7_4_repair repair2 7_4_repair
  extract3 7_5_repair repair3 7_5_repair} $step]
set stage [dict get {place 7_2_place route 7_3_route repair 7_4_repair extract2 7_5_repair repair2 7_5_repair
  extract3 7_6_repair repair3 7_6_repair} $step]
set mode func

set ::clock_tree_built 1
load_stage $out/$start.odb $mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
# The new cells crowd the south strip at the partitions' east ends, where the released top's DFI
# wiring already runs. There the rerouted repair round's global route left an overflow of one track
# on five cells of Metal3 and Metal5, beside the channels, which the detailed router refuses
# (DRT-0352). The ECO's routes keep a little less of those two layers back.
dict set layer_adjustments Metal3 0.45
dict set layer_adjustments Metal5 0.1
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# the released top's cells, as the graft kept them
set released [dict create]
set file [open $out/7_1_graft.kept r]
foreach name [split [string trim [read $file]] "\n"] {
  dict set released $name 1
}
close $file

# the nets whose pins the graft changed, which the first route joins again
set grafted_nets [dict create]
if {$step eq "route"} {
  set file [open $out/7_1_graft.nets r]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set grafted_nets $name 1
  }
  close $file
}

proc released_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![dict exists $::released [$inst getName]]} continue
    lappend cells $inst
  }
  return $cells
}

# A released cell that repair resized would need room beside it, so it takes its own size and
# place again, and a new buffer of the size that repair chose drives its net instead. The net keeps
# its name, loads and port: a port moved to a new net left the port's name on the inner net, which
# the written netlist then joined to the port (a loop through the buffer).
set kept_sizes 0
proc keep_released_sizes {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [released_cells] {
    set name [$inst getName]
    if {![dict exists $::masters_at_start $name]} continue
    set chosen [[$inst getMaster] getName]
    set original [dict get $::masters_at_start $name]
    if {$chosen eq $original} continue
    $inst swapMaster [[ord::get_db] findMaster $original]
    set strength [expr {[regexp {_(\d+)$} $chosen -> drive] ? $drive : 1}]
    set output [$inst getFirstOutput]
    set net [$output getNet]
    # names left by an earlier round's session are skipped
    while {[$block findInst eco_size_$::kept_sizes] ne "NULL" || [$block findNet eco_size_${::kept_sizes}_net] ne "NULL"} {
      incr ::kept_sizes
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_$strength] eco_size_$::kept_sizes]
    set inner [odb::dbNet_create $block eco_size_${::kept_sizes}_net]
    $output disconnect
    $output connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    incr ::kept_sizes
  }
  puts "placement: $count released cells kept their size, each with a new buffer behind it"
}

proc legalize_new_cells {} {
  keep_released_sizes
  set held {}
  foreach inst [released_cells] {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  check_placement
  foreach pair $held {
    lassign $pair inst status
    $inst setPlacementStatus $status
  }
}

proc new_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $::released [$inst getName]] &&
        [[$inst getMaster] getName] ni $::fill_cells} {
      incr count
    }
  }
  return $count
}

# The wires of every net whose pins changed go, and the router joins them again. A net that lost a
# pin keeps a wire to it otherwise, which then shorts against the pin's new net.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc cell_place {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc record_pins {} {
  set ::pins_at_start [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set ::pins_at_start [$net getName] [net_pins $net]
  }
  set ::places_at_start [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::places_at_start [$inst getName] [cell_place $inst]
  }
}

# a net is touched when its pins changed, or a cell on it moved or changed size: the legalizer
# moves the new cells of a round beside the repair's, and a kept wire then ends beside the pin
proc touched_nets {} {
  set moved [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::places_at_start $name] || [dict get $::places_at_start $name] ne [cell_place $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set moved [$net getName] 1
        }
      }
    }
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[$net getWire] eq "NULL" || ![dict exists $::pins_at_start $name] ||
        [dict get $::pins_at_start $name] ne [net_pins $net] || [dict exists $::grafted_nets $name] ||
        [dict exists $moved $name]} {
      lappend nets $net
    }
  }
  return $nets
}

# Only nets without wires are routed: the touched ones lose theirs, and the new ones have none.
# Incremental global routing sees only the changes made after it starts, which the earlier steps
# made in sessions of their own, so global routing runs whole and gives every net its guides. It
# counts no existing wire, so the overflow that it may report on the repair round's layout is
# left to the detailed router, whose violations are the measure (GRT-0116 on the first try).
#
# The router cannot read back the wires that it wrote in an earlier session where they start on a pin
# at the die's or a partition's edge (DRT-1010, a diagonal segment from the pin), as in the released
# top's last round. So the route after the repair takes every signal wire away and routes the
# layout afresh.
#
# The second round's route keeps what the first round's fresh route wrote, except on the nets that
# it changed and on every net with a pin at the die's or a partition's edge, whose wires are the
# ones that the router cannot read back. Routed afresh instead, the clock tree's nets moved the
# partitions' clock pins 70 ps earlier at slow against the top's registers and left a hold miss of
# 2 ps on a released scan link, which the round had repaired on the wires before.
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

proc route_changes {name {mode touched}} {
  set afresh [expr {$mode eq "afresh"}]
  if {$afresh} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  } elseif {$mode eq "partial"} {
    set nets [touched_nets]
    set listed [dict create]
    foreach net $nets {
      dict set listed [$net getName] 1
    }
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![dict exists $listed [$net getName]] && [edge_net $net]} {
        lappend nets $net
      }
    }
  } else {
    set nets [touched_nets]
  }
  puts "route: [llength $nets] nets rerouted"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations $::congestion_iterations {*}[expr {$afresh ? "" : "-allow_congestion"}] -verbose \
    -congestion_report_file $::out/reports/$name.congestion.rpt
  filler_placement $::fill_cells
  check_placement
  global_connect
  set route_args [list -output_drc $::out/reports/$name.drc.rpt -droute_end_iter $::droute_end_iteration -verbose 1]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas] && $round < $::antenna_rounds} {
    remove_fillers
    repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_margin
    legalize_new_cells
    filler_placement $::fill_cells
    check_placement
    global_connect
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $::out/reports/$name.antenna.txt
}

record_pins
set masters_at_start [dict create]
foreach inst [released_cells] {
  dict set masters_at_start [$inst getName] [[$inst getMaster] getName]
}

if {$step eq "place"} {
  remove_fillers
  return_to_strips $released
  legalize_new_cells
  puts "placement: [new_cell_count] cells added to the released top"
  write_db $out/$stage.odb
  exit
}

if {$step eq "route"} {
  route_changes $stage
  check_supplies
  write_db $out/$stage.odb
  exit
}

# Repair on the layout's own extraction. The delay chains of the top's trees stay as released, and
# repair neither removes nor clones released cells. Slew, hold and setup are repaired with the
# margins of the released top's rounds. The test controls are free for the slew and hold repairs,
# so that the new scan links, which join flops of one leaf net, get their hold repair in the
# functional mode's tree too.
proc repair_round {} {
  remove_fillers
  unset_case_analysis [get_ports $::test_controls]
  set_max_transition $::eco_max_transition [current_design]
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  return_to_strips $::released
  repair_timing -hold -hold_margin $::eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set_case_analysis 0 [get_ports $::test_controls]
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  return_to_strips $::released
  legalize_new_cells
}

# The first round (step repair) repairs on the first route, whose new nets the router joined to
# the released wiring, and the route after it is afresh. Its repair buffers were timed on estimated
# wires, and on the fresh route the longest of them, between the strips, came out up to 40% longer:
# the paths from config_fault to the status synchronizers then missed setup by 2.58 ns. So a second
# round (step repair2) repairs on the extraction of that fresh route, and a third (repair3) on the
# extraction of the second's route, for the paths that its rerouted port nets moved. The later
# rounds reroute only the nets that they changed and the nets at an edge (route_changes, partial).
# Each round runs in a session of its own from the saved database: extracted in the session that
# had just routed it, the layout of the first round read -4.61 ns at slow, and -2.58 ns from its
# saved database, as final and sign-off read it.
#
# Extraction also changes the wires that it reads (it drops the router's patches), and the later
# rounds' routes keep most of them: kept after an extraction in the same session, they gave the
# detailed router 156,265 violations to start with (shorts and minimum areas on Metal2 to Metal5).
# The later rounds' extraction therefore runs in a session of its own (steps extract2 and
# extract3), and the round reads its parasitics.
if {[string match extract* $step]} {
  extract_corners $out/$stage.input
  exit
}
if {$step ne "repair"} {
  foreach corner $corners {
    read_spef -corner $corner $out/$stage.input_$corner.spef
  }
} else {
  extract_corners $out/$stage
}
report_clock_slack $stage.routed $mode
write_partition_clock_report $out/reports/$stage.routed_skew.txt
repair_round
route_changes $stage [expr {$step eq "repair" ? "afresh" : "partial"}]
check_supplies
puts "placement: [new_cell_count] cells added to the released top"
write_db $out/$stage.odb
