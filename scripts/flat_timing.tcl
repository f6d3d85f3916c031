source flow/lib/kit.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set top sched_top
set block sched_channel
set top_dir [setting TOP_DIR build/$top]
set block_dir [setting BLOCK_DIR build/$block]
set top_stage [setting TOP_STAGE 6_final]
set block_stage [setting BLOCK_STAGE 6_final]
set report_dir [setting REPORT_DIR build/checks/flat_timing]
set mode [setting MODE func]
set corners {slow fast}
set sdc [setting FLAT_SDC constraints/$top.$mode.sdc]
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set insertion_limit 4.6
set skew_limit 0.6
set offset_tolerance 0.15
set offset_corner slow
file mkdir $report_dir

set faults 0
proc fault {message} {
  puts "FAIL $message"
  incr ::faults
}

proc finish {} {
  if {$::faults} {
    puts "flat_timing $::top $::top_stage $::mode: $::faults failed"
    exit 1
  }
  puts "flat_timing $::top $::top_stage $::mode: all passed"
  exit 0
}

# a level's parasitics at a corner: the corner's own file where the flow wrote one per corner
proc spef_file {dir stage corner} {
  set file $dir/${stage}_$corner.spef
  if {![file exists $file]} {
    set file $dir/$stage.spef
  }
  return $file
}

# inputs
set inputs [list $block_dir/$block_stage.v $top_dir/$top_stage.v flow/$block/skew_schedule.tcl]
foreach corner $corners {
  lappend inputs [spef_file $top_dir $top_stage $corner] [spef_file $block_dir $block_stage $corner]
  lappend inputs $cell_lib($corner) [macro_lib $sram $corner]
}
lappend inputs $sdc
foreach file [lsort -unique $inputs] {
  if {![file exists $file]} {
    fault "missing $file"
  }
}
if {$faults} {
  finish
}
foreach corner $corners {
  puts "parasitics $corner: [spef_file $top_dir $top_stage $corner], [spef_file $block_dir $block_stage $corner]"
}

# Both netlists are linked, so each partition instance is timed through its own cells and not
# through the partition's timing view, which is never read here.
foreach corner $corners {
  read_liberty $cell_lib($corner)
  read_liberty [macro_lib $sram $corner]
}
read_verilog $block_dir/$block_stage.v
read_verilog $top_dir/$top_stage.v
link_design $top
set partitions [lsort [lmap inst [get_cells -filter "ref_name == $block" *] {get_full_name $inst}]]
if {[llength $partitions] != 4} {
  fault "[llength $partitions] instances of $block in the top's netlist, expected 4"
}

# Every partition's parasitics join the top's under one name a corner. Each mode has a session of
# its own, because the port budgets' mean-arrival procedure reads the clock arrivals of every scene
# and stops on a clock of another mode. The SDC is read once the scenes hold the parasitics, so
# that the budgets count from the propagated tree.
set_mode $mode
foreach corner $corners {
  read_spef -name parasitics_$corner [spef_file $top_dir $top_stage $corner]
  foreach path $partitions {
    read_spef -name parasitics_$corner -path $path [spef_file $block_dir $block_stage $corner]
  }
}
set scenes {}
foreach corner $corners {
  define_scene ${mode}_$corner -mode $mode -liberty [list $cell_lib($corner) [macro_lib $sram $corner]] \
    -spef parasitics_$corner
  lappend scenes ${mode}_$corner
}
set ::clock_tree_built 1
read_sdc $sdc

# annotation
foreach corner $corners {
  set file $report_dir/${mode}_$corner.parasitics.txt
  report_parasitic_annotation -name parasitics_$corner -report_unannotated > $file
  set handle [open $file]
  set annotation [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fault "$corner: parasitic annotation not reported"
    continue
  }
  set loaded {}
  foreach {- name} [regexp -all -inline -line {^\s+(\S+)$} $annotation] {
    set pin [sta::find_pin $name]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  set line "parasitics $corner: $unannotated unannotated drivers, [llength $loaded] of them with loads"
  if {[llength $loaded]} {
    fault "$line, such as [lrange $loaded 0 2]"
  } else {
    puts "PASS $line"
  }
}

# worst and total negative slack of a scene
proc scene_slack {scene side} {
  set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    return [list - 0.0 0]
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr count
    }
  }
  return [list $wns $tns $count]
}

# slack, every mode and corner
foreach scene $scenes {
  foreach {side check} {max setup min hold} {
    lassign [scene_slack $scene $side] wns tns count
    if {$wns eq "-"} {
      fault "$scene $check: no paths"
      continue
    }
    set line [format "%s %s: wns %.3f ns, tns %.3f ns, %d failing endpoints" $scene $check $wns $tns $count]
    if {$wns < 0} {
      fault $line
    } else {
      puts "PASS $line"
    }
    report_checks -path_delay $side -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack -digits 3 > $report_dir/$scene.$check.txt
  }
}

# Rising clock arrivals at every register and SRAM clock pin, by scene and clock, midway between
# the early and late paths: {scene clock} -> {pin level sram mid late}
sta::worst_slack_cmd max
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if {$level ni $partitions} {
    set level top
  }
  set is_sram [expr {[[[$pin instance] cell] name] eq $sram}]
  set times [dict create]
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
        dict lappend times [list $scene $clock] [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  dict for {key values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict lappend arrivals $key [list $name $level $is_sram [expr {($low + $high) / 2}] $high]
  }
}
set clocks [expr {$mode eq "func" ? {sched_clk fab_clk} : {scan_clk}}]
foreach scene $scenes {
  foreach clock $clocks {
    if {![dict exists $arrivals [list $scene $clock]]} {
      fault "$scene: no register has a propagated $clock"
    }
  }
}

# The schedule's sinks are the partition's SRAM clock pins, so they are found here by name. A
# group on other sinks can't be measured in this session and fails.
source flow/$block/skew_schedule.tcl
set scheduled [dict create]
dict for {group entry} $skew_schedule {
  lassign [dict get $entry sinks] kind pin
  if {$kind ne "sram_clock_pins"} {
    fault "schedule group $group: sinks '[dict get $entry sinks]' are not SRAM clock pins"
    continue
  }
  dict set scheduled $pin $group
}
proc schedule_group {name is_sram} {
  set pin [lindex [split $name /] end]
  if {$is_sram && [dict exists $::scheduled $pin]} {
    return [dict get $::scheduled $pin]
  }
  return -
}

# Insertion from the top's clock pins to every register and SRAM clock pin, and skew among the
# registers outside the schedule across the hierarchy, in the functional mode at both corners
puts [format "%-12s %-10s %-12s %6s %8s %8s %8s %8s" scene clock level pins mean min max late]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key scene clock
  set levels [dict create]
  set outside {}
  set insertion 0.0
  foreach entry [dict get $arrivals $key] {
    lassign $entry name level is_sram mid late
    set insertion [expr {max($insertion, $late)}]
    if {[schedule_group $name $is_sram] ne "-"} continue
    dict lappend levels $level [list $mid $late]
    lappend outside $mid
  }
  foreach level [lsort [dict keys $levels]] {
    set entries [dict get $levels $level]
    set mids [lmap entry $entries {lindex $entry 0}]
    set lates [lmap entry $entries {lindex $entry 1}]
    puts [format "%-12s %-10s %-12s %6d %8.3f %8.3f %8.3f %8.3f" $scene $clock $level [llength $mids] \
      [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] [tcl::mathfunc::min {*}$mids] \
      [tcl::mathfunc::max {*}$mids] [tcl::mathfunc::max {*}$lates]]
  }
  if {![string match func_* $scene]} continue
  set skew [expr {[tcl::mathfunc::max {*}$outside] - [tcl::mathfunc::min {*}$outside]}]
  set line [format "%s %s: insertion %.3f ns" $scene $clock $insertion]
  if {$insertion > $insertion_limit} {
    fault "$line, over $insertion_limit"
  } else {
    puts "PASS $line"
  }
  set line [format "%s %s: skew outside the schedule across the hierarchy %.3f ns" $scene $clock $skew]
  if {$skew > $skew_limit} {
    fault "$line, over $skew_limit"
  } else {
    puts "PASS $line"
  }
}

# schedule offsets in each partition copy, from the mean of its own flops outside the schedule
set key [list func_$offset_corner sched_clk]
if {[dict exists $arrivals $key]} {
  foreach path $partitions {
    set flops {}
    set sinks {}
    foreach entry [dict get $arrivals $key] {
      lassign $entry name level is_sram mid
      if {$level ne $path} continue
      set group [schedule_group $name $is_sram]
      if {$group eq "-"} {
        if {!$is_sram} {
          lappend flops $mid
        }
      } else {
        lappend sinks [list $group $name $mid]
      }
    }
    if {![llength $flops]} {
      fault "$path: no flop has a propagated sched_clk"
      continue
    }
    set reference [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set found {}
    foreach sink [lsort -index 1 $sinks] {
      lassign $sink group name mid
      lappend found $group
      set planned [dict get $skew_offsets $group]
      set achieved [expr {$mid - $reference}]
      set line [format "%s %s: planned %+.3f ns, achieved %+.3f ns at %s" $group $name $planned $achieved $offset_corner]
      if {abs($achieved - $planned) > $offset_tolerance} {
        fault "$line, off by more than $offset_tolerance"
      } else {
        puts "PASS $line"
      }
    }
    foreach group [dict keys $skew_offsets] {
      if {$group ni $found} {
        fault "$path: schedule group $group has no sinks"
      }
    }
  }
}

finish
