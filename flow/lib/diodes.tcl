# Diodes inside a hardened level, placed once the global route's repairs have settled which gates
# the input ports drive, then legalized and routed by the caller.
#
# The metal that the next level joins to an input pin is charged to the gates behind it, while the
# driver and the next level's diodes may be joined only through a higher metal. A diode beside each
# gate that an input port drives is joined on the lowest metal, so it protects every layer of the
# net at both levels, whatever route the next level takes. An SRAM's own wire behind its input pin
# takes up to 41% of the antenna limit, more than the repair's margin allows for, so each SRAM
# input gets a diode beside its pin too. A tie cell's output is its own diffusion, joined on
# Metal1, so the SRAM inputs that a tie cell drives need none.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_block [ord::get_db_block]
set diode_count 0

proc add_diode {net x y} {
  set cell [odb::dbInst_create $::diode_block $::diode_master antenna_diode_$::diode_count]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  incr ::diode_count
}

# gates behind the input ports
foreach bterm [$diode_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $gates} {
      lappend gates [$iterm getInst]
    }
  }
  foreach gate $gates {
    add_diode $net {*}[$gate getLocation]
  }
}
set port_diodes $diode_count
puts "antenna: $port_diodes diodes beside the gates that the input ports drive"

# SRAM inputs, in the first row outside the keep-out on the pins' side
set row_height [[[lindex [$diode_block getRows] 0] getSite] getHeight]
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
foreach inst [$diode_block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $tie_masters} {
        set tied 1
      }
    }
    if {$tied} continue
    lassign [$iterm getAvgXY] - x y
    if {$y < $middle} {
      set y [expr {[$box yMin] - [dbu $sram_halo] - $row_height}]
    } else {
      set y [expr {[$box yMax] + [dbu $sram_halo]}]
    }
    add_diode $net $x $y
  }
}
puts "antenna: [expr {$diode_count - $port_diodes}] diodes beside the SRAM inputs"
