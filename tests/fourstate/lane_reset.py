"""Reset state of the voted lanes, read from the four-state run's dump.

Each lane flop of the DFI and notice retiming units takes its reset value from the sched_clk
reset (Pulsatilla-SCHED specification, Release 1.1, Resets and scan). In release 1.1 that reset is
asserted at once, so at a quarter of the first sched_clk cycle, before any clock edge, a flop
without its reset is still unknown. Before release 1.2's last patch it is asserted at the second
edge, and a quarter of a cycle after the next falling edge such a flop still holds the unknown
value that it loaded from the partition, which leaves its reset at the same edge. The vote hides
such a flop at the ports, since the other two lanes outvote it, and one more clock edge in reset
loads the reset value from the partition, so only the lanes themselves show it. In release 1.2 the
lanes take the reset as data one edge after the partitions, so every lane is unknown until that
edge and must be known and equal after it.
"""
import re
from pathlib import Path

UNITS = [f"u_{kind}_retime{channel}" for kind in ("dfi", "notice") for channel in range(4)]
LANES = 3
LANE_SCOPE = re.compile(r"^g_lane\[(\d+)\]$")


def read_dump(path, check_time_ns):
    """Values at check_time_ns of every variable under the units, by scope path and name,
    and the times of clk's and rst_n's changes in each unit scope."""
    text = path.read_text()
    header, _, body = text.partition("$enddefinitions")
    unit = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not unit:
        raise ValueError(f"{path} has no timescale")
    scale_ns = int(unit.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit.group(2)]
    scope = []
    names = {}
    for token in re.finditer(r"\$scope\s+\w+\s+(\S+)\s+\$end|\$upscope\s+\$end|\$var\s+(\w+)\s+\d+\s+(\S+)\s+(\S+)(?:\s+\[[^\]]*\])?\s+\$end",
                             header):
        if token.group(0).startswith("$scope"):
            scope.append(token.group(1))
        elif token.group(0).startswith("$upscope"):
            scope.pop()
        elif token.group(2) != "parameter":
            # the generate loop's index is a parameter, and differs by lane
            names.setdefault(token.group(3), []).append((tuple(scope), token.group(4)))
    values = {}
    changes = {}
    now = 0.0
    for line in body.split("\n"):
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line.startswith("#"):
            now = int(line[1:]) * scale_ns
            continue
        if line[0] in "bBrR":
            value, code = line[1:].split()
        else:
            value, code = line[0], line[1:]
        for key in names.get(code, []):
            if key[1] in ("clk", "rst_n"):
                changes.setdefault(key, []).append((now, value.lower()))
            if now <= check_time_ns:
                values[key] = value.lower()
    return values, changes


def check(dump, check_time_ns, edges=0):
    """PASS and FAIL lines for every unit and lane, after exactly edges rising clock edges."""
    when = "before the first clock edge" if edges == 0 else f"after {edges} clock edges"
    if not dump.exists():
        return [f"FAIL lanes: no dump {dump}"]
    try:
        values, changes = read_dump(dump, check_time_ns)
    except ValueError as error:
        return [f"FAIL lanes: {error}"]
    lines = []
    checked = 0
    for unit in UNITS:
        scopes = {}
        for (scope, name), value in values.items():
            if unit not in scope:
                continue
            below = scope[scope.index(unit) + 1:]
            if len(below) == 1 and LANE_SCOPE.match(below[0]):
                scopes.setdefault(int(LANE_SCOPE.match(below[0]).group(1)), {})[name] = value
        if sorted(scopes) != list(range(LANES)):
            lines.append(f"FAIL lanes: {unit} has lanes {sorted(scopes)} in the dump, not 0 to {LANES - 1}")
            continue
        clk = [change for key, change in changes.items() if unit in key[0] and key[1] == "clk"]
        rst = [change for key, change in changes.items() if unit in key[0] and key[1] == "rst_n"]
        if not clk or not rst:
            lines.append(f"FAIL lanes: {unit} has no clk or rst_n in the dump")
            continue
        rises = [time for time, value in clk[0] if value == "1" and time <= check_time_ns]
        reset = [value for time, value in rst[0] if time <= check_time_ns]
        if len(rises) != edges or not reset or reset[-1] != "0":
            lines.append(f"FAIL lanes: {unit} at {check_time_ns:.3f} ns is not in reset {when}")
            continue
        for lane in range(LANES):
            unknown = sorted(name for name, value in scopes[lane].items() if re.search(r"[xz]", value))
            if unknown:
                lines.append(f"FAIL lanes: {unit}.g_lane[{lane}]: unknown at {check_time_ns:.3f} ns, in reset {when}: "
                             f"{', '.join(unknown)}")
        names = set().union(*[set(scopes[lane]) for lane in range(LANES)])
        differ = sorted(name for name in names
                        if len({scopes[lane].get(name) for lane in range(LANES)}) > 1
                        and not any(re.search(r"[xz]", scopes[lane].get(name, "x")) for lane in range(LANES)))
        if differ:
            lines.append(f"FAIL lanes: {unit}: the lanes differ at {check_time_ns:.3f} ns in {', '.join(differ)}")
        checked += 1
        size = len(scopes[0])
        if not any(line.startswith(f"FAIL lanes: {unit}") for line in lines):
            lines.append(f"PASS lanes: {unit}: {LANES} lanes of {size} signals each, known and equal at "
                         f"{check_time_ns:.3f} ns, in reset {when}")
    if checked != len(UNITS):
        lines.append(f"FAIL lanes: {checked} of {len(UNITS)} units could be checked")
    return lines
