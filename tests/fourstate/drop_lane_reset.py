#!/usr/bin/env python3
from patch_copy import patch_copy

# Lane 1 of every DFI retiming unit loses the reset of phyupd_ack, and lane 1 of every notice
# retiming unit that of write, as the sign-off's mutants 10 and 21 of the ECO's RTL do for one
# unit each. Such a flop keeps its value when the reset is asserted and loads its input on each
# clock edge, in reset too; the block runs on a clock edge with clk high, and the bench asserts
# the resets with clk low. The other lanes outvote it at the ports.
patch_copy("drop_lane_reset", "Copies the ECO's RTL with two lane flops of lane 1 without their reset.", {
    "dfi_retime.sv": [(
        "        phyupd_ack    <= 1'b0;\n",
        "        if (lane != 1) phyupd_ack    <= 1'b0;\n"
        "        else if (clk) phyupd_ack    <= freeze ? idle_command[0] : command[0];\n")],
    "notice_retime.sv": [(
        "        write    <= 1'b0;\n",
        "        if (lane != 1) write    <= 1'b0;\n"
        "        else if (clk) write    <= (issue_valid && !freeze) ? issue_write : (drop_valid ? drop_write : 1'b0);\n")],
}, "resets lane 1's phyupd_ack and write only on a clock edge")
