#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import lane_reset

ROOT = Path(__file__).resolve().parent.parent.parent
BENCH = ROOT / "tests" / "fourstate" / "fourstate_tb.sv"
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELL_MODELS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
CELL_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
CLOCK_GATE_MODEL = ROOT / "tests" / "scan" / "sg13g2_slgcp_1.v"

# Icarus 13 can't elaborate a bit select of a two-dimensional packed array whose outer index is
# a procedural loop variable (credit_ok[c][ar_bank] in the router's merge). The copy that is
# compiled selects the same bit by a shift, which gives the same value, X included.
ROUTER_SELECT = re.compile(r"credit_ok\[c\]\[(a[rw]_bank)\]")
ROUTER_SELECTS = 2

# scan_out is defined only in shift mode, where the scan shift check covers it
NOT_JUDGED = {"scan_out"}

# the lanes' check time: a quarter of the bench's sched_clk period of 7.142 ns into the cycle
# after the given number of rising edges, the first of which comes at half a period
SCHED_PERIOD_NS = 7.142


def fail(message):
    print(f"fourstate: {message}")
    sys.exit(2)


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))


def rtl_files(rtl):
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for pattern in design["files"]:
        if rtl:
            if not pattern.startswith("rtl/"):
                fail(f"design.json names {pattern} outside rtl/, which --rtl can't replace")
            pattern = str(rtl / pattern[len("rtl/"):])
        else:
            pattern = str(ROOT / pattern)
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"design.json names {pattern}, which matches no file")
        files += [Path(name) for name in found]
    return files


def top_outputs():
    text = (ROOT / "rtl" / "sched_top.sv").read_text()
    header = text[text.index("module sched_top"):text.index(");", text.index("module sched_top"))]
    return set(re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]+\]\s*)?(\w+)", header, re.M))


def patch_router(files, work):
    result = []
    for path in files:
        if path.name == "request_router.sv":
            text, count = ROUTER_SELECT.subn(r"(credit_ok[c] >> \1)", path.read_text())
            if count != ROUTER_SELECTS:
                fail(f"{path} has {count} credit selects where the Icarus workaround expects {ROUTER_SELECTS}")
            path = work / "request_router.sv"
            path.write_text(text)
        result.append(path)
    return result


def run(command, log, timeout):
    started = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    if result.returncode:
        lines = [line for line in Path(log).read_text().split("\n")
                 if "error" in line.lower() and "sorry: ifnone" not in line]
        print("\n".join(lines[:30]))
        fail(f"{Path(command[0]).name} stopped with status {result.returncode}, see {log}")
    return time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of sched_top in Icarus Verilog.")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "fourstate" / "rtl")
    parser.add_argument("--rtl", type=Path, help="folder that replaces rtl/ (a patched copy)")
    parser.add_argument("--channel-netlist", type=Path, help="sched_channel netlist, in place of its RTL")
    parser.add_argument("--top-netlist", type=Path, help="sched_top netlist, in place of the RTL (needs --channel-netlist)")
    parser.add_argument("--cells", choices=["kit", "liberty"], default="kit",
                        help="cell models: the kit's Verilog, or flops with nonblocking updates written from the kit's Liberty")
    parser.add_argument("--expect-commands", type=Path, help="run log whose DFI commands this run must repeat (the RTL run's)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the build and for the run")
    parser.add_argument("--lane-reset", action="store_true",
                        help="also check the voted lanes of the retiming units in reset, before the first clock edge")
    parser.add_argument("--lane-edges", type=int, default=0,
                        help="check the lanes after this many sched_clk edges, where the reset is asserted at an edge")
    parser.add_argument("--sched-reset-edges", type=int, default=0,
                        help="sched_clk edges more before the outputs are judged, where the sched_clk side "
                             "takes the reset after the fab_clk side")
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    pdk_root = Path(os.environ.get("PDK_ROOT", "/nonexistent"))
    models = [pdk_root / SRAM_MODELS / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
              pdk_root / SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    if args.cells == "kit":
        models += [pdk_root / CELL_MODELS / "sg13g2_stdcell.v", pdk_root / CELL_MODELS / "sg13g2_udp.v"]
    for model in models:
        if not model.exists():
            fail(f"no kit model {model} (is PDK_ROOT set?)")
    if args.cells == "liberty":
        liberty = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / CELL_LIBERTY
        if not liberty.exists():
            fail(f"no Liberty {liberty} (is FLOW_HOME set?)")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {work / 'cells.v'}"],
            work / "cells.log", args.timeout)
        models += [work / "cells.v", CLOCK_GATE_MODEL]

    # sources: RTL, then the netlists that replace parts of it
    netlists = [path.resolve() for path in (args.channel_netlist, args.top_netlist) if path]
    for netlist in netlists:
        if not netlist.exists():
            fail(f"no netlist {netlist}")
    if args.top_netlist and not args.channel_netlist:
        fail("--top-netlist needs --channel-netlist, since the top's netlist holds the partitions as macros")
    if args.top_netlist:
        sources = []
        level = "top and partition netlists"
    else:
        replaced = set().union(*[defined_modules(netlist) for netlist in netlists])
        rtl = rtl_files(args.rtl.resolve() if args.rtl else None)
        sources = patch_router([path for path in rtl if not defined_modules(path) & replaced], work)
        level = "RTL with the partition netlist" if netlists else "RTL"
        if args.rtl:
            level += f" from {args.rtl}"
    sources = [BENCH] + sources + netlists + models

    dump = work / "lanes.vcd"
    defines = [f'-DRESET_STATE="{dump}"'] if args.lane_reset else []
    if args.sched_reset_edges:
        defines.append(f"-DSCHED_RESET_EDGES={args.sched_reset_edges}")
    if dump.exists():
        dump.unlink()
    build_seconds = run(["iverilog", "-g2012", "-s", "fourstate_tb", "-o", str(work / "fourstate.vvp")] + defines
                        + [str(source) for source in sources], work / "iverilog.log", args.timeout)
    run_seconds = run(["vvp", "-n", str(work / "fourstate.vvp")], work / "run.log", args.timeout)

    lines = (work / "run.log").read_text().split("\n")
    final = [line for line in lines if line.startswith("FOURSTATE ")]
    checks = [line for line in lines if re.match(r"(PASS|FAIL) ", line)]
    if not final:
        print("\n".join(checks))
        fail(f"the bench did not reach its end (no FOURSTATE line in {work / 'run.log'})")

    # every output of the top is judged, or named as not judged
    outputs = top_outputs()
    if not outputs:
        fail("no output ports found in rtl/sched_top.sv")
    judged = {re.sub(r"\[\d+\]$", "", line.split()[1]) for line in lines if line.startswith("judged ")}
    missing = sorted(outputs - judged - NOT_JUDGED)
    unknown = sorted(judged - outputs)
    if missing or unknown:
        checks.append(f"FAIL ports: not judged {', '.join(missing) or 'none'}; judged but not ports {', '.join(unknown) or 'none'}")
    else:
        checks.append(f"PASS ports: {len(judged)} of {len(outputs)} output ports judged, not judged: {', '.join(sorted(NOT_JUDGED))}")

    # A netlist must issue the RTL's commands in the same cycles. A difference in an idle run
    # means that the simulation of the netlist is not to be trusted, for example flops that
    # capture across a zero-delay clock tree.
    if args.expect_commands:
        if not args.expect_commands.exists():
            fail(f"no run log {args.expect_commands} to compare commands with")
        expected = [line for line in args.expect_commands.read_text().split("\n") if line.startswith("command ")]
        seen = [line for line in lines if line.startswith("command ")]
        if not expected:
            fail(f"{args.expect_commands} lists no DFI command to compare with")
        if seen == expected:
            checks.append(f"PASS commands: the {len(seen)} DFI commands of {args.expect_commands}, in the same cycles")
        else:
            difference = next((pair for pair in zip(expected, seen) if pair[0] != pair[1]), None)
            if difference is None:
                detail = f"{len(seen)} commands where {len(expected)} were expected"
            else:
                detail = f"expected '{difference[0]}', got '{difference[1]}'"
            checks.append(f"FAIL commands: {detail}")

    if args.lane_reset:
        checks += lane_reset.check(dump, SCHED_PERIOD_NS * (args.lane_edges + 0.25), args.lane_edges)

    failed = [line for line in checks if line.startswith("FAIL ")]
    print("\n".join(checks))
    print(f"fourstate: {level}, {args.cells} cell models, Icarus build {build_seconds:.0f} s, "
          f"run {run_seconds:.0f} s, log {work / 'run.log'}")
    if failed or not final[-1].startswith("FOURSTATE PASS"):
        print(f"FOURSTATE FAIL: {len(failed)} of {len(checks)} checks failed")
        return 1
    print(f"FOURSTATE PASS: {len(checks)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
