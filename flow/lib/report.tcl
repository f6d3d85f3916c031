source flow/lib/setup.tcl

set stage $::env(STAGE)
set mode $::env(MODE)

# a routed stage is timed on its built tree and extracted parasitics, an earlier one on estimates
set routed [file exists $out/$stage.spef]
if {$routed} {
  set ::clock_tree_built 1
}
load_stage $out/$stage.odb $mode
if {$routed} {
  set_propagated_clock [all_clocks]
  # each corner's own scaled copy where the flow wrote one
  foreach corner $corners {
    set spef $out/${stage}_$corner.spef
    if {![file exists $spef]} {
      set spef $out/$stage.spef
    }
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
check_constrained
report_clock_slack $stage $mode
