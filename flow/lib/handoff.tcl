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
# are the committed ones without set_driving_cell and set_load (write_model_constraints). The parasitics are sign-off's extraction
# of the corner, and a partition is read from its hand-off model of the same corner, which rests on
# sign-off's extraction too, and not from the flow's view.
set corner $::env(CORNER)
set corners [list $corner]
set ::clock_tree_built 1
set ::timing_views 1
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : [file dirname $views]}]
set block_libs [lmap master $blocks {file join $block_views $master ${master}_$corner.lib}]
foreach file [concat [list $out/$stage.odb $::env(SPEF) $sdc(func)] $block_libs] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach master [concat $macros $blocks] {
  read_lef [macro_lef $master]
}
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach master $macros {
  read_liberty -corner $corner [macro_lib $master $corner]
}
foreach file $block_libs {
  read_liberty -corner $corner $file
}
read_db $out/$stage.odb
read_spef $::env(SPEF)

set model_sdc [write_model_constraints func $views/work/$design.func.$corner.model.sdc]
set sdc(model) $model_sdc
read_constraints model
set_propagated_clock [all_clocks]

set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# write_timing_model picks each clock's earliest and latest sink by a latency that counts the
# clock tree path of a partition's own model, but writes only the arrival at the partition's clock
# pin, so the top's tree path ended there. The paths are written again from the same latencies
# without derating, as the model is written.
unset_timing_derate
set handle [open $model]
set text [read $handle]
close $handle
set pin_pattern {\n\s*pin\("%s"\) \{}
set arc_pattern {timing\(\) \{\s*timing_sense : (\w+)_unate;\s*timing_type : (min|max)_clock_tree_path;([^\}]*\}){1,2}}
set value_pattern {(cell_%s\(scalar\) \{\s*values\(")([^"]+)"\)}
foreach clock [all_clocks] {
  tee -variable report -quiet [list report_clock_latency -clocks $clock -include_internal_latency -digits 5]
  set latencies [dict create]
  foreach line [split $report \n] {
    regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to
    regexp {^\s*(\S+)\s+(\S+) source latency$} $line -> source(min) source(max)
    if {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> latency(min) latency(max)]} {
      foreach side {min max} {
        dict set latencies $from $to $side [expr {$latency($side) - $source($side)}]
      }
    }
  }
  foreach port [get_property $clock sources] {
    if {![$port is_top_level_port]} continue
    set name [get_full_name $port]
    if {![regexp -indices [format $pin_pattern [string map {[ \\[ ] \\]} $name]] $text group]} {
      error "$model has no pin $name"
    }
    set position [lindex $group 1]
    set found 0
    while {[regexp -indices -start $position $arc_pattern $text arc sense side] &&
        ![regexp {\n\s*(pin|bus)\(} [string range $text $position [lindex $arc 0]]]} {
      set sense [string range $text {*}$sense]
      set side [string range $text {*}$side]
      set body [string range $text {*}$arc]
      foreach to {rise fall} {
        set from [expr {$sense eq "positive" ? $to : ($to eq "rise" ? "fall" : "rise")}]
        if {![regexp [format $value_pattern $to] $body -> - written]} continue
        if {![dict exists $latencies $from $to $side]} {
          error "no $from to $to latency of [get_name $clock] for the $side clock tree path of $name"
        }
        set value [format %.5f [dict get $latencies $from $to $side]]
        puts "clock tree path $name $side $sense $to: $written written, $value from the latency"
        regsub [format $value_pattern $to] $body "\\1$value\")" body
        incr found
      }
      set text [string replace $text [lindex $arc 0] [lindex $arc 1] $body]
      set position [expr {[lindex $arc 0] + [string length $body]}]
    }
    if {!$found} {
      error "$model has no clock tree path on $name"
    }
  }
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
