#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

# CTRL.refresh_en back at its former reset value of 1, so every channel issues a REF t_refi after
# the configuration copy while software has not enabled refresh.
TARGET = "ahb_regs.sv"
RESET_LINE = "  localparam logic [3:0]  CtrlReset     = 4'b0000;\n"
PATCHED_LINE = "  localparam logic [3:0]  CtrlReset     = 4'b0010;\n"

parser = argparse.ArgumentParser(description="Copies the RTL with CTRL.refresh_en reset to 1.")
parser.add_argument("rtl", type=Path, help="RTL folder to copy")
parser.add_argument("output", type=Path, help="folder for the patched copy")
args = parser.parse_args()

if args.output.resolve() == args.rtl.resolve():
    sys.exit("refresh_on_reset: the copy must not overwrite the RTL")
args.output.mkdir(parents=True, exist_ok=True)
for stale in args.output.glob("*.sv"):
    stale.unlink()
for source in sorted(args.rtl.glob("*.sv")):
    shutil.copyfile(source, args.output / source.name)

text = (args.rtl / TARGET).read_text()
if text.count(RESET_LINE) != 1:
    sys.exit(f"refresh_on_reset: {args.rtl / TARGET} no longer has exactly one line {RESET_LINE.strip()!r}")
(args.output / TARGET).write_text(text.replace(RESET_LINE, PATCHED_LINE))
print(f"refresh_on_reset: {args.output / TARGET} resets CTRL.refresh_en to 1")
