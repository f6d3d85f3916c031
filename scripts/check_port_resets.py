"""Asynchronous clear and set of the registers that drive the top's sched_clk outputs.

The DFI outputs, the issue notices and the fault outputs must change only at a clock edge, on
paths that sign-off times. Static timing does not time a flop's asynchronous clear or set to its
output, so every register that reaches one of these ports through combinational cells alone must
have RESET_B and SET_B at a constant 1 (Pulsatilla-SCHED specification, Resets). The walk
from each port stops at registers, tie cells and the partition instances, which are outside this
check.

Run as: python3 scripts/check_port_resets.py NETLIST"""

import re
import sys

TOP = "sched_top"
CHANNELS = 4
DFI_FIELDS = ["address", "bank", "ras_n", "cas_n", "we_n", "cs_n", "cke", "odt"]
ISSUE_FIELDS = ["valid", "write", "id", "flush", "bank", "override"]
FAULT_PORTS = ["fault_channel", "fault_frozen", "fault_recovery"]
PORT_PATTERN = re.compile(r"^(dfi\d+_\w+_p[01]|dfi\d+_phyupd_ack|issue\d+_\w+|fault_\w+)$")

# sg13g2 cells by kind, from the library's pin directions
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
COMBINATIONAL = {"a21o", "a21oi", "a221oi", "a22oi", "and2", "and3", "and4", "buf", "dlygate4sd1", "dlygate4sd2",
                 "dlygate4sd3", "ebufn", "einvn", "inv", "mux2", "mux4", "nand2", "nand2b", "nand3", "nand3b", "nand4",
                 "nor2", "nor2b", "nor3", "nor4", "o21ai", "or2", "or3", "or4", "xnor2", "xor2"}
SEQUENTIAL = {"dfrbp": ["RESET_B"], "dfrbpq": ["RESET_B"], "sdfrbp": ["RESET_B"], "sdfrbpq": ["RESET_B"],
              "sdfbbp": ["RESET_B", "SET_B"], "dlhq": [], "dlhr": ["RESET_B"], "dlhrq": ["RESET_B"],
              "dllr": ["RESET_B"], "dllrq": ["RESET_B"], "lgcp": [], "slgcp": []}
TIES = {"tiehi": 1, "tielo": 0}
FOLLOWERS = {"buf": False, "dlygate4sd1": False, "dlygate4sd2": False, "dlygate4sd3": False, "inv": True}

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|.)",
                   re.S)


class NetlistError(Exception):
    pass


def base_kind(cell):
    found = re.match(r"^sg13g2_([a-z0-9]+?)(?:_\d+)?$", cell)
    return found.group(1) if found else None


def constant_bits(token):
    found = re.match(r"^(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", token)
    if not found:
        value, width = int(token), 32
        digits = format(value, "b")
    else:
        width = int(found.group(1)) if found.group(1) else 32
        base = found.group(2).lower()
        text = found.group(3).replace("_", "").lower()
        if base == "d":
            digits = format(int(text), "b")
        else:
            size = {"b": 1, "o": 3, "h": 4}[base]
            digits = "".join(character * size if character in "xz?" else format(int(character, 16), "0%db" % size)
                             for character in text)
    digits = digits[-width:].rjust(width, "0")
    return ["1'b" + ("x" if digit in "xz?" else digit) for digit in digits]


class Module:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0
        self.ranges = {}
        self.directions = {}
        self.drivers = {}
        self.macro_pins = {}
        self.instances = {}

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise NetlistError("expected '%s', found '%s'" % (expected, token))
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if not re.match(r"^(\\|[A-Za-z_])", token):
            raise NetlistError("expected a name, found '%s'" % token)
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError("expected a number, found '%s'" % token)
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def bits_of(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.tokens[self.position].isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if token[0].isdigit() or token.startswith("'"):
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return self.bits_of(name, msb, lsb)
            self.take("]")
            return ["%s[%d]" % (name, msb)]
        if self.ranges.get(name):
            return self.bits_of(name, *self.ranges[name])
        return [name]

    def declaration(self, keyword):
        if self.peek() in ("wire", "reg"):
            self.take()
        span = self.range()
        while True:
            name = self.name()
            if span or name not in self.ranges:
                self.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                self.directions[name] = keyword
            if keyword == "input":
                for bit in self.expression_of(name):
                    self.drivers.setdefault(bit, []).append(("input", name))
            if keyword in ("supply0", "supply1"):
                for bit in self.expression_of(name):
                    self.drivers.setdefault(bit, []).append(("assign", "1'b" + keyword[-1]))
            if self.take() == ";":
                return

    def expression_of(self, name):
        span = self.ranges.get(name)
        return self.bits_of(name, *span) if span else [name]

    def assignment(self):
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            if len(source) < len(target):
                source = ["1'b0"] * (len(target) - len(source)) + source
            for bit, driver in zip(target, source[len(source) - len(target):]):
                self.drivers.setdefault(bit, []).append(("assign", driver))
            if self.take() == ";":
                return

    def instance(self, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError("%s %s has connections by position" % (cell, name))
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError("instance %s appears twice" % name)
        self.instances[name] = (cell, pins)
        standard = base_kind(cell) is not None
        for pin, bits in pins.items():
            for bit in bits:
                if not standard:
                    self.macro_pins.setdefault(bit, []).append(name)
                elif pin in OUTPUT_PINS:
                    self.drivers.setdefault(bit, []).append(("cell", name))

    def parse(self):
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(token)
            elif token == "assign":
                self.assignment()
            elif token in ("parameter", "localparam", "defparam"):
                while self.take() != ";":
                    pass
            else:
                self.instance(token[1:] if token.startswith("\\") else token)


def read_module(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [found.group(1) for found in TOKEN.finditer(text) if found.group(1)]
    for index, token in enumerate(tokens):
        if token == "module" and index + 1 < len(tokens) and tokens[index + 1].lstrip("\\") == TOP:
            module = Module(tokens)
            module.position = index + 2
            module.parse()
            return module
    raise NetlistError("no module %s" % TOP)


def constant(module, bit, depth=0):
    if bit.startswith("1'b"):
        return {"1'b0": 0, "1'b1": 1}.get(bit)
    drivers = module.drivers.get(bit, [])
    if len(drivers) != 1 or depth > 64:
        return None
    kind, source = drivers[0]
    if kind == "assign":
        return constant(module, source, depth + 1)
    if kind != "cell":
        return None
    cell, pins = module.instances[source]
    base = base_kind(cell)
    if base in TIES:
        return TIES[base]
    if base in FOLLOWERS and len(pins.get("A", [])) == 1:
        value = constant(module, pins["A"][0], depth + 1)
        return None if value is None else value ^ FOLLOWERS[base]
    return None


def walk(module, port):
    """Registers, partitions and constants behind one port bit, and what could not be followed."""
    reached = {"registers": set(), "partitions": set(), "constants": set(), "inputs": set(), "problems": []}
    pending = [port]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit.startswith("1'b"):
            reached["constants"].add(bit)
            continue
        drivers = module.drivers.get(bit, [])
        if not drivers:
            if bit in module.macro_pins:
                reached["partitions"].update(module.macro_pins[bit])
            else:
                reached["problems"].append("net %s has no driver" % bit)
            continue
        for kind, source in drivers:
            if kind == "assign":
                pending.append(source)
                continue
            if kind == "input":
                reached["inputs"].add(source)
                continue
            cell, pins = module.instances[source]
            base = base_kind(cell)
            if base in TIES:
                reached["constants"].add(source)
            elif base in SEQUENTIAL:
                reached["registers"].add(source)
            elif base in COMBINATIONAL:
                for pin, bits in pins.items():
                    if pin not in OUTPUT_PINS:
                        pending.extend(bits)
            else:
                reached["problems"].append("%s is a %s, which the walk does not know" % (source, cell))
    return reached


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_port_resets.py NETLIST")

    verdict = "check_port_resets: %d ports, %d registers, %d with a live clear or set: %s"
    try:
        module = read_module(sys.argv[1])
    except (OSError, UnicodeDecodeError, NetlistError, IndexError, ValueError) as error:
        print("FAIL netlist not read: %s" % error)
        print(verdict % (0, 0, 0, "FAIL"))
        return 1

    # ports of the sched_clk domain
    expected = [prefix + "_phyupd_ack" for prefix in ["dfi%d" % channel for channel in range(CHANNELS)]]
    for channel in range(CHANNELS):
        expected += ["dfi%d_%s_p%d" % (channel, field, phase) for field in DFI_FIELDS for phase in (0, 1)]
        expected += ["issue%d_%s" % (channel, field) for field in ISSUE_FIELDS]
    expected += FAULT_PORTS
    outputs = [name for name, direction in module.directions.items() if direction == "output"]
    names = sorted(set(expected) | {name for name in outputs if PORT_PATTERN.match(name)})

    failures = []
    offenders = {}
    registers = set()
    counts = {"registers": 0, "constants": 0, "partitions": 0, "inputs": 0}
    bits = 0
    for name in names:
        if module.directions.get(name) != "output":
            failures.append("FAIL %s: not found among the outputs of %s" % (name, TOP))
            continue
        for port in module.expression_of(name):
            bits += 1
            reached = walk(module, port)
            for problem in reached["problems"]:
                failures.append("FAIL %s: %s" % (port, problem))
            if not any(reached[kind] for kind in counts) and not reached["problems"]:
                failures.append("FAIL %s: no driver found" % port)
            for kind in counts:
                counts[kind] += bool(reached[kind])
            for register in reached["registers"]:
                registers.add(register)
                cell, pins = module.instances[register]
                for pin in SEQUENTIAL[base_kind(cell)]:
                    connected = pins.get(pin, [])
                    if len(connected) != 1:
                        offenders.setdefault((register, pin, None), []).append(port)
                    elif constant(module, connected[0]) != 1:
                        offenders.setdefault((register, pin, connected[0]), []).append(port)

    # one line for each register and pin, at the first port that it reaches
    for (register, pin, net), ports in sorted(offenders.items(), key=lambda item: (item[1][0], item[0][0], item[0][1])):
        more = " (and %d more ports)" % (len(ports) - 1) if len(ports) > 1 else ""
        where = "unconnected" if net is None else "on " + net
        failures.append("FAIL %s: %s %s %s%s" % (ports[0], register, pin, where, more))
    for line in failures:
        print(line)

    live = len({register for register, _, _ in offenders})
    print("ports: %d names, %d bits, %d from registers, %d constant, %d from a partition, %d from an input"
          % (len(names), bits, counts["registers"], counts["constants"], counts["partitions"], counts["inputs"]))
    if bits == 0:
        failures.append("FAIL no port of the sched_clk domain found")
        print(failures[-1])
    print(verdict % (bits, len(registers), live, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
