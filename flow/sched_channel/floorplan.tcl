# fixed outline; the synthesized area's share of it is reported against the planned utilization
set row_height 3.78
set site 0.48
set margin_x [expr {$margin_sites * $site}]
set margin_y [expr {$margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set synthesized [expr {([cell_area] + [macro_area]) / ($core_width * $core_height)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "utilization: %.3f of the core at synthesis, planned %.2f" $synthesized $utilization]

# queue SRAMs: primary against the north edge facing down, shadow against the south edge facing up
set core [[ord::get_db_block] getCoreArea]
foreach inst [block_instances] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
  set height [[$inst getMaster] getHeight]
  if {[string match u_primary.* $name]} {
    $inst setOrient R0
    $inst setLocation [$core xMin] [expr {[$core yMax] - $height}]
  } elseif {[string match u_shadow.* $name]} {
    $inst setOrient MX
    $inst setLocation [$core xMin] [$core yMin]
  } else {
    error "SRAM $name belongs to neither copy"
  }
  $inst setPlacementStatus FIRM
  $inst setHalo [dbu $sram_halo] [dbu $sram_halo] [dbu $sram_halo] [dbu $sram_halo] 0
  puts [format "sram: %s %s at %.2f %.2f" $name [$inst getOrient] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]]
}

# keep-out around the SRAMs
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins in the gaps east of the SRAMs, grouped by prefix
set sram_east 0.0
foreach inst [block_instances] {
  set sram_east [expr {max($sram_east, [um [[$inst getBBox] xMax]])}]
}
set gap_west [expr {$sram_east + $sram_halo}]
set north_pins {}
foreach prefix $north_prefixes {
  lappend north_pins {*}[ports_matching $prefix]
}
set south_pins [ports_matching $south_prefix]
check_pin_sides [concat $north_pins $south_pins]
set_io_pin_constraint -region top:$gap_west-$die_width -pin_names $north_pins
set_io_pin_constraint -region bottom:$gap_west-$die_width -pin_names $south_pins
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 1 -min_distance_in_tracks
puts "pins: [llength $north_pins] north, [llength $south_pins] south"

# power grid: Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which are the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 runs parallel to the rails, so each strap is centred on a rail of its own net (rails of VDD
# lie an even number of rows above the core's edge). pdngen takes a rail under a strap as cut off
# unless the two are joined, so each such rail gets one via stack of four cuts; a full-length via
# would wall off Metal2 to Metal4 along the strap.
set rail_offset [expr {2 * $row_height - $strap_width / 2}]
set rail_spacing [expr {$rail_strap_rows * $row_height - $strap_width}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -offset $rail_offset -spacing $rail_spacing
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 4 -max_rows 1
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# the SRAM supplies are Metal4 stripes across the macro, crossed here by denser Metal5 straps
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen
