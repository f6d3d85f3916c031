# global route: Metal2 and Metal3 carry most pin access, so they keep the most room
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set congestion_iterations 50

# repair at global route
set route_setup_margin 0.0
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

# extraction: the kit's rules are nominal, and the slow and fast corners take 12% more and less
# capacitance
set corner_cap_scale {slow 1.12 fast 0.88}

# Repair on the routed layout. The layout is routed again after it, which moved the worst setup
# path by up to 0.3 ns through its long nets, so those get stronger drivers and setup keeps that
# margin.
set eco_hold_margin 0.03
set eco_setup_margin 0.3
set eco_slew_margin 20
set eco_cap_margin 20
# The shift round repairs on global-route estimates of the new routes, which put up to 26% more
# capacitance on a long net than the first routes, so it keeps more margin.
set eco_shift_hold_margin 0.08
set eco_shift_cap_margin 30

# The partition's abstract states no gate area, so the antenna checker and its repair saw no gate
# on a net into a partition. On the first signed-off top the strict antenna deck read the port
# buffer behind u_channel3/cfg_t_ras[3] at a ratio of 973: the router had joined the diode beside
# the pin through Metal4 and run 780 um of Metal3 to the pin. From global routing on, each input
# pin of the partition's master in the database carries a gate area: that of the smallest cell a
# partition input drives (sg13g2_dlygate4sd3_1, 0.1092 um2, against 0.1807 for sg13g2_buf_1, the
# port buffer of most inputs), which is the strictest. The database keeps it for the later stages.
set block_input_gate_area 0.1092
proc annotate_block_antennas {} {
  foreach name $::blocks {
    set master [[ord::get_db] findMaster $name]
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      if {![$mterm hasDefaultAntennaModel]} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $::block_input_gate_area
      }
      incr inputs
    }
    if {!$inputs} {
      error "$name has no input pin"
    }
    puts "antenna: $inputs inputs of $name carry a gate area of $::block_input_gate_area um2"
  }
}
