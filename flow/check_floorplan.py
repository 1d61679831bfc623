"""Hold the floorplan and the placed design to release 1.2's outline and pins and to the scan targets.

Run under openroad -python with the flow's settings in the environment:
check_floorplan.py FLOORPLAN_ODB PLACED_ODB SCAN_CHAINS_TXT [PIN_TABLE]
"""

import fnmatch
import os
import re
import sys

import odb

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


def plain(name):
    return name.replace("\\", "")


def microns(box):
    return " ".join(f"{value / um:.3f}" for value in box)


def read_pin_table(path):
    size, pins = None, {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "SIZE":
                size = tuple(float(value) for value in fields[1:3])
            else:
                pins[fields[0]] = (fields[1], tuple(float(value) for value in fields[2:6]))
    return size, pins


floorplan_path, placed_path, chains_path = sys.argv[1:4]
table_path = sys.argv[4] if len(sys.argv) > 4 else os.path.join(os.path.dirname(os.path.abspath(__file__)), "pins_rel12.txt")
env = os.environ
release_size, release_pins = read_pin_table(table_path)

# Starting utilization and core aspect at the floorplan
block = load(floorplan_path)
um = float(block.getDbUnitsPerMicron())
core = block.getCoreArea()
core_area = core.dx() / um * core.dy() / um
used = sum(i.getMaster().getWidth() / um * i.getMaster().getHeight() / um for i in block.getInsts())
utilization = used / core_area
limit = float(env["MAX_START_UTIL"])
check(utilization <= limit, f"starting utilization {100 * utilization:.2f}% is over {100 * limit:.0f}%")
aspect = core.dx() / core.dy()
check(abs(aspect - float(env["CORE_ASPECT"])) <= 0.01, f"core aspect {aspect:.3f} is not {env['CORE_ASPECT']}")

# The rest on the placed design
block = load(placed_path)
core = block.getCoreArea()
die = block.getDieArea()
halo = round(float(env["MACRO_HALO"]) * um)
macros = [i for i in block.getInsts() if i.getMaster().isBlock()]

# Die outline: the die is what chip integration places, and its width is
# CORE_ASPECT times its height to the database unit, with no tolerance.
die_aspect = float(env["CORE_ASPECT"])
check(die.dx() == round(die_aspect * die.dy()),
      f"die {die.dx() / um:.3f} x {die.dy() / um:.3f} um is not {env['CORE_ASPECT']} x its height "
      f"(width {die.dx()} dbu against {round(die_aspect * die.dy())})")

# Release 1.2's outline
# The die must keep the abstract's size and origin, and the core its
# CORE_SITES by CORE_ROWS, centred east to west and CORE_MARGIN from the south edge.
release_width, release_height = (round(value * um) for value in release_size)
check(die.dx() == release_width and die.dy() == release_height,
      f"die {die.dx() / um:.3f} x {die.dy() / um:.3f} um is not release 1.2's "
      f"{release_width / um:.3f} x {release_height / um:.3f} um")
check(die.xMin() == 0 and die.yMin() == 0, f"die origin is ({die.xMin() / um:.3f}, {die.yMin() / um:.3f}), not (0, 0)")
site = next(lib.findSite(env["SITE"]) for lib in block.getDb().getLibs() if lib.findSite(env["SITE"]))
core_width = int(env["CORE_SITES"]) * site.getWidth()
core_height = int(env["CORE_ROWS"]) * site.getHeight()
core_x = (release_width - core_width) // 2
core_y = round(float(env["CORE_MARGIN"]) * um)
check((core.xMin(), core.yMin(), core.dx(), core.dy()) == (core_x, core_y, core_width, core_height),
      f"core {core.dx() / um:.3f} x {core.dy() / um:.3f} um at ({core.xMin() / um:.3f}, {core.yMin() / um:.3f}) "
      f"is not {env['CORE_SITES']} sites x {env['CORE_ROWS']} rows, {core_width / um:.3f} x {core_height / um:.3f} um "
      f"at ({core_x / um:.3f}, {core_y / um:.3f})")

# SRAM row
order = []
for inst in macros:
    name = plain(inst.getName())
    box = inst.getBBox()
    check(inst.getOrient() in ("MX", "R180"), f"{name} is {inst.getOrient()}, not MX or R180")
    check(core.yMax() - box.yMax() < round(0.048 * um) and box.yMax() <= core.yMax(),
          f"{name} is not flush with the core's top edge")
    bank = re.search(env["BANK_PATTERN"], name)
    if bank:
        order.append((box.xMin(), f"B{bank.group(1)}", inst))
    elif re.search(env["LOCAL_PATTERN"], name):
        order.append((box.xMin(), "local", inst))
    else:
        check(False, f"{name} is neither a bank nor the local SRAM")
order.sort(key=lambda item: item[0])
labels = [label for _, label, _ in order]
banks = sorted((int(label[1:]) for label in labels if label != "local"))
features = int(env["NUM_FEATURES"])
check(banks == list(range(features)) and labels.count("local") == 1,
      f"SRAMs are {labels}, not banks B0 to B{features - 1} and one local SRAM")
pairs = len(banks) // 2
expected = []
for pair in range(pairs):
    if pair == (pairs + 1) // 2:
        expected.append("local")
    expected += [f"B{2 * pair}", f"B{2 * pair + 1}"]
if len(banks) % 2:
    expected.append(f"B{len(banks) - 1}")
check(labels == expected, f"SRAM order west to east is {labels}, not {expected}")

# Each pin edge faces a channel of the planned width: R180 pins east, MX pins west
min_channel = float(env["MIN_CHANNEL"]) * um
for index, (x, label, inst) in enumerate(order):
    box = inst.getBBox()
    if inst.getOrient() == "R180":
        neighbour = order[index + 1][2].getBBox().xMin() if index + 1 < len(order) else core.xMax()
        gap = neighbour - box.xMax()
    else:
        neighbour = order[index - 1][2].getBBox().xMax() if index > 0 else core.xMin()
        gap = box.xMin() - neighbour
    width = min_channel if label != "local" else min_channel / 2
    check(gap >= width, f"{label} faces a channel of {gap / um:.2f} um, under {width / um:.1f}")

# Keep-outs: no row within the halo of an SRAM, a soft blockage over every channel
for row in block.getRows():
    rbox = row.getBBox()
    for inst in macros:
        box = inst.getBBox()
        if (rbox.xMin() < box.xMax() + halo and box.xMin() - halo < rbox.xMax()
                and rbox.yMin() < box.yMax() + halo and box.yMin() - halo < rbox.yMax()):
            check(False, f"row {row.getName()} enters the halo of {plain(inst.getName())}")
soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
for (x1, label1, inst1), (x2, label2, inst2) in zip(order, order[1:]):
    left, right = inst1.getBBox(), inst2.getBBox()
    if right.xMin() - left.xMax() <= 2 * halo:
        continue
    covered = any(b.xMin() <= left.xMax() and b.xMax() >= right.xMin() and b.yMax() >= left.yMax()
                  and b.yMin() <= left.yMin() for b in soft)
    check(covered, f"no soft blockage over the channel between {label1} and {label2}")

# Pin sides and layers
sides = [("north", r"^(req|pred)_"), ("east", r"^(redir|ret)_"), ("west", r"^(csr|scan)_")]
for bterm in block.getBTerms():
    name = bterm.getName()
    check(len(list(bterm.getBPins())) > 0, f"pin {name} is not placed")
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        layer = bpin.getBoxes()[0].getTechLayer().getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            check(layer == "M9", f"supply pin {name} is on {layer}, not M9")
            continue
        check(1 <= layer_number(layer) <= 7, f"pin {name} is on {layer}, above M7")
        edges = [("north", box.yMax() == die.yMax()), ("south", box.yMin() == die.yMin()),
                 ("east", box.xMax() == die.xMax()), ("west", box.xMin() == die.xMin())]
        side = next((edge for edge, on in edges if on), None)
        if name in ("core_clk", "core_rst_n"):
            corner = max(box.xMin() - die.xMin(), box.yMin() - die.yMin()) / um
            check(corner <= 10, f"{name} is {corner:.1f} um from the southwest corner")
            continue
        for wanted, pattern in sides:
            if re.match(pattern, name):
                check(side == wanted, f"pin {name} is on the {side} edge, not {wanted}")
                break
        else:
            check(False, f"pin {name} has no planned edge")

# Signal pins against release 1.2's pin table, to the database unit
placed_pins, matched = set(), 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    placed_pins.add(name)
    if not check(name in release_pins, f"pin {name} is not in release 1.2's pin table"):
        continue
    layer, rect = release_pins[name]
    wanted = [(layer, tuple(round(value * um) for value in rect))]
    shapes = [(box.getTechLayer().getName(),
               (box.xMin() - die.xMin(), box.yMin() - die.yMin(), box.xMax() - die.xMin(), box.yMax() - die.yMin()))
              for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    matched += shapes == wanted
    if shapes and shapes != wanted:
        placed = ", ".join(f"{shape_layer} {microns(box)}" for shape_layer, box in shapes)
        check(False, f"pin {name} is {placed}, not release 1.2's {layer} {microns(wanted[0][1])}")
for name in sorted(set(release_pins) - placed_pins):
    check(False, f"pin {name} of release 1.2 is missing")

# Routing layers of the flow
for variable in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
    low, high = env[variable].split("-")
    check(layer_number(low) >= 1 and layer_number(high) <= 7, f"{variable} {env[variable]} leaves M1 to M7")


# Scan chains
def clock_port(net):
    for _ in range(32):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return ""
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def scan_driver(net):
    """The flop or port behind a scan input, through buffers that repair adds."""
    for _ in range(16):
        if net is None:
            return None
        driver = net.getFirstOutput()
        if driver is None:
            ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
            return ports[0] if ports else None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return plain(inst.getName())
        if not re.match(r"(BUF|HB)", inst.getMaster().getName()):
            return None
        net = inst.findITerm("A").getNet()
    return None


flops = {plain(i.getName()): i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
clocks = {name: clock_port(inst.findITerm("CLK").getNet()) for name, inst in flops.items()}
chains = []
with open(chains_path) as record:
    for line in record:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains.append({"index": int(fields[1]), "clock": fields[2], "flops": []})
        else:
            chains[-1]["flops"].append(fields[1])

count = int(env["SCAN_CHAINS"])
check(len(chains) == count, f"{len(chains)} chains, not {count}")
seen = set()
for chain in chains:
    index, clock, members = chain["index"], chain["clock"], chain["flops"]
    wanted = "csr_clk" if index == count - 1 else "core_clk"
    check(clock == wanted, f"chain {index} is on {clock}, not {wanted}")
    source = f"scan_in[{index}]"
    for name in members:
        inst = flops.get(name)
        if not check(inst is not None, f"chain {index}: {name} is not a scan flop"):
            break
        check(clocks[name] == clock, f"chain {index} on {clock} holds {name} on {clocks[name]}")
        check(scan_driver(inst.findITerm("SI").getNet()) == source,
              f"chain {index}: SI of {name} is not driven by {source}")
        check(name not in seen, f"{name} is on two chains")
        seen.add(name)
        source = name
    out = block.findBTerm(f"scan_out[{index}]")
    check(scan_driver(out.getNet()) == source, f"chain {index}: scan_out is not driven by its last flop")
    check(not fnmatch.fnmatchcase(source, env["SYNC_FIRST_PATTERN"]),
          f"chain {index} ends on the synchronizer stage {source}")
check(seen == set(flops), f"{len(set(flops) - seen)} scan flops are on no chain")
core_lengths = [len(c["flops"]) for c in chains if c["index"] < count - 1]
check(core_lengths and max(core_lengths) - min(core_lengths) <= 2, f"core_clk chains are unbalanced: {core_lengths}")
csr_flops = {name for name, clock in clocks.items() if clock == "csr_clk"}
check(chains and set(chains[-1]["flops"]) == csr_flops, "chain 15 does not hold exactly the csr_clk flops")

for failure in failures:
    print(f"FAIL {failure}")
print(f"check_floorplan: {len(failures)} failures, starting utilization {100 * utilization:.2f}% (at most {100 * limit:.0f}%), "
      f"die {die.dx() / um:.3f} x {die.dy() / um:.3f} um, {matched} of {len(release_pins)} pins as in release 1.2, "
      f"{len(macros)} SRAMs {' '.join(labels)}, {len(chains)} chains of {min(core_lengths or [0])} to {max(core_lengths or [0])} flops "
      f"+ {len(chains[-1]['flops']) if chains else 0} on csr_clk")
sys.exit(1 if failures else 0)
