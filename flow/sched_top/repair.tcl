source flow/lib/setup.tcl
source flow/lib/skew.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl
source flow/lib/eco.tcl

# The last repair of the release 1.2 top, on the shift round's routed layout. The shift round routes
# the layout afresh and repairs on global-route estimates, so the paths that its new routes slowed
# reach the final stage unrepaired: two endpoints behind cfg_valid missed setup by 0.019 ns at slow,
# through a 1x fanout buffer on 135 fF. This stage repairs on the layout's own extraction, moves
# only the cells that it adds or resizes, and routes again only the nets that it touched and the
# nets that the router cannot read back.
#
# Each step runs in a session of its own. extract writes the parasitics of the shift round's
# layout; extraction drops the router's patches from the wires that it reads, and a route kept after
# it in the same session starts from shorts and minimum-area errors. shift repairs hold in the shift
# mode on them, since the shift round's hold repair ran on global-route estimates and flat timing
# then read hold at -0.000 ns on a shift path into a partition. repair repairs the functional mode
# after it, so that setup counts the shift hold buffers, which stay as they are. Each writes the
# names of the nets that it touched, and route routes those nets again.
set step $::env(STEP)
set start [dict get {extract 5_2_eco shift 5_2_eco repair 5_3_eco.shift route 5_3_eco.placed} $step]
set stage 5_3_eco

# Repairs are timed on the extraction, and the nets that this stage routes again keep their length
# within a few percent, so the margins are those of a layout that moves little.
set final_setup_margin 0.1
set final_hold_margin 0.03

load_routed $out/$start.odb [expr {$step eq "shift" ? "shift" : "func"}]
set block [ord::get_db_block]

if {$step eq "extract"} {
  extract_corners $out/$stage.input
  exit
}

if {$step eq "route"} {
  route_touched $stage [list $out/$stage.touched_shift $out/$stage.touched]
  exit
}

if {$step eq "shift"} {
  start_repair $stage shift

  # scan_clk runs about 1.1 mm from its pin to the two clock muxes. The shift round gives the port
  # buffer a strong cell, and its slew repair then puts a 1x buffer behind it on a long branch:
  # 0.18 pF at 1.14 ns of slew, which took shift mode's insertion to 5.159 ns against the 4.6 ns
  # cap, and on a later top a 1x buffer between the port buffer and the sched_clk mux alone, which
  # took the top's scan_clk skew to 0.772 ns. Every buffer between the pin and the muxes takes the
  # strong cell.
  set scan_clock_buffer_cell sg13g2_buf_8
  set nets [list [[$block findBTerm scan_clk] getNet]]
  set mux_loads {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $antenna_diode} continue
      if {![string match sg13g2_buf_* $master]} {
        lappend mux_loads [$inst getName]
        continue
      }
      if {$master ne $scan_clock_buffer_cell} {
        puts "scan clock: [$inst getName] $master becomes $scan_clock_buffer_cell"
        $inst swapMaster [[ord::get_db] findMaster $scan_clock_buffer_cell]
      }
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
  puts "scan clock: the buffers end on [join $mux_loads {, }]"
  if {[lsort $mux_loads] ne [lsort {u_sched_clock_mux.u_cell u_fab_clock_mux.u_cell}]} {
    error "scan_clk's buffers end on [join $mux_loads {, }], not on the two clock muxes"
  }

  # The flow's extraction read the shift path that flat timing missed at +0.037 ns, where
  # sign-off read +0.010 ns, so hold keeps the margin of the routed-layout rounds.
  repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set held [unchanged_cells]
  return_to_strips $held
  legalize_changed $held
  report_clock_slack $stage.shift shift
  write_touched_nets $out/$stage.touched_shift
  set handle [open $out/$stage.shift_cells w]
  foreach inst [$block getInsts] {
    if {![dict exists $::places_at_start [$inst getName]]} {
      puts $handle [$inst getName]
    }
  }
  close $handle
  write_db $out/$stage.shift.odb
  exit
}

# The functional repair leaves the shift step's cells alone. Their nets have no parasitics in the
# extraction, and are short.
start_repair $stage func
set handle [open $out/$stage.shift_cells r]
set shift_cells [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $shift_cells]} {
  set_dont_touch [get_cells $shift_cells]
}
puts "repair: [llength $shift_cells] cells of the shift step kept"

repair_timing -setup -setup_margin $final_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $final_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
# the database keeps dont_touch, and global_connect then skips the cells' supplies
if {[llength $shift_cells]} {
  unset_dont_touch [get_cells $shift_cells]
}

# A repair buffer can come between a partition pin and the gate that had a diode beside it, and the
# diode then follows that gate onto the buffer's output. A partition's driver is joined to the top's
# wire only at the pin's layer, so from release 1.4 every top gate on a partition's net without a
# diode of that net within 25 um gets one. The route step routes every partition net again.
if {$flow_release >= 1.4} {
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set diode_reach [dbu 25.0]
  set added 0
  foreach partition [block_instances] {
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set diodes {}
      foreach load [net_loads $net] {
        if {[[[$load getInst] getMaster] getName] eq $antenna_diode} {
          lappend diodes [$load getInst]
        }
      }
      foreach load [net_loads $net] {
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq $antenna_diode} continue
        lassign [$gate getLocation] x y
        set covered 0
        foreach diode $diodes {
          lassign [$diode getLocation] diode_x diode_y
          if {abs($diode_x - $x) + abs($diode_y - $y) <= $diode_reach} {
            set covered 1
          }
        }
        if {$covered} continue
        set cell [odb::dbInst_create $block $diode_master repair_diode_$added]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        lappend diodes $cell
        incr added
      }
    }
  }
  puts "antenna: $added diodes beside gates on partition nets"
}

# the cells that stood at the start keep their places
set held [unchanged_cells]
return_to_strips $held
legalize_changed $held
report_clock_slack $stage.placed func
write_touched_nets $out/$stage.touched
write_db $out/$stage.placed.odb
