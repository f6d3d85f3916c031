include = "signoff/sched_top.limits.toml"
name = "sched_top_r14"
design = "designs/sched_top_r14.json"

[files]
synth = "build/release14/sched_top/synth.v"
odb = "build/release14/sched_top/6_final.odb"
gds = "build/release14/sched_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sched_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sched_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "sched_channel"
lef = "build/release14/sched_channel/views/sched_channel.lef"
gds = "build/release14/sched_channel/6_final.gds"
report = "build/signoff/sched_channel_r14/report.json"
lib = { slow = "build/release14/sched_channel/views/sched_channel_slow.lib", typical = "build/release14/sched_channel/views/sched_channel_typ.lib", fast = "build/release14/sched_channel/views/sched_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by the flow after placement (specification, Scan); in the RTL the top's scan outputs are tied low and the partitions' chains pass straight through"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp", "dfi*_address_p1", "dfi*_bank_p1", "dfi*_ras_n_p1", "dfi*_cas_n_p1", "dfi*_we_n_p1", "dfi*_cs_n_p1"]
reason = "the slave has zero wait states and always answers OKAY (interface specification, AHB-Lite register port), and phase 1 of every DFI port is always deselected (interface specification, DFI command ports)"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "address bits 5 to 0 select a byte within the line and are ignored (interface specification, AXI4 address channels); only word accesses are defined, so the byte address and the size are not read, and a transfer is taken on htrans[1] alone (interface specification, AHB-Lite register port)"

[[crossing]]
scheme = "reset"
from = ["sched_rst_n"]
reason = "sampled by the two stages of u_sched_reset_seen_sync in the fab_clk domain, which asserts and releases the fab_clk side's part of that reset at fab_clk edges (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["u_sched_reset_seen_sync.released"]
reason = "the fab_clk side's sample of sched_rst_n, sampled again by the two stages of u_sched_reset_sync in the sched_clk domain, which asserts and releases that domain's reset at sched_clk edges after the fab_clk side (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
reason = "asserted asynchronously and released through the two stages of reset_sync in each domain that it clears (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ar_ingress.g_pointer_sync[*].u_read_gray_sync.d", "u_ar_ingress.g_pointer_sync[*].u_write_gray_sync.d", "u_aw_ingress.g_pointer_sync[*].u_read_gray_sync.d", "u_aw_ingress.g_pointer_sync[*].u_write_gray_sync.d", "u_ar_ingress.read_stop", "u_ar_ingress.write_stop", "u_aw_ingress.read_stop", "u_aw_ingress.write_stop", "u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.fab_stop", "u_config_sync.sched_stop", "u_ahb_regs.g_status_sync[*].u_channel_sync.d", "u_ahb_regs.g_status_sync[*].u_frozen_sync.d", "u_ahb_regs.g_status_sync[*].u_recovery_sync.d"]
reason = "each bit crosses through a two-stage sync_cell: the ingress FIFOs' Gray pointers and the stop flags of their reset handshake, the request, acknowledge and stop flags of config_sync, and the fault status towards FAULT_STATUS (specification, Structure and Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_ar_ingress.entry", "u_aw_ingress.entry"]
reason = "a FIFO word is written in fab_clk before the Gray write pointer that publishes it, and is read in sched_clk only once the synchronized pointer shows it (specification, Structure and Pipeline and latency)"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot", "u_config_sync.snapshot_parity", "u_config_sync.inject_toggle", "u_config_sync.finj_toggle", "u_config_sync.clear_toggle"]
reason = "the copied registers, their parity bits and the event toggles are held in fab_clk from a copy request until its acknowledge returns, and are loaded or checked in sched_clk only when the synchronized request shows a new copy (specification, Structure, config_sync)"

# scan ports in functional mode, and every port in shift mode, beside the specification's rows
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
