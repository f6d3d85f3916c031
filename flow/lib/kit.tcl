set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

set corners {slow fast}
# extraction: the kit's rules are nominal, and the slow and fast corners take 12% more and less
# capacitance
set corner_cap_scale {slow 1.12 fast 0.88}
array set cell_lib [list \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

# the SRAM is characterised at -55 C for its fast corner
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# a hardened block's views sit in its build folder, under BLOCK_ROOT when a release is built elsewhere
proc block_views {master} {
  set root build
  if {[info exists ::env(BLOCK_ROOT)]} {
    set root $::env(BLOCK_ROOT)
  }
  return $root/$master/views
}

proc macro_lef {master} {
  if {[string match RM_IHPSG13_* $master]} {
    return $::sram_dir/lef/$master.lef
  }
  return [block_views $master]/$master.lef
}

proc macro_lib {master corner} {
  if {[string match RM_IHPSG13_* $master]} {
    return $::sram_dir/lib/${master}_$::sram_corner($corner).lib
  }
  return [block_views $master]/${master}_$corner.lib
}
