#!/usr/bin/env python3
from patch_copy import patch_copy

# The sticky fault flag loads its own old value, so without its reset it stays unknown for the
# whole run, in reset and after it.
patch_copy("drop_reset", "Copies the RTL with the reset of fault_channel removed.",
           {"fault_collect.sv": [("      fault_channel  <= 4'd0;\n", "")]},
           "resets every fault flag except fault_channel")
