source flow/lib/setup.tcl

set stage $::env(STAGE)
set cone_limit 2000
if {![file exists $out/$stage.odb]} {
  error "missing $out/$stage.odb"
}

# the Liberty views mark the sequential masters
set corners {fast}
read_views
read_db $out/$stage.odb
set block [ord::get_db_block]

# the rule of check_hold_buffers: repair_timing -hold names its cells hold<N>, and a delay cell
# under another name counts too unless it drives a clock net
proc is_hold_buffer {inst} {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    return 1
  }
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst getFirstOutput]
  return [expr {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"}]
}

# register and macro pins and output ports that the output reaches through combinational cells
proc endpoints {inst} {
  set found {}
  set seen [dict create]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict size $seen] > $::cone_limit} {
      error "the fanout cone of [$inst getName] passes $::cone_limit nets"
    }
    foreach bterm [$net getBTerms] {
      lappend found "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend found "[$master getName] [$load getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set cell_area 0.0
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![is_hold_buffer $inst]} continue
  set reached [endpoints $inst]
  if {![llength $reached]} {
    error "hold buffer [$inst getName] reaches no register, macro or port"
  }
  lappend rows [list [$inst getName] [$master getName] $area $reached]
}

set handle [open $::env(OUTPUT) w]
puts $handle "level,buffer,master,area_um2,cell_area_um2,endpoints"
foreach row $rows {
  lassign $row name master area reached
  puts $handle [format "%s,%s,%s,%.4f,%.4f,%s" $design $name $master $area $cell_area [join $reached ";"]]
}
close $handle
puts [format "hold_buffers %s %s: %d hold buffers of %.1f um2 standard-cell area" $design $stage [llength $rows] $cell_area]
