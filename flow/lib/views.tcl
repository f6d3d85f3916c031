source flow/lib/setup.tcl
source flow/lib/lef_antennas.tcl

# one corner in the session, so each view keeps its own clock-to-output
set corner $::env(CORNER)
set corners [list $corner]
set timing_views 1
set stage $::env(STAGE)

# a routed stage is timed on its built tree and extracted parasitics, an earlier one on estimates
set routed [file exists $out/$stage.spef]
if {$routed} {
  set ::clock_tree_built 1
}
# From release 1.2 the views are written from the constraints without set_driving_cell and
# set_load (write_model_constraints), and a routed stage from the corner's own scaled extraction
# where the flow wrote one. With the driving cell, the release 1.2 top's repair read hold at the
# partitions' inputs from a view whose clock pin carried the cell's delay, and flat timing found
# hold missed there in shift mode.
set mode func
if {$flow_release >= 1.2} {
  set sdc(model) [write_model_constraints func $out/views/work/$design.func.$corner.model.sdc]
  set mode model
}
load_stage $out/$stage.odb $mode
if {$routed} {
  set_propagated_clock [all_clocks]
  set spef $out/$stage.spef
  if {$flow_release >= 1.2 && [file exists $out/${stage}_$corner.spef]} {
    set spef $out/${stage}_$corner.spef
  }
  puts "views: $corner from $spef"
  read_spef $spef
} else {
  estimate_parasitics -placement
}

file mkdir $out/views
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib

# The abstract has no antenna figures of its own, so the top's antenna checker would see no gate
# behind an input pin. Each signal pin gets the figures of its net inside the partition.
if {$corner eq "slow"} {
  write_abstract_lef $out/views/$design.lef
  write_lef_antennas $out/views/$design.lef [pin_antenna_figures [lef_antenna_figures [master_lefs]]]
}
