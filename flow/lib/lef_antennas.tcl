# Antenna figures of a level's signal pins, for its abstract. The gate and diffusion areas are
# those that the LEF of each master on the pin's net states, and the metal is the level's own:
# the pin's shapes, the routed wires and vias of its net, and the metal that a macro or partition
# states for its pin on that net.

# {master {pin {gate AREA diff AREA metal {LAYER AREA ...}}}} from the MACRO sections of LEF files.
# A master without antenna statements is listed with no pins, so that a master missing from every
# file can be told apart. A gate or diffusion area stated for several layers counts once, at its
# largest.
proc lef_antenna_figures {files} {
  set figures [dict create]
  foreach file $files {
    set handle [open $file]
    set master ""
    set pin ""
    while {[gets $handle line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      set keyword [lindex $words 0]
      set value [lindex $words 1]
      if {$keyword eq "MACRO"} {
        set master $value
        dict set figures $master [dict create]
      } elseif {$keyword eq "PIN" && $master ne ""} {
        set pin $value
      } elseif {$keyword eq "END" && $value ne ""} {
        if {$value eq $pin} {
          set pin ""
        } elseif {$value eq $master} {
          set master ""
        }
      } elseif {$pin eq ""} {
        continue
      } elseif {$keyword in {ANTENNAGATEAREA ANTENNADIFFAREA}} {
        set kind [expr {$keyword eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
        set held 0.0
        if {[dict exists $figures $master $pin $kind]} {
          set held [dict get $figures $master $pin $kind]
        }
        dict set figures $master $pin $kind [expr {max($held, $value)}]
      } elseif {$keyword eq "ANTENNAPARTIALMETALAREA"} {
        set layer [expr {[lindex $words 2] eq "LAYER" ? [lindex $words 3] : "-"}]
        dict set figures $master $pin metal $layer $value
      }
    }
    close $handle
  }
  return $figures
}

proc antenna_figure {figures master pin kind} {
  if {[dict exists $figures $master $pin $kind]} {
    return [dict get $figures $master $pin $kind]
  }
  return [expr {$kind eq "metal" ? {} : 0.0}]
}

proc add_layer_area {areas layer area} {
  if {[dict exists $areas $layer]} {
    set area [expr {[dict get $areas $layer] + $area}]
  }
  dict set areas $layer $area
  return $areas
}

proc box_area {box} {
  return [expr {[um [$box getDX]] * [um [$box getDY]]}]
}

# metal of a routed net on each routing layer: wire segments as drawn, with their end extensions
# and without merging their overlaps, and the metal of each via
proc net_metal {net} {
  set areas [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $areas
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            set areas [add_layer_area $areas [$layer getName] [box_area $box]]
          }
        }
      } else {
        set box [$shape getBox]
        set areas [add_layer_area $areas [[$shape getTechLayer] getName] \
          [expr {[um [$box dx]] * [um [$box dy]]}]]
      }
    }
  }
  return $areas
}

# {pin {layer LAYER gate AREA diff AREA metal {LAYER AREA ...}}} for every signal pin of the loaded
# block, where layer is the lowest layer of the pin's shapes
proc pin_antenna_figures {models} {
  set block [ord::get_db_block]
  set figures [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set metal [dict create]
    set lowest ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set metal [add_layer_area $metal [$layer getName] [box_area $box]]
        if {$lowest eq "" || [$layer getRoutingLevel] < [$lowest getRoutingLevel]} {
          set lowest $layer
        }
      }
    }
    if {$lowest eq ""} {
      error "pin [$bterm getName] has no shape"
    }
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $models $master_name]} {
          error "no LEF read for $master_name, on the net of pin [$bterm getName]"
        }
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          set gate [expr {$gate + [antenna_figure $models $master_name $pin gate]}]
        }
        set diff [expr {$diff + [antenna_figure $models $master_name $pin diff]}]
        dict for {layer area} [antenna_figure $models $master_name $pin metal] {
          if {$layer eq "-"} {
            error "$master_name/$pin states its metal area for no layer"
          }
          set metal [add_layer_area $metal $layer $area]
        }
      }
      dict for {layer area} [net_metal $net] {
        set metal [add_layer_area $metal $layer $area]
      }
    }
    dict set figures [$bterm getName] [dict create layer [$lowest getName] gate $gate diff $diff metal $metal]
  }
  return $figures
}

# Writes the figures into every signal pin of an abstract, ahead of its first PORT, in LEF 5.8
# syntax. The gate and diffusion areas are stated on the pin's lowest layer, from where a wire of
# the next level joins them, and the metal on each layer that holds some.
proc write_lef_antennas {lef figures} {
  set handle [open $lef]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set written {}
  set pin ""
  set output {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
    } elseif {[lindex $words 0] eq "PORT" && [dict exists $figures $pin] && $pin ni $written} {
      set figure [dict get $figures $pin]
      set layer [dict get $figure layer]
      foreach {metal_layer area} [lsort -stride 2 -index 0 [dict get $figure metal]] {
        if {$area > 0} {
          lappend output [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $metal_layer]
        }
      }
      if {[dict get $figure diff] > 0} {
        lappend output [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $figure diff] $layer]
      }
      if {[dict get $figure gate] > 0} {
        lappend output "    ANTENNAMODEL OXIDE1 ;"
        lappend output [format "      ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $figure gate] $layer]
      }
      lappend written $pin
    }
    lappend output $line
  }
  set missing {}
  foreach pin [dict keys $figures] {
    if {$pin ni $written} {
      lappend missing $pin
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] signal pins not found in $lef, such as [lrange $missing 0 2]"
  }
  set handle [open $lef w]
  puts $handle [join $output \n]
  close $handle
  puts "antenna figures: [llength $written] signal pins of $lef"
}

# the LEF files that state the masters of the loaded block, kit and own views
proc master_lefs {} {
  set files [list $::cell_lef]
  foreach master [concat $::macros $::blocks] {
    lappend files [macro_lef $master]
  }
  return $files
}
