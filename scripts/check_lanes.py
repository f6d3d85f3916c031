"""Lane count of the ECO top's voted retiming units in a synthesized or final netlist.

Each DFI retiming unit holds three lanes of 26 retiming flops and a freeze flop, and each notice
retiming unit three lanes of 13 and a freeze flop (the Release 1.1 section of the plan). Synthesis
merges registers that compute the same function, which would leave one flop where the vote needs
three. Each unit must show three lanes with the same register names and the count above.

Run as: python3 scripts/check_lanes.py NETLIST"""

import re
import sys

EXPECTED = {"dfi": 27, "notice": 14}
UNITS = 4
LANES = 3

if len(sys.argv) != 2:
    raise SystemExit("usage: check_lanes.py NETLIST")

flop = re.compile(r"^\s*sg13g2_s?dfrbp\w*\s+\\?(u_(dfi|notice)_retime(\d)\.g_lane\[(\d)\]\.(\S+?))\s*\(")
lanes = {}
try:
    with open(sys.argv[1]) as handle:
        for line in handle:
            found = flop.match(line)
            if found:
                _, kind, unit, lane, register = found.groups()
                register = register.replace("\\", "")
                lanes.setdefault((kind, int(unit)), {}).setdefault(int(lane), set()).add(register)
except OSError as error:
    print("FAIL netlist not read: %s" % error)
    sys.exit(1)

failed = 0
checked = 0
for kind, count in sorted(EXPECTED.items()):
    for unit in range(UNITS):
        checked += 1
        found = lanes.get((kind, unit), {})
        name = "u_%s_retime%d" % (kind, unit)
        problems = []
        if sorted(found) != list(range(LANES)):
            problems.append("lanes %s, expected 0 to %d" % (sorted(found), LANES - 1))
        for lane, registers in sorted(found.items()):
            if len(registers) != count:
                problems.append("lane %d has %d flops, expected %d" % (lane, len(registers), count))
        names = [registers for registers in found.values()]
        if names and any(registers != names[0] for registers in names):
            odd = sorted(set.union(*names) - set.intersection(*names))
            problems.append("lanes differ in %s" % ", ".join(odd[:6]))
        if problems:
            failed += 1
            print("FAIL %s: %s" % (name, "; ".join(problems)))
        else:
            print("PASS %s: %d lanes of %d flops" % (name, LANES, count))

if failed:
    print("check_lanes: %d of %d units failed" % (failed, checked))
    sys.exit(1)
print("check_lanes: all passed (%d units)" % checked)
