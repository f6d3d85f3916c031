source flow/lib/setup.tcl
source flow/lib/lef_antennas.tcl

set view $::env(VIEW)
set stage $::env(STAGE)
set views $::env(VIEWS_DIR)
file mkdir $views

if {$view eq "abstract"} {
  read_db $out/$stage.odb
  source flow/$design/route.tcl

  # the plain netlist leaves out the fill cells as the flow's own does; the one with supplies
  # keeps every cell, as the layout holds it
  write_verilog -remove_cells $fill_cells $views/$design.v
  write_verilog -include_pwr_gnd $views/$design.pg.v

  # A partition on the net of a top pin is read from its own hand-off abstract, so that the top's
  # figures count the gates inside it.
  write_abstract_lef $views/$design.lef
  set lefs [list $cell_lef]
  foreach master $macros {
    lappend lefs [macro_lef $master]
  }
  foreach master $blocks {
    lappend lefs $::env(BLOCK_VIEWS)/$master/$master.lef
  }
  foreach file $lefs {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
  write_lef_antennas $views/$design.lef [pin_antenna_figures [lef_antenna_figures $lefs]]
  exit
}

# One corner in the session, so the model keeps that corner's clock-to-output. The constraints
# are the committed ones without set_driving_cell, which write_timing_model would count into every
# arc (on the clock port, into every clock-to-output and check), and the parasitics are sign-off's
# extraction of the corner.
set corner $::env(CORNER)
set corners [list $corner]
set ::clock_tree_built 1
set ::timing_views 1
foreach file [list $out/$stage.odb $::env(SPEF) $sdc(func)] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
read_views
read_db $out/$stage.odb
read_spef $::env(SPEF)

set handle [open $sdc(func)]
set text [read $handle]
close $handle
if {[regexp {set_driving_cell[^\n]*\\\n} $text]} {
  error "$sdc(func) continues a set_driving_cell line, which the model's copy cannot leave out"
}
set model_sdc $views/work/$design.func.$corner.model.sdc
file mkdir [file dirname $model_sdc]
set handle [open $model_sdc w]
puts $handle [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
close $handle
set sdc(model) $model_sdc
read_constraints model
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
