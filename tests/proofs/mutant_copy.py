#!/usr/bin/env python3
import argparse
import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# A surviving mutant is rebuilt from the RTL's text in the gate copy, only in the instance that the
# mutant check drew it in, by a parameter that only that instance sets. A change is (file, text,
# replacement).
MUTANTS = {
    # mutant 96 of the top: the primary core with the mutant refill mirrored beside its own
    "refill_mirror": [
        ("refill.sv", "module refill (", "module refill #(\n  parameter bit MUTATE = 1'b0\n) ("),
        ("refill.sv", "    assign data_here       = data_valid & ~data_walk & (data_bank == 3'(bank));",
         "    assign data_here       = ((MUTATE && bank == 1) ? 1'b1 : data_valid & ~data_walk)\n"
         "                           & (data_bank == 3'(bank));"),
        ("sched_core.sv", "  assign clear = walk_done;\n\nendmodule",
         "  assign clear = walk_done;\n\n`include \"refill_mirror.svh\"\n\nendmodule"),
    ],
    # mutant 17 of the partition: the second stage of the shadow's reset synchronizer without its
    # reset, so that it clears on the first edge inside a reset
    "shadow_reset": [
        ("sync_cell.sv", "module sync_cell (", "module sync_cell #(\n  parameter bit MUTATE = 1'b0\n) ("),
        ("sync_cell.sv", "  always_ff @(posedge clk or negedge rst_n) begin\n",
         "  if (MUTATE) begin : g_mutant\n"
         "    always_ff @(posedge clk or negedge rst_n) begin\n"
         "      if (!rst_n) begin\n        meta <= 1'b0;\n      end else begin\n        meta <= d;\n      end\n    end\n\n"
         "    always_ff @(posedge clk) begin\n      q <= meta;\n    end\n"
         "  end else begin : g_original\n"
         "  always_ff @(posedge clk or negedge rst_n) begin\n"),
        ("sync_cell.sv", "  end\n\nendmodule", "  end\n  end\n\nendmodule"),
        ("reset_sync.sv", "module reset_sync (", "module reset_sync #(\n  parameter bit MUTATE = 1'b0\n) ("),
        ("reset_sync.sv", "  sync_cell u_release (", "  sync_cell #(\n    .MUTATE(MUTATE)\n  ) u_release ("),
        ("channel_input.sv", "  reset_sync u_shadow_reset (", "  reset_sync #(\n    .MUTATE(1'b1)\n  ) u_shadow_reset ("),
    ],
}


# release 1.2 gives reset_sync a parameter of its own, so its header changes like this there
LATER_TEXT = {
    "module reset_sync (": ("module reset_sync #(\n", "module reset_sync #(\n  parameter bit MUTATE = 1'b0,\n"),
}


def replace_once(text, old, new, where):
    if text.count(old) == 0 and old in LATER_TEXT:
        old, new = LATER_TEXT[old]
    if text.count(old) != 1:
        sys.exit(f"mutant_copy: {where} no longer has exactly one {old.splitlines()[0].strip()!r}")
    return text.replace(old, new)


parser = argparse.ArgumentParser(description="Copies the partition's RTL twice, the second copy with a mutant.")
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("output", type=Path, help="folder that receives gold/ and gate/")
parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the partition's RTL")
args = parser.parse_args()

design = json.loads((ROOT / "designs" / "sched_channel.json").read_text())
files = [args.rtl / Path(name).name for name in design["files"] if Path(name).name != "clock_gate.sv"]
for side in ("gold", "gate"):
    folder = args.output / side
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for source in files:
        shutil.copyfile(source, folder / source.name)

gate = args.output / "gate"
for name, old, new in MUTANTS[args.mutant]:
    path = gate / name
    path.write_text(replace_once(path.read_text(), old, new, f"rtl/{name}"))
print(f"mutant_copy: {args.mutant} in {gate}")
