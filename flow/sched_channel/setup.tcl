set design sched_channel

# synthesis
set clock_period_ps 7142
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set blocks {}

# constraints
set sdc(func) constraints/sched_channel.func.sdc
set sdc(shift) constraints/sched_channel.shift.sdc

# floorplan: outline, fixed at RTL freeze (specification, Floorplan)
set core_width 816.96
set core_height 1224.72
set utilization 0.53
set aspect_ratio 1.5
set margin_sites 5
set margin_rows 1

# floorplan: SRAMs, ties and scan
set sram_halo 10.0
set tie_separation 5.0
set scan_chains 4
set scan_stitched 1
# chain order: the flops of a segment in bands across the rows
set scan_walk bands

# floorplan: pins
set north_prefixes {sched_clk sched_rst_n test_mode scan_* req_* cfg_* credit_* issue_* fault_*}
set south_prefix dfi_*
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}

# floorplan: power grid
set supply_pin_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set rail_strap_rows 9
set sram_strap_pitch 22.68
set sram_strap_offset 5.0

# place
set min_routing_layer Metal2
set max_routing_layer Metal5
set place_density 0.60
set cell_padding 1
set max_wire_length 400
set repair_tns_percent 100
