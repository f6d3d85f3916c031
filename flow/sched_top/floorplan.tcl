# fixed strips above and below the partition band: dfi_retime's cells in the south strip, the
# rest in the north strip
set row_height 3.78
set site 0.48
set master [[ord::get_db] findMaster sched_channel]
set partition_width [um [$master getWidth]]
set partition_height [um [$master getHeight]]
set channel [expr {floor($channel_limit / $site) * $site}]
set core_width [expr {4 * $partition_width + 5 * $channel}]
set core_height [expr {$south_height + $partition_height + $north_height}]
set margin_x [expr {$margin_sites * $site}]
set margin_y [expr {$margin_rows * $row_height}]
if {abs($core_width + 2 * $margin_x - $die_width) > 0.005 || abs($core_height + 2 * $margin_y - $die_height) > 0.005} {
  error [format "partitions of %.2f x %.2f um do not fit the fixed outline of %.2f x %.2f um" \
    $partition_width $partition_height $die_width $die_height]
}

set south_cells {}
foreach port [ports_matching $south_ports] {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    lappend south_cells [[$iterm getInst] getName]
  }
}
set north_area 0.0
set south_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} continue
  set area [expr {[um [$cell getWidth]] * [um [$cell getHeight]]}]
  if {[$inst getName] in $south_cells} {
    set south_area [expr {$south_area + $area}]
  } else {
    set north_area [expr {$north_area + $area}]
  }
}
puts [format "strips: north %.2f um at %.3f for %.0f um2, south %.2f um at %.3f for %.0f um2, limit %.2f" \
  $north_height [expr {$north_area / ($north_height * $core_width)}] $north_area \
  $south_height [expr {$south_area / ($south_height * $core_width)}] $south_area $strip_utilization]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# partitions west to east in R0, with a channel beside each that holds no cells
set band_bottom [expr {$margin_y + $south_height}]
set band_top [expr {$band_bottom + $partition_height}]
set index 0
foreach name $partitions {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sched_channel"} {
    error "partition $name not found"
  }
  set x [expr {$margin_x + $channel + $index * ($partition_width + $channel)}]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $band_bottom]
  $inst setPlacementStatus FIRM
  $inst setHalo 0 [dbu $partition_halo] 0 [dbu $partition_halo] 0
  set partition_x($name) $x
  puts [format "partition: %s R0 at %.2f %.2f" $name $x $band_bottom]
  incr index
}
for {set gap 0} {$gap <= 4} {incr gap} {
  set x [expr {$margin_x + $gap * ($partition_width + $channel)}]
  create_blockage -region [list $x $band_bottom [expr {$x + $channel}] $band_top]
}
# the rows in the channels go too, so that neither repair nor fill can put a cell there
cut_rows -halo_width_x $channel -halo_width_y $partition_halo

# pins: fabric, clocks, resets and test in the centre of the north edge, each channel's DFI under
# its partition, notices east and faults west beside the north strip
set north_pins {}
foreach prefix $north_prefixes {
  lappend north_pins {*}[ports_matching $prefix]
}
set east_pins [ports_matching $east_prefix]
set west_pins [ports_matching $west_prefix]
set assigned [concat $north_pins $east_pins $west_pins]
set_io_pin_constraint -region top:[expr {0.3 * $die_width}]-[expr {0.7 * $die_width}] -pin_names $north_pins
set_io_pin_constraint -region right:$band_top-$die_height -pin_names $east_pins
set_io_pin_constraint -region left:$band_top-$die_height -pin_names $west_pins
set index 0
foreach name $partitions {
  set south_pins [ports_matching dfi${index}_*]
  lappend assigned {*}$south_pins
  set x $partition_x($name)
  set_io_pin_constraint -region bottom:[expr {$x + $partition_width / 2}]-[expr {$x + $partition_width}] \
    -pin_names $south_pins
  incr index
}
check_pin_sides $assigned
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 1 -min_distance_in_tracks
set south_count [expr {[llength $assigned] - [llength $north_pins] - [llength $east_pins] - [llength $west_pins]}]
puts "pins: [llength $north_pins] north, $south_count south, [llength $east_pins] east, [llength $west_pins] west"

# power grid: Metal1 rails and TopMetal1 straps in the strips, TopMetal2 straps across the die,
# which also join the partitions' TopMetal1 supply pins and are the top's own supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partition -macro -cells sched_channel -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
pdngen
