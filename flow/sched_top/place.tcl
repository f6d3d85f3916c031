# Global placement leaves some of the north strip's logic over the partitions or pushes it across
# them into the south strip, 1.3 mm from the rest of its unit. Each such cell goes back to the mean
# position of its neighbours in the north strip, and legalization then spreads them. Only the DFI
# port buffers and the cells they serve (dfi_retime) belong in the south strip.
set block [ord::get_db_block]
set north_bottom 0
foreach inst [block_instances] {
  set north_bottom [expr {max($north_bottom, [[$inst getBBox] yMax])}]
}
set north_bottom [expr {$north_bottom + [dbu $partition_halo]}]

proc is_buffer_cell {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# The south cells: everything reached from a DFI port through combinational cells, which ends at
# the dfi_retime registers, and the buffers and inverters in front of those registers' data pins.
# The combinational cells are the lanes' votes and compares, and the inverters on each side of a
# register that resets to one. Nets of more than south_fanout pins (resets, enables) are not followed.
set south_fanout 20
proc other_nets {inst net} {
  set nets {}
  foreach pin [$inst getITerms] {
    set other [$pin getNet]
    if {$other ne "NULL" && $other ne $net && [$other getSigType] eq "SIGNAL" && [$other getITermCount] <= $::south_fanout
        && ![dict exists $::reset_nets $other]} {
      lappend nets $other
    }
  }
  return $nets
}

# From release 1.2 the lanes take the sched_clk reset as data, and global placement has already
# split its net into branches of few pins, through which the search would reach every register of
# the domain. The branches, found through the buffers and inverters after the synchronizer's test
# multiplexer, are not followed.
set reset_nets [dict create]
if {$flow_release >= 1.2} {
  set branches {}
  foreach iterm [[$block findNet u_sched_reset_sync.released] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend branches [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  while {[llength $branches]} {
    set branches [lassign $branches net]
    if {$net eq "NULL" || [dict exists $reset_nets $net]} continue
    dict set reset_nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer_cell $inst]} {
        lappend branches [[$inst getFirstOutput] getNet]
      }
    }
  }
  puts "placement: [dict size $reset_nets] nets of the sched_clk reset left out of the search"
}

set south_cells [dict create]
set registers {}
set queue [lmap port [ports_matching $south_ports] {[$block findBTerm $port] getNet}]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $south_cells [$inst getName]]} continue
    dict set south_cells [$inst getName] 1
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
    } else {
      lappend queue {*}[other_nets $inst $net]
    }
  }
}
foreach register $registers {
  set data [$register findITerm D]
  if {$data eq "NULL"} continue
  set net [$data getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![is_buffer_cell $driver] || [dict exists $south_cells [$driver getName]]} break
    dict set south_cells [$driver getName] 1
    set net [[$driver findITerm A] getNet]
  }
}

# south cells that global placement left over the partitions or in the north strip go to the top
# row of the south strip, at their own x
set south_top 0
foreach inst [block_instances] {
  set south_top [expr {max($south_top, [[$inst getBBox] yMin])}]
}
set south_top [expr {$south_top - [dbu $partition_halo] - [[[lindex [$block getRows] 0] getSite] getHeight]}]
set returned 0
dict for {name -} $south_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if {$y > $south_top} {
    $inst setLocation $x $south_top
    incr returned
  }
}
puts "placement: [dict size $south_cells] cells for the south strip, $returned of them returned there"

# From release 1.2 the lane registers reset synchronously, so their clear pins hang on tie cells,
# which the floorplan placed beside them before global placement. A tie cell whose one load went
# to the south strip follows it, or its net crosses a partition.
if {$flow_release >= 1.2} {
  set ties 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [$net getITermCount] != 2} continue
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [dict exists $south_cells [$load getName]]} {
        $inst setLocation {*}[$load getLocation]
        dict set south_cells [$inst getName] 1
        incr ties
      }
    }
  }
  puts "placement: $ties tie cells moved beside their south loads"
}

# Neighbours count on nets of at most stray_fanout pins, so that resets and enables do not
# join everything. Buffers that the placer added for the south cells stay beside them.
set stray_fanout 20
proc serves_south {inst south_cells} {
  if {![is_buffer_cell $inst]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $::stray_fanout} continue
    foreach other [$net getITerms] {
      if {[dict exists $south_cells [[$other getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set strays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $south_cells [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$y < $north_bottom && ![serves_south $inst $south_cells]} {
    lappend strays $inst
  }
}

# strays that have no neighbour in the north strip yet wait for the next pass
set pending $strays
for {set pass 0} {$pass < 5 && [llength $pending]} {incr pass} {
  set left {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $stray_fanout} continue
      foreach other [$net getITerms] {
        lassign [[$other getInst] getLocation] ox oy
        if {$oy >= $north_bottom} {
          lappend xs $ox
          lappend ys $oy
        }
      }
    }
    if {![llength $xs]} {
      lappend left $inst
      continue
    }
    set count [llength $xs]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]
  }
  set pending $left
}
foreach inst $pending {
  lassign [$inst getLocation] x y
  $inst setLocation $x $north_bottom
}
puts "placement: [llength $strays] cells moved to the north strip"

# buffer_ports leaves out the test controls, which the constraints hold by case analysis, so
# each gets its port buffer here. Their trees are built ahead of the clock tree.
foreach port {test_mode scan_en} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  set buffer [port_buffer $bterm input_$port]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
}

# Release 1.2's configuration parity joins registers spread over 1.5 mm of the north strip through
# the kit's XOR cells, which come in drive 1 only, and the global route's estimate of such long
# wires in the strip falls far short of the routed ones, so repair after routing met them too late
# to rebuffer. Each logic gate of drive 1 whose loads lie farther than weak_reach drives a buffer
# beside it instead, which repair can size.
if {$flow_release >= 1.2} {
  set weak_reach [dbu 150]
  set weak_buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set weak {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [is_buffer_cell $inst]} continue
    if {[string match sg13g2_*_1 [$master getName]] && [$inst getFirstOutput] ne "NULL"} {
      lappend weak $inst
    }
  }
  set buffered 0
  foreach inst $weak {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $weak_reach} {
        set far 1
      }
    }
    if {!$far || [llength [$net getBTerms]]} continue
    set buffer [odb::dbInst_create $block $weak_buffer weak_buffer_$buffered]
    set driven [odb::dbNet_create $block weak_buffer_${buffered}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  puts "placement: $buffered outputs of drive 1 buffered"
}

