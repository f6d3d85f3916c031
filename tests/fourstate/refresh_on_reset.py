#!/usr/bin/env python3
from patch_copy import patch_copy

# CTRL.refresh_en back at its former reset value of 1, so every channel issues a REF t_refi after
# the configuration copy while software has not enabled refresh.
patch_copy("refresh_on_reset", "Copies the RTL with CTRL.refresh_en reset to 1.",
           {"ahb_regs.sv": [("  localparam logic [3:0]  CtrlReset     = 4'b0000;\n",
                             "  localparam logic [3:0]  CtrlReset     = 4'b0010;\n")]},
           "resets CTRL.refresh_en to 1")
