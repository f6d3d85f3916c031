"""Functional ECO on a routed database: the cones of every new or changed endpoint of the new
netlist are copied into the database, the gates they replace are removed, and the new flops take
a clock, a reset and a scan link from an existing flop of their own clock beside them.

Run as: openroad -python -exit scripts/eco_graft.py, with the settings in the environment."""

import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import MASK, SEQUENTIAL, TIES, Cones, Library, Netlist  # noqa: E402

odb_in = os.environ["ODB_IN"]
odb_out = os.environ["ODB_OUT"]
report_path = os.environ["REPORT"]
renames_path = os.environ["RENAMES"]

old = Netlist(os.environ["OLD_NETLIST"])
new = Netlist(os.environ["NEW_NETLIST"])
library = Library(os.environ["LIBERTY"])

database = odb.dbDatabase.create()
odb.read_db(database, odb_in)
block = database.getChip().getBlock()


def net_pins(net):
    return sorted("%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())


pins_at_start = {net.getName(): net_pins(net) for net in block.getNets()
                 if net.getSigType() not in ("POWER", "GROUND")}

block_masters = {}
for lib in database.getLibs():
    for master in lib.getMasters():
        if master.isBlock():
            block_masters[master.getName()] = {
                mterm.getName(): mterm.getIoType().lower() for mterm in master.getMTerms()}


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def base(name):
    return name.split("$", 1)[0]


# renamed registers: old name to new name, by rule
rules = []
for line in open(renames_path):
    line = line.strip()
    if line and not line.startswith("#"):
        pattern, replacement = line.split()
        rules.append((re.compile(pattern), replacement))

new_registers = {name for name, (master, _) in new.cells.items() if SEQUENTIAL.match(master)}
old_registers = {name for name, (master, _) in old.cells.items() if SEQUENTIAL.match(master)}
new_by_base = {}
for name in new_registers:
    new_by_base.setdefault(base(name), []).append(name)

renamed = {}
for name in sorted(old_registers - new_registers):
    for pattern, replacement in rules:
        if pattern.match(name):
            target = pattern.sub(replacement, base(name))
            found = new_by_base.get(target, [])
            if len(found) == 1:
                renamed[name] = found[0]
            break


# A register that synthesis mapped through another internal cell type keeps its base name and
# differs only in the suffix that names the type.
for name in sorted(old_registers - new_registers - set(renamed)):
    found = new_by_base.get(base(name), [])
    if len(found) == 1 and found[0] not in old_registers:
        renamed[name] = found[0]


def old_register(name):
    return renamed.get(name, name)


old_cones = Cones(old, library, block_masters, old_register)
new_cones = Cones(new, library, block_masters)


def endpoints(netlist, register_name):
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if SEQUENTIAL.match(master):
            outputs = library.outputs(master)
            for pin, net in connections.items():
                if pin not in outputs:
                    points["REG:%s/%s" % (register_name(name), pin)] = net
        elif master in block_masters:
            for pin, net in connections.items():
                if block_masters[master].get(pin) == "input":
                    points["BPIN:%s/%s" % (name, pin)] = net
    for port in netlist.outputs:
        points["OUT:" + port] = port
    return points


old_points = endpoints(old, old_register)
new_points = endpoints(new, lambda name: name)

changed = []
added = []
for point, net in sorted(new_points.items()):
    if point not in old_points:
        added.append(point)
    elif new_cones.value(net) != old_cones.value(old_points[point]):
        changed.append(point)
removed_points = sorted(set(old_points) - set(new_points))
removed_registers = sorted({point[4:].rsplit("/", 1)[0] for point in removed_points if point.startswith("REG:")})
new_flops = sorted(new_registers - set(renamed.values()) - old_registers)
unexplained = [name for name in removed_registers if name not in renamed]
if unexplained:
    print("graft: registers of the old netlist that the new one lacks: %s" % unexplained[:10])

# The strip that each new cell belongs in: a retiming unit's cells and the cones of its ports go
# under their partition, everything else to the north strip.
def home_of(point):
    kind, _, rest = point.partition(":")
    found = re.match(r"(?:u_dfi_retime|dfi|u_channel)(\d)[._/]", rest)
    if found and (kind != "BPIN" or "/dfi_" in rest):
        return ("south", int(found.group(1)))
    found = re.match(r"(?:u_notice_retime|issue)(\d)[._]", rest)
    if found:
        return ("notice", int(found.group(1)))
    if re.match(r"(u_config_sync\.|cfg_|config_fault)", rest):
        return ("config", None)
    return ("north", None)


# the database side
created = []
created_names = set()
home = {}
current_home = [("north", None)]
counter = [0]


def unique(prefix):
    counter[0] += 1
    return "%s_%d" % (prefix, counter[0])


def master(name):
    found = database.findMaster(name)
    if found is None:
        raise SystemExit("graft: no master %s" % name)
    return found


for old_name, new_name in sorted(renamed.items()):
    inst = block.findInst(db_name(old_name))
    if inst is None:
        raise SystemExit("graft: %s is not in the database" % old_name)
    inst.rename(db_name(new_name))

scan_master = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
flop_insts = {}
for name in new_flops:
    cell = new.cells[name][0]
    if cell not in scan_master:
        raise SystemExit("graft: new register %s is a %s, which has no scan twin here" % (name, cell))
    inst = odb.dbInst_create(block, master(scan_master[cell]), db_name(name))
    flop_insts[name] = inst
    created.append(inst)
    created_names.add(inst.getName())
    home[inst.getName()] = home_of("REG:" + name)

net_of = {}


def port_net(port):
    bterm = block.findBTerm(port)
    if bterm is None:
        raise SystemExit("graft: no port %s" % port)
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
        return loads[0].getInst().findITerm("X").getNet()
    return net


def new_net(prefix):
    return odb.dbNet_create(block, unique(prefix))


def leaf_net(leaf, netlist_net):
    kind, _, rest = leaf.partition(":")
    if kind == "CONST":
        tie = "sg13g2_tiehi" if rest == "1'b1" else "sg13g2_tielo"
        inst = odb.dbInst_create(block, master(tie), unique("eco_tie"))
        created.append(inst)
        created_names.add(inst.getName())
        home[inst.getName()] = current_home[0]
        net = new_net("eco_tie_net")
        inst.findITerm("L_HI" if tie == "sg13g2_tiehi" else "L_LO").connect(net)
        return net
    if kind == "PORT":
        return port_net(rest)
    name, pin = rest.rsplit("/", 1)
    inst = block.findInst(db_name(name))
    if inst is None:
        raise SystemExit("graft: leaf %s is not in the database" % leaf)
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = new_net("eco_q")
        iterm.connect(net)
    return net


def materialize(net):
    net = new.resolve(net)
    if net in net_of:
        return net_of[net]
    leaf = new_cones.leaf(net)
    if leaf is not None:
        if leaf.startswith("UNDRIVEN"):
            raise SystemExit("graft: %s is undriven in the new netlist" % net)
        db_net = leaf_net(leaf, net)
        if not leaf.startswith("CONST"):
            net_of[net] = db_net
        return db_net
    name, pin = new_cones.driver[net]
    cell, connections = new.cells[name]
    inst = odb.dbInst_create(block, master(cell), unique("eco_cell"))
    created.append(inst)
    created_names.add(inst.getName())
    home[inst.getName()] = current_home[0]
    db_net = new_net("eco_net")
    inst.findITerm(pin).connect(db_net)
    net_of[net] = db_net
    for input_pin, input_net in connections.items():
        if input_pin != pin:
            inst.findITerm(input_pin).connect(materialize(input_net))
    return db_net


def reconnect(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


deferred = {"CLK", "RESET_B"}
for point in changed + added:
    net = new_points[point]
    current_home[0] = home_of(point)
    kind, _, rest = point.partition(":")
    if kind == "REG":
        name, pin = rest.rsplit("/", 1)
        if name in flop_insts and pin in deferred:
            continue
        inst = block.findInst(db_name(name))
        if inst is None:
            raise SystemExit("graft: register %s is not in the database" % name)
        if pin in deferred:
            raise SystemExit("graft: the %s of %s changed, which this ECO does not handle" % (pin, name))
        reconnect(inst.findITerm(pin), materialize(net))
    elif kind == "BPIN":
        name, pin = rest.split("/", 1)
        reconnect(block.findInst(name).findITerm(pin), materialize(net))
    else:
        bterm = block.findBTerm(rest)
        driver = bterm.getNet().getFirstOutput()
        if driver is None or not driver.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            raise SystemExit("graft: output %s has no port buffer" % rest)
        reconnect(driver.getInst().findITerm("A"), materialize(net))

# gates whose outputs drive nothing any more
protected = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")
removed = []
while True:
    dead = []
    for inst in block.getInsts():
        cell = inst.getMaster()
        if cell.isBlock() or protected.match(cell.getName()) or inst.getName() in created_names:
            continue
        if SEQUENTIAL.match(cell.getName()):
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if not outputs:
            continue
        used = False
        for iterm in outputs:
            net = iterm.getNet()
            if net is not None and (len(net.getBTerms()) or
                                    any(other.isInputSignal() for other in net.getITerms())):
                used = True
        if not used:
            dead.append(inst)
    if not dead:
        break
    for inst in dead:
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst_destroy(inst)
for name in removed_registers:
    if name in renamed:
        continue
    inst = block.findInst(db_name(name))
    if inst is not None:
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst_destroy(inst)
for net in list(block.getNets()):
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if not len(net.getITerms()) and not len(net.getBTerms()):
        odb.dbNet_destroy(net)

# places: each new cell at the mean of its placed neighbours, repeated, then into a strip
position = {}


def neighbours(inst):
    result = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if len(net.getITerms()) > 40:
            continue
        for other in net.getITerms():
            if other.getInst() != inst:
                result.append(other)
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            result.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return result


links = {}
for inst in created:
    links[inst.getName()] = neighbours(inst)
core = block.getCoreArea()
for inst in created:
    position[inst.getName()] = ((core.xMin() + core.xMax()) / 2.0, (core.yMin() + core.yMax()) / 2.0)


def point_of(item):
    if isinstance(item, tuple):
        return item
    other = item.getInst()
    if other.getName() in created_names:
        return position[other.getName()]
    box = item.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


for _ in range(60):
    for inst in created:
        points = [point_of(item) for item in links[inst.getName()]]
        if points:
            position[inst.getName()] = (sum(p[0] for p in points) / len(points),
                                        sum(p[1] for p in points) / len(points))

band_bottom = min(inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().isBlock())
band_top = max(inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().isBlock())
halo = int(os.environ.get("PARTITION_HALO_DBU", "15120"))
row_height = block.getRows()[0].getSite().getHeight()
partitions = {int(re.search(r"(\d+)$", inst.getName()).group(1)): inst.getBBox()
              for inst in block.getInsts() if inst.getMaster().isBlock()}
# The configuration check goes beside the copied registers, whose outputs it reads, and not to the
# mean of its loads: one flop of it drives the freeze copies of every channel, which a buffer tree
# reaches in a cycle, while its parity trees must meet the copy in the same cycle. The registers'
# middle half in x bounds it.
copy_x = sorted(inst.getLocation()[0] for inst in block.getInsts()
                if inst.getName() not in created_names and re.match(r"(u_config_sync\.|cfg_)", inst.getName()))
copy_left = copy_x[len(copy_x) // 4]
copy_right = copy_x[3 * len(copy_x) // 4]

# A notice unit's new cells stay within the span of its released registers, now lane 0, which stand
# beside the east edge's ports, and not along the wires to the partition's pins. A DFI unit's cells
# stay under their partition only: held to the span of its released registers, about 150 um of the
# 60 um strip, they crowded its routing, and a compare net of two pins 150 um apart took 4.1 mm of
# wire.
lane_margin = 20 * block.getDbUnitsPerMicron()
lane_span = {}
for inst in block.getInsts():
    found = re.match(r"u_(dfi|notice)_retime(\d)\.g_lane\\\[0\\\]\.", inst.getName())
    if found and inst.getName() not in created_names:
        key = ("south" if found.group(1) == "dfi" else "notice", int(found.group(2)))
        x = inst.getLocation()[0]
        left, right = lane_span.get(key, (x, x))
        lane_span[key] = (min(left, x), max(right, x + inst.getMaster().getWidth()))
lane_span = {key: (left - lane_margin, right + lane_margin) for key, (left, right) in lane_span.items()}
if len(lane_span) != 8:
    raise SystemExit("graft: lane 0 found for %d of the 8 retiming units" % len(lane_span))
for inst in created:
    x, y = position[inst.getName()]
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    strip, index = home.get(inst.getName(), ("north", None))
    if strip == "config":
        x = min(max(x, copy_left), copy_right)
        y = max(y, band_top + halo)
    elif strip == "notice":
        left, right = lane_span[(strip, index)]
        x = min(max(x, left), right - width)
        y = max(y, band_top + halo)
    elif strip == "south":
        box = partitions[index]
        x = min(max(x, box.xMin()), box.xMax() - width)
        y = min(max(y, core.yMin()), band_bottom - halo - height)
    else:
        y = max(y, band_top + halo)
    x = min(max(x, core.xMin()), core.xMax() - width)
    y = min(max(y, core.yMin()), core.yMax() - height)
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")

# A DFI unit's cells, at the means of their neighbours, crowd the few hundred microns beside the
# partition's pins and the released port buffers at up to 75% of the strip's area, and the
# legaliser piles the rest beyond, so that more nets cross the strip there than its horizontal
# tracks hold, and the global router sends them round the partition. Each unit's cells are spread
# at a density of SOUTH_DENSITY of the strip's rows, in the order of their means in x, and evenly over
# the rows within each column of the spread.
south_density = float(os.environ.get("SOUTH_DENSITY", "0.35"))
column = 8 * block.getDbUnitsPerMicron()
strip_bottom = core.yMin()
strip_top = band_bottom - halo
for index, box in sorted(partitions.items()):
    cells = [inst for inst in created if home.get(inst.getName(), ("north", None)) == ("south", index)]
    if not cells:
        continue
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    span = min(area / (south_density * (strip_top - strip_bottom)), box.xMax() - box.xMin())
    middle = sum(inst.getLocation()[0] for inst in cells) / len(cells)
    left = min(max(middle - span / 2, box.xMin()), box.xMax() - span)
    cells.sort(key=lambda inst: (inst.getLocation()[0], inst.getName()))
    spread = {}
    done = 0
    for inst in cells:
        size = inst.getMaster().getWidth() * inst.getMaster().getHeight()
        spread[inst.getName()] = left + span * (done + size / 2.0) / area
        done += size
    columns = {}
    for inst in cells:
        columns.setdefault(int((spread[inst.getName()] - left) // column), []).append(inst)
    for members in columns.values():
        members.sort(key=lambda inst: (inst.getLocation()[1], inst.getName()))
        for rank, inst in enumerate(members):
            height = inst.getMaster().getHeight()
            y = strip_bottom + (strip_top - strip_bottom - height) * (rank + 0.5) / len(members)
            x = min(spread[inst.getName()], box.xMax() - inst.getMaster().getWidth())
            inst.setLocation(int(x), int(y))

# clock, reset and scan link from the nearest flop of the same clock net and reset
def host_key(netlist, cones, name):
    connections = netlist.cells[name][1]
    clock = netlist.resolve(connections.get("CLK", ""))
    reset = connections.get("RESET_B")
    reset_leaf = cones.leaf(reset) if reset is not None else None
    if reset_leaf is None and reset is not None:
        reset_leaf = "NET:" + netlist.resolve(reset)
    return clock, reset_leaf


hosts = {}
for name in old_registers:
    if not old.cells[name][0].startswith("sg13g2_dfrbp"):
        continue
    key = host_key(old, old_cones, name)
    inst = block.findInst(db_name(old_register(name)))
    if inst is None or not inst.getMaster().getName().startswith("sg13g2_sdf"):
        continue
    # a synchronizer's second stage takes scan data from its first, which must feed it alone
    feed = inst.findITerm("SCD").getNet()
    driver = feed.getFirstOutput() if feed is not None else None
    if driver is not None and ".meta$" in driver.getInst().getName():
        continue
    hosts.setdefault(key, []).append(inst)

links_made = []
host_of = {}
for name in new_flops:
    inst = flop_insts[name]
    key = host_key(new, new_cones, name)
    candidates = hosts.get(key, [])
    if not candidates:
        raise SystemExit("graft: no existing flop shares clock %s and reset %s with %s" % (key[0], key[1], name))
    x, y = inst.getLocation()
    host = min(candidates, key=lambda other: abs(other.getLocation()[0] - x) + abs(other.getLocation()[1] - y))
    host_of[name] = host
    inst.findITerm("RESET_B").connect(host.findITerm("RESET_B").getNet())
    inst.findITerm("SCE").connect(host.findITerm("SCE").getNet())
    scan_in = host.findITerm("SCD")
    data = scan_in.getNet()
    inst.findITerm("SCD").connect(data)
    scan_in.disconnect()
    scan_in.connect(inst.findITerm("Q").getNet())
    chain = odb.dbIntProperty_find(host, "scan_chain")
    if chain is None:
        raise SystemExit("graft: host %s belongs to no scan chain" % host.getName())
    odb.dbIntProperty_create(inst, "scan_chain", chain.getValue())
    links_made.append((name, host.getName(), chain.getValue()))

# Clock: each new flop goes on a leaf of its host's tree with room under the kit's fanout limit,
# else on a new leaf buffer of the same cell beside the existing leaves, so that it sits as deep
# in the tree as its host.
max_fanout = int(os.environ.get("MAX_CLOCK_FANOUT", "8"))
clock_cells = []


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver_inst(net):
    driver = net.getFirstOutput()
    return driver.getInst() if driver is not None else None


def add_clock_buffer(parent, cell, sinks, prefix):
    buffer = odb.dbInst_create(block, cell, unique(prefix))
    created.append(buffer)
    created_names.add(buffer.getName())
    clock_cells.append(buffer.getName())
    net = odb.dbNet_create(block, buffer.getName() + "_net")
    net.setSigType("CLOCK")
    buffer.findITerm("A").connect(parent)
    buffer.getFirstOutput().connect(net)
    for sink in sinks:
        sink.connect(net)
    return buffer, net


def place_at_sinks(buffer, insts):
    xs = [other.getLocation()[0] for other in insts]
    ys = [other.getLocation()[1] for other in insts]
    buffer.setLocation(int(sum(xs) / len(xs)), int(sum(ys) / len(ys)))
    buffer.setPlacementStatus("PLACED")


groups = {}
for name in new_flops:
    leaf = host_of[name].findITerm("CLK").getNet()
    leaf_driver = driver_inst(leaf)
    parent = leaf_driver.findITerm("A").getNet()
    groups.setdefault(parent.getName(), (parent, leaf_driver.getMaster(), []))[2].append(name)

for parent_name, (parent, leaf_cell, names) in sorted(groups.items()):
    waiting = []
    for name in names:
        leaf = host_of[name].findITerm("CLK").getNet()
        if len(loads(leaf)) < max_fanout:
            flop_insts[name].findITerm("CLK").connect(leaf)
        else:
            waiting.append(name)
    waiting.sort(key=lambda name: flop_insts[name].getLocation()[0])
    chunks = [waiting[first:first + max_fanout] for first in range(0, len(waiting), max_fanout)]
    upper = None
    for chunk in chunks:
        feed = parent
        if len(loads(parent)) >= max_fanout:
            if upper is None or len(loads(upper[1])) >= max_fanout:
                grand = driver_inst(parent).findITerm("A").getNet()
                if len(loads(grand)) >= max_fanout:
                    raise SystemExit("graft: no room in the clock tree above %s" % parent_name)
                upper = add_clock_buffer(grand, driver_inst(parent).getMaster(), [], "eco_clock_branch")
                place_at_sinks(upper[0], [driver_inst(parent)])
            feed = upper[1]
        sinks = [flop_insts[name].findITerm("CLK") for name in chunk]
        buffer, net = add_clock_buffer(feed, leaf_cell, sinks, "eco_clock_leaf")
        place_at_sinks(buffer, [flop_insts[name] for name in chunk])

# Reset and scan enable: hung on their hosts' nets, the new flops overloaded the released trees'
# last buffers, and repair strung chains of single-drive fanout buffers from them, whose reset
# arrived 0.9 ns after the recovery time. The new flops get trees of their own instead: leaf
# buffers for at most eight flops of one strip, branch buffers for at most eight leaves of one
# strip, and buffers beside the released tree's top for what is left, fed from the highest
# buffered net of the released tree that has room under the fanout limit.
tree_cells = {"leaf": "sg13g2_buf_4", "branch": "sg13g2_buf_8", "top": "sg13g2_buf_8"}
trees_made = []


def buffered_root(net):
    chain = [net]
    while True:
        driver = driver_inst(chain[-1])
        if driver is None or not driver.getMaster().getName().startswith("sg13g2_buf_"):
            break
        chain.append(driver.findITerm("A").getNet())
    for candidate in reversed(chain):
        driver = driver_inst(candidate)
        if driver is not None and driver.getMaster().getName().startswith("sg13g2_buf_") \
                and len(loads(candidate)) < max_fanout:
            return candidate
    return None


def centre(points):
    return (int(sum(p[0] for p in points) / len(points)), int(sum(p[1] for p in points) / len(points)))


def tree_buffer(kind, prefix, sinks, where, strip):
    buffer = odb.dbInst_create(block, master(tree_cells[kind]), unique(prefix + "_" + kind))
    created.append(buffer)
    created_names.add(buffer.getName())
    home[buffer.getName()] = strip
    net = odb.dbNet_create(block, buffer.getName() + "_net")
    buffer.getFirstOutput().connect(net)
    for sink in sinks:
        if sink.getNet() is not None:
            sink.disconnect()
        sink.connect(net)
    buffer.setLocation(*where)
    buffer.setPlacementStatus("PLACED")
    return buffer


def chunks(items, key):
    items = sorted(items, key=key)
    return [items[first:first + max_fanout] for first in range(0, len(items), max_fanout)]


def build_tree(pin, prefix):
    by_root = {}
    for name in new_flops:
        iterm = flop_insts[name].findITerm(pin)
        net = iterm.getNet()
        driver = driver_inst(net)
        if driver is None or protected.match(driver.getMaster().getName()):
            continue
        root = buffered_root(net)
        if root is None:
            continue
        by_root.setdefault(root.getName(), (root, []))[1].append(flop_insts[name])
    for root_name, (root, insts) in sorted(by_root.items()):
        nodes = []
        strips = {}
        for inst in insts:
            strips.setdefault(home[inst.getName()], []).append(inst)
        for strip, members in sorted(strips.items(), key=lambda item: str(item[0])):
            level = []
            for group in chunks(members, lambda inst: (inst.getLocation()[0], inst.getName())):
                where = centre([inst.getLocation() for inst in group])
                level.append(tree_buffer("leaf", prefix, [inst.findITerm(pin) for inst in group], where, strip))
            while len(level) > 1:
                upper = []
                for group in chunks(level, lambda inst: (inst.getLocation()[0], inst.getName())):
                    where = centre([inst.getLocation() for inst in group])
                    upper.append(tree_buffer("branch", prefix, [inst.findITerm("A") for inst in group], where, strip))
                level = upper
            nodes.extend(level)
        room = max_fanout - len(loads(root))
        top = driver_inst(root).getLocation()
        while len(nodes) > room:
            nodes = [tree_buffer("top", prefix, [inst.findITerm("A") for inst in group], top, ("north", None))
                     for group in chunks(nodes, lambda inst: (inst.getLocation()[0], inst.getName()))]
        for inst in nodes:
            inst.findITerm("A").connect(root)
        trees_made.append((pin, root_name, len(insts)))
        print("graft: %s tree of %d new flops from %s" % (pin, len(insts), root_name))


build_tree("RESET_B", "eco_reset")
build_tree("SCE", "eco_scan_enable")

odb.write_db(database, odb_out)
with open(odb_out.replace(".odb", ".nets"), "w") as handle:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if pins_at_start.get(net.getName()) != net_pins(net):
            handle.write(net.getName() + "\n")
    for name in pins_at_start:
        if block.findNet(name) is None:
            handle.write(name + "\n")
with open(odb_out.replace(".odb", ".kept"), "w") as handle:
    for inst in block.getInsts():
        if inst.getName() not in created_names:
            handle.write(inst.getName() + "\n")

area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in created)
units = block.getDbUnitsPerMicron()
summary = {
    "renamed": sorted(renamed.items()),
    "changed_endpoints": changed,
    "added_endpoints": added,
    "removed_endpoints": removed_points,
    "new_flops": new_flops,
    "cells_added": len(created),
    "cells_added_area_um2": area / units / units,
    "cells_removed": removed,
    "scan_links": links_made,
    "clock_buffers": clock_cells,
    "reset_and_scan_enable_trees": trees_made,
}
with open(report_path, "w") as handle:
    json.dump(summary, handle, indent=1)
print("graft: %d registers renamed, %d endpoints changed, %d added, %d removed" %
      (len(renamed), len(changed), len(added), len(removed_points)))
print("graft: %d cells added (%.1f um2), %d new flops, %d cells removed" %
      (len(created), area / units / units, len(new_flops), len(removed)))
