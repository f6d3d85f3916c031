set design sched_top

# synthesis; the partition's RTL is parsed though not built here, so its SRAM must be known
set clock_period_ps 7142
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set blocks {sched_channel}

# constraints
set sdc(func) constraints/sched_top.func.sdc
set sdc(shift) constraints/sched_top.shift.sdc

# floorplan: outline
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set channel_limit 30.0
set partition_halo 7.56
# The partitions' routed abstracts block every layer over them, so the north strip carries all the
# horizontal wiring between the router, the partitions and the east and west edges.
set north_height 200.34
set south_height 60.48
set strip_utilization 0.45
set south_ports dfi*
set margin_sites 5
set margin_rows 1
set die_width 3440.64
set die_height 1500.66

# floorplan: ties and scan
set tie_separation 5.0
set scan_chains 4
set scan_stitched 1
# chain order: each clock gate's flops in a row, since the gated branches of the ingress FIFOs
# differ by 0.14 ns at the fast corner and every link between two of them took hold buffers
set scan_walk clock_nets

# floorplan: pins
set north_prefixes {axi_ar* axi_aw* sched_clk fab_clk scan_clk sched_rst_n fab_rst_n test_mode scan_en scan_in* scan_out* ahb_*}
set east_prefix issue*
set west_prefix fault_*
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# floorplan: power grid
set supply_pin_layer TopMetal2
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set top_strap_width 4.0
set top_strap_pitch 37.8
set top_strap_offset 8.0

# place
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set place_density 0.55
set cell_padding 1

# Nets between the strips cross the partition band, where no buffer can stand, so repair
# buffers only wires longer than that crossing.
set max_wire_length 1500
set repair_tns_percent 100
