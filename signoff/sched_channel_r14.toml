include = "signoff/sched_channel.limits.toml"
name = "sched_channel_r14"
design = "designs/sched_channel_r14.json"

[files]
synth = "build/release14/sched_channel/synth.v"
odb = "build/release14/sched_channel/6_final.odb"
gds = "build/release14/sched_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sched_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sched_channel.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["cfg_enable"]
reason = "CTRL.enable gates new requests in the top's router (specification, Configuration registers); every channel gets the whole CTRL register so that the partition's port list follows the register map"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the flow after placement (specification, Scan); in the RTL the scan outputs are tied low and the scan inputs are unread"

# port budgets: the top's register-to-register cycle less the top's own share
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "sched_rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "dfi_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "issue_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "fault_*"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
