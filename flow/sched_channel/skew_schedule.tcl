# Skew schedule of sched_clk. Each offset is in ns from the mean arrival at the flops outside the
# schedule, late positive, and the routed tree must meet it within the tolerance in clock.tcl.
# Placed slack with ideal clocks at the slow corner sets the values.
set skew_schedule {
  S3 {
    sinks {sram_clock_pins A_CLK}
    offset -0.30
    target -0.40
    reason "Port A's address and write data come straight from registers and, at placement, missed the macro's hold check (0.95 ns at slow, 0.36 ns at fast) by up to 0.41 ns at slow and 0.16 ns at fast, with 4.5 ns of setup slack to spare. The early clock clears the fast corner, and hold buffers take the rest at slow."
  }
}

# Port B's address, enables and read data need no offset: at placement their worst setup slack
# at slow was 1.0 ns into B_MEN (shadow) and 1.0 ns into the capture registers, so the plan's
# S1 (B_CLK late) and S2 (capture registers late) are left out.

set skew_offsets [dict map {group entry} $skew_schedule {dict get $entry offset}]

# From release 1.2 the shadow's port A clock aims 30 ps later than the group. With one target
# both SRAMs were within 10 ps of it at the tree, but the routed shadow leaf came out at -0.449 ns
# at slow against -0.391 ns at the primary (release 1.2 at 81bc522), 1 ps inside the tolerance
# and outside it on sign-off's parasitics, while the fast corner had 44 ps to spare. The checks
# that read the schedule outside the flow use the offsets alone.
set skew_sink_targets {}
if {[info exists flow_release] && $flow_release >= 1.2} {
  dict set skew_sink_targets u_shadow.u_sram.u_macro/A_CLK -0.37
}

# An early sink taps the tree a few buffers up, so its offset shrinks with the buffers' delay: on
# the routed layout of 8330a5e, -0.325 ns at slow came out as -0.140 ns at fast, 0.16 ns short of
# the plan. The tree therefore aims at the target, so that both corners fall within the
# tolerance of the planned offset.
set skew_targets [dict map {group entry} $skew_schedule {
  expr {[dict exists $entry target] ? [dict get $entry target] : [dict get $entry offset]}
}]

proc skew_group {group} {
  return [{*}[dict get $::skew_schedule $group sinks]]
}

proc sram_clock_pins {pin} {
  set pins {}
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      lappend pins [$inst findITerm $pin]
    }
  }
  return $pins
}
