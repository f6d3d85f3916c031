source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/$design/clock.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_place"}]
foreach file [list $out/$stage.odb $out/synth_cells.txt] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    puts "check_floorplan $design $stage: 1 failed"
    exit 1
  }
}
read_db $out/$stage.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set faults 0

proc fault {message} {
  puts "FAIL $message"
  incr ::faults
}

proc pass {message} {
  puts "PASS $message"
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# edge of a port's pin from where it touches the die, and the pin's centre along that edge
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [format %.3f [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
      set y [format %.3f [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      if {[$box yMax] == [$die yMax]} { return [list top $x] }
      if {[$box yMin] == [$die yMin]} { return [list bottom $x] }
      if {[$box xMin] == [$die xMin]} { return [list left $y] }
      if {[$box xMax] == [$die xMax]} { return [list right $y] }
    }
  }
  return [list none 0]
}

# every port of the prefixes on the edge, between low and high along it
proc check_pins {prefixes edge low high} {
  set low [format %.2f $low]
  set high [format %.2f $high]
  set wrong {}
  set count 0
  foreach prefix $prefixes {
    foreach name [ports_matching $prefix] {
      lassign [pin_edge [[ord::get_db_block] findBTerm $name]] side position
      incr count
      if {$side ne $edge || $position < $low - 0.01 || $position > $high + 0.01} {
        lappend wrong "$name ($side at $position)"
      }
    }
  }
  if {[llength $wrong]} {
    fault "pins [join $prefixes {, }]: [llength $wrong] of $count not on the $edge edge within $low-$high um: [lrange $wrong 0 4]"
  } else {
    pass "pins [join $prefixes {, }]: $count on the $edge edge within $low-$high um"
  }
}

proc std_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

# fill and decap cells (class CORE SPACER) take no part in the utilization
proc logic_cells {} {
  return [lmap inst [std_cells] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set inst
  }]
}

# no standard cell inside any of the boxes
proc check_clear {label boxes} {
  set inside {}
  foreach inst [std_cells] {
    set cell [box_um [$inst getBBox]]
    foreach box $boxes {
      if {[overlaps $cell $box]} {
        lappend inside [$inst getName]
        break
      }
    }
  }
  if {[llength $inside]} {
    fault "$label: [llength $inside] cells inside, such as [lrange $inside 0 2]"
  } else {
    pass "$label: no cells inside"
  }
}

proc check_equal {label value want {tolerance 0.005}} {
  if {abs($value - $want) > $tolerance} {
    fault "$label is $value, expected $want"
  } else {
    pass "$label is $value"
  }
}

proc supply_pin_layers {} {
  set layers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

# layers of a routed wire, a via counting as its upper layer
proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend layers [[$decoder getVia] getTopLayer]
    } elseif {$op != $odb::dbWireDecoder_ITERM && $op != $odb::dbWireDecoder_BTERM && $op != $odb::dbWireDecoder_RULE} {
      lappend layers [$decoder getLayer]
    }
  }
  return [lsort -unique $layers]
}

# highest layer that any signal pin or signal wire uses
proc top_signal_layer {} {
  set highest 0
  set name none
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $highest} {
          set highest [$layer getRoutingLevel]
          set name [$layer getName]
        }
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach layer [wire_layers [$net getWire]] {
      if {[$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
        set name [$layer getName]
      }
    }
  }
  return $name
}

proc check_routing_layers {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set clock [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
  if {$low ne $::min_routing_layer || $high ne $::max_routing_layer || $clock ne $::max_routing_layer} {
    fault "routing layers are $low-$high (clock up to $clock), expected $::min_routing_layer-$::max_routing_layer"
  } else {
    pass "routing layers $low-$high, clock up to $clock"
  }
  set used [top_signal_layer]
  set level [[$tech findLayer $used] getRoutingLevel]
  if {$level > [[$tech findLayer $::max_routing_layer] getRoutingLevel]} {
    fault "signals reach $used, above $::max_routing_layer"
  } else {
    pass "signal pins and wires reach $used at most"
  }
  set layers [supply_pin_layers]
  if {$layers ne [list $::supply_pin_layer]} {
    fault "supply pins on $layers, expected $::supply_pin_layer"
  } else {
    pass "supply pins on $layers"
  }
}

# scan flops and clock gates against the first synthesis record; chains only once stitched
proc check_scan {} {
  set plain {}
  set scan {}
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend scan $inst
    } elseif {[string match sg13g2_df* $master] || [string match {sg13g2_dl[hl]*} $master]} {
      lappend plain [$inst getName]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      incr gates
    }
  }
  set record [open $::out/synth_cells.txt]
  set counts [dict create {*}[read $record]]
  close $record
  if {[llength $plain]} {
    fault "scan: [llength $plain] flops or latches without scan, such as [lrange $plain 0 2]"
  }
  check_equal "scan: scan flops" [llength $scan] [dict get $counts flops] 0
  check_equal "scan: clock gates (sg13g2_slgcp_1)" $gates [dict get $counts clock_gates] 0
  if {$gates == 0} {
    fault "scan: no clock gates"
  }
  set stitched 0
  foreach inst $scan {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  }
  if {!$::scan_stitched} {
    if {$stitched} {
      fault "scan: $stitched scan inputs are connected, but the flow does not stitch chains yet"
    } else {
      puts "NOTE scan: chains not stitched yet, so their order and segments are not checked"
    }
    return
  }
  if {$stitched != [llength $scan]} {
    fault "scan: [expr {[llength $scan] - $stitched}] scan inputs left open"
  } else {
    pass "scan: every scan input connected"
  }
}

proc check_partition {} {
  set block [ord::get_db_block]
  set core [box_um [$block getCoreArea]]
  lassign $core cx0 cy0 cx1 cy1

  # outline
  set cells 0.0
  foreach inst [logic_cells] {
    set master [$inst getMaster]
    set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  check_equal "aspect ratio (core height over width)" [format %.3f [expr {($cy1 - $cy0) / ($cx1 - $cx0)}]] $::aspect_ratio 0.01
  set placed [format %.3f [expr {($cells + [macro_area]) / $area}]]
  if {$placed < $::utilization - 0.01 || $placed > $::utilization + 0.10} {
    fault "utilization is $placed, outside [expr {$::utilization - 0.01}]-[expr {$::utilization + 0.10}]"
  } else {
    pass "utilization is $placed (outline fixed at $::utilization of the area at RTL freeze)"
  }

  # SRAMs: primary north facing down, shadow south facing up, both flush west
  set east 0.0
  set halos {}
  foreach inst [block_instances] {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set east [expr {max($east, $x1)}]
    if {[string match u_primary.* $name]} {
      set want {R0 north}
      set flush [expr {abs($y1 - $cy1) < 0.01 && abs($x0 - $cx0) < 0.01}]
    } elseif {[string match u_shadow.* $name]} {
      set want {MX south}
      set flush [expr {abs($y0 - $cy0) < 0.01 && abs($x0 - $cx0) < 0.01}]
    } else {
      fault "SRAM $name belongs to neither copy"
      continue
    }
    if {[$inst getOrient] ne [lindex $want 0] || !$flush} {
      fault "SRAM $name is [$inst getOrient] at ($x0 $y0), expected [lindex $want 0] against the [lindex $want 1] and west edges"
    } else {
      pass "SRAM $name [$inst getOrient] against the [lindex $want 1] and west edges"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $::sram_halo - 0.01 || [um [$halo yMin]] < $::sram_halo - 0.01} {
      fault "SRAM $name has no halo of $::sram_halo um"
    }
    set margin [expr {$::sram_halo - 0.01}]
    lappend halos [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  if {[llength [block_instances]] != 2} {
    fault "[llength [block_instances]] SRAMs, expected 2"
  }
  check_clear "SRAM keep-out of $::sram_halo um" $halos

  # pins in the gaps east of the SRAMs
  set gap [expr {$east + $::sram_halo}]
  set die [um [[$block getDieArea] xMax]]
  check_pins $::north_prefixes top $gap $die
  check_pins [list $::south_prefix] bottom $gap $die
}

proc check_top {} {
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] cx0 cy0 cx1 cy1
  set die [box_um [$block getDieArea]]

  # partitions west to east in R0, one row, channels at most the limit
  set previous ""
  set boxes {}
  foreach name $::partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "partition $name missing"
      continue
    }
    set box [box_um [$inst getBBox]]
    lappend boxes $box
    if {[$inst getOrient] ne "R0"} {
      fault "partition $name is [$inst getOrient], expected R0"
    }
    if {$previous ne "" && [lindex $box 0] <= [lindex $previous 2]} {
      fault "partition $name is not east of the one before"
    }
    set previous $box
  }
  set gaps {}
  set edges [list $cx0]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  lappend edges $cx1
  lassign [lindex $boxes 0] - band_bottom - band_top
  set widest 0.0
  foreach {west east} $edges {
    set widest [expr {max($widest, $east - $west)}]
    lappend gaps [list $west $band_bottom $east $band_top]
  }
  if {$widest > $::channel_limit} {
    fault "a channel is [format %.2f $widest] um wide, over $::channel_limit"
  } else {
    pass "partitions R0 west to east, channels at most [format %.2f $widest] um"
  }
  check_clear "channels beside the partitions" $gaps
  set halos [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list $x0 [expr {$y0 - $::partition_halo + 0.01}] $x1 [expr {$y1 + $::partition_halo - 0.01}]
  }]
  check_clear "partition keep-out of $::partition_halo um" $halos

  # pins
  lassign $die - - width height
  check_pins $::north_prefixes top [expr {0.3 * $width}] [expr {0.7 * $width}]
  check_pins [list $::east_prefix] right $band_top $height
  check_pins [list $::west_prefix] left $band_top $height
  set index 0
  foreach box $boxes {
    lassign $box x0 - x1
    check_pins [list dfi${index}_*] bottom [expr {($x0 + $x1) / 2}] $x1
    incr index
  }
}

if {$design eq "sched_channel"} {
  check_partition
} else {
  check_top
}
check_routing_layers
check_scan

if {$faults} {
  puts "check_floorplan $design $stage: $faults failed"
  exit 1
}
puts "check_floorplan $design $stage: all passed"
