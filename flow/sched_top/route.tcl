# global route: Metal2 and Metal3 carry most pin access, so they keep the most room
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set congestion_iterations 50

# repair at global route, with the tree's setup margin
set route_setup_margin 0.3
set route_hold_margin 0.03

# antennas
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set antenna_rounds 3

# detailed route
set droute_end_iteration 64

# fill: plain fill cells, since the kit's decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# hold buffers, as a share of the standard-cell area
set hold_buffer_limit 0.08

# Repair on the routed layout. The layout is routed again after it, which moved the worst setup
# path by up to 0.3 ns through its long nets, so those get stronger drivers and setup keeps that
# margin.
set eco_hold_margin 0.03
set eco_setup_margin 0.3
set eco_slew_margin 20
set eco_cap_margin 20
# A 1x gate on 1 mm of wire ran at 2.1 ns of slew, under the Liberty's limit, and a complete
# reroute moved its path by up to 0.3 ns. The repairs on the routed layout hold signal slew to
# this figure, so that no long net hangs on a weak driver.
set eco_max_transition 1.0
# The shift round repairs on global-route estimates of the new routes, which put up to 26% more
# capacitance on a long net than the first routes, so it keeps more margin.
set eco_shift_hold_margin 0.08
set eco_shift_cap_margin 30

# The release 1.2 top lost 0.474 ns of setup (+0.302 to -0.172 ns, on the router's head registers)
# and 0.049 ns of hold in the complete reroute of the shift round, so its repairs on the routed
# layout keep twice the margins.
if {$flow_release >= 1.2} {
  set eco_setup_margin 0.6
  set eco_hold_margin 0.06
  set eco_shift_hold_margin 0.1
}

source flow/lib/lef_antennas.tcl

# The partition's abstract states, for each signal pin, the gate and diffusion area behind it and
# the partition's own metal on each layer (flow/lib/lef_antennas.tcl), so that the antenna checker
# and its repair count the gates inside the partition. On the first signed-off top, whose abstract
# had none, the kit's antenna deck without credit for the driver read the port buffer behind
# u_channel3/cfg_t_ras[3] at a ratio of 973: the router had joined the diode beside the pin
# through Metal4 and run 780 um of Metal3 to the pin. The database keeps the partition's master
# from the floorplan on, so one made from an abstract without the figures gets them here, and one
# whose figures differ from the abstract's stops the flow, since odb can add antenna figures to a
# pin but not take them away.
proc apply_block_antennas {} {
  foreach name $::blocks {
    set master [[ord::get_db] findMaster $name]
    set lef [macro_lef $name]
    set wanted [lef_antenna_figures [list $lef]]
    if {![dict size [dict get $wanted $name]]} {
      error "$lef states no antenna figures"
    }
    set copy $::out/reports/$name.held.lef
    odb::write_macro_lef [$master getLib] $copy
    set held [lef_antenna_figures [list $copy]]
    if {[dict size [dict get $held $name]]} {
      set differ [antenna_differences $held $wanted $name]
      if {[llength $differ]} {
        error "the database's $name carries other antenna figures than $lef on [llength $differ] pins, such as [lrange $differ 0 2]; rebuild the top from its floorplan"
      }
      puts "antenna: $name carries the figures of $lef on [dict size [dict get $wanted $name]] pins"
      continue
    }
    set tech [ord::get_db_tech]
    foreach pin [dict keys [dict get $wanted $name]] {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL"} {
        error "$lef names pin $pin, which $name has not"
      }
      dict for {layer area} [antenna_figure $wanted $name $pin metal] {
        $mterm addPartialMetalAreaEntry $area [$tech findLayer $layer]
      }
      if {[antenna_figure $wanted $name $pin diff] > 0} {
        $mterm addDiffAreaEntry [antenna_figure $wanted $name $pin diff] [$tech findLayer [pin_layer $mterm]]
      }
      if {[antenna_figure $wanted $name $pin gate] > 0} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry [antenna_figure $wanted $name $pin gate] \
          [$tech findLayer [pin_layer $mterm]]
      }
    }
    puts "antenna: $name takes the figures of $lef on [dict size [dict get $wanted $name]] pins"
  }
}

# pins whose figures differ by more than the rounding of either LEF (odb writes six digits)
proc antenna_differences {held wanted name} {
  set differ {}
  foreach pin [lsort -unique [concat [dict keys [dict get $held $name]] [dict keys [dict get $wanted $name]]]] {
    foreach kind {gate diff} {
      if {![same_area [antenna_figure $held $name $pin $kind] [antenna_figure $wanted $name $pin $kind]]} {
        lappend differ $pin
      }
    }
    set held_metal [antenna_figure $held $name $pin metal]
    set wanted_metal [antenna_figure $wanted $name $pin metal]
    foreach layer [lsort -unique [concat [dict keys $held_metal] [dict keys $wanted_metal]]] {
      set a [expr {[dict exists $held_metal $layer] ? [dict get $held_metal $layer] : 0.0}]
      set b [expr {[dict exists $wanted_metal $layer] ? [dict get $wanted_metal $layer] : 0.0}]
      if {![same_area $a $b]} {
        lappend differ $pin
      }
    }
  }
  return [lsort -unique $differ]
}

proc same_area {a b} {
  return [expr {abs($a - $b) <= 1e-4 + 1e-5 * abs($b)}]
}

proc pin_layer {mterm} {
  set lowest ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && ($lowest eq "" || [$layer getRoutingLevel] < [$lowest getRoutingLevel])} {
        set lowest $layer
      }
    }
  }
  return [$lowest getName]
}
