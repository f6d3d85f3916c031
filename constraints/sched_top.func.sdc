set sched_period 7.142
set fab_period 10.0

# clocks
create_clock -name sched_clk -period $sched_period [get_ports sched_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 0.2 [get_clocks sched_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sched_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: both clock muxes pass their functional clock, test controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# pads of the SoC
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set sched [at_mean_arrival sched_clk]
set fab [at_mean_arrival fab_clk]

# AXI address channels and AHB-Lite, north edge
set fabric_inputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arqos[*]
  axi_awvalid axi_awaddr[*] axi_awid[*] axi_awqos[*]
  ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {axi_arready axi_awready ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab -max 4.0 $fabric_inputs
set_input_delay {*}$fab -min 0.0 $fabric_inputs
set_output_delay {*}$fab -max 4.0 $fabric_outputs
set_output_delay {*}$fab -min 0.0 $fabric_outputs

# test controls and chains, north edge, idle in this mode; chains 2 and 3 are the fab_clk chains
set sched_chains [get_ports {scan_in[0] scan_in[1] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
  scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
  scan_in[18] scan_in[19]}]
set fab_chains [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$sched -max 4.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$sched -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$sched -max 4.0 $sched_chains
set_input_delay {*}$sched -min 0.0 $sched_chains
set_input_delay {*}$fab -max 4.0 $fab_chains
set_input_delay {*}$fab -min 0.0 $fab_chains
set_output_delay {*}$sched -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
  scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$sched -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
  scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$fab -max 4.0 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$fab -min 0.0 [get_ports {scan_out[2] scan_out[3]}]

# DFI command ports and PHY status, south edge
set phy_inputs [get_ports {dfi*_init_complete dfi*_phyupd_req}]
set phy_outputs [get_ports {dfi*_p0* dfi*_p1* dfi*_phyupd_ack}]
set_input_delay {*}$sched -max 3.2 $phy_inputs
set_input_delay {*}$sched -min 0.0 $phy_inputs
set_output_delay {*}$sched -max 3.2 $phy_outputs
set_output_delay {*}$sched -min 0.0 $phy_outputs

# issue notices to the data path, east edge
set_output_delay {*}$sched -max 3.6 [get_ports issue*]
set_output_delay {*}$sched -min 0.0 [get_ports issue*]

# fault flags to the safety controller, west edge
set_output_delay {*}$sched -max 3.9 [get_ports fault_*]
set_output_delay {*}$sched -min 0.0 [get_ports fault_*]

# The resets reach only the reset synchronizers in this mode, so their paths are bounded by a
# maximum delay and carry no hold check. A synchronizer stage that samples the pin as data has no
# asynchronous reset, which gives its flop the name meta$_DFF_P_, and is timed only from an
# arrival, so there the pin gets one against the sampling clock: fab_clk where the fab_clk side
# samples sched_rst_n first (u_sched_reset_seen_sync), otherwise sched_clk where the sched_clk
# synchronizer samples the pin (u_sched_reset_sync). Release 1.0's synchronizer takes the pin at
# its asynchronous reset (meta$_DFF_PN0_) with its data input held at 1, and its constraints had
# no such line.
if {[llength [get_cells -quiet {u_sched_reset_seen_sync.u_release.meta$_DFF_P_}]]} {
  set_input_delay {*}$fab -max 0.0 [get_ports sched_rst_n]
  set_input_delay {*}$fab -min 0.0 [get_ports sched_rst_n]
} elseif {[llength [get_cells -quiet {u_sched_reset_sync.u_release.meta$_DFF_P_}]]} {
  set_input_delay {*}$sched -max 0.0 [get_ports sched_rst_n]
  set_input_delay {*}$sched -min 0.0 [get_ports sched_rst_n]
}
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {sched_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {sched_rst_n fab_rst_n}]

# fab_clk and sched_clk are asynchronous. Every crossing lands in a sync_cell or is a word held
# stable under a synchronized handshake (ingress FIFO entries, config_sync copies), so each path
# between the clocks is bounded to one sched_clk period less margin, and carries no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks sched_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks sched_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks sched_clk]
set_false_path -hold -from [get_clocks sched_clk] -to [get_clocks fab_clk]
