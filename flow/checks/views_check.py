"""Check the hand-off abstract against the die and the pin plan.

Run under openroad -python: views_check.py LEF ODB
"""

import os
import re
import sys
from fractions import Fraction

import odb

# Pin plan of flow/floorplan.tcl (spread_pins): name pattern, edge, layer
PIN_PLAN = [
    (r"(req|pred)_", "north", "M5"),
    (r"(redir|ret)_", "east", "M4"),
    (r"(csr|scan)_", "west", "M4"),
    (r"core_(clk|rst_n)$", "south", "M5"),
]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

failures = []


def fail(message):
    failures.append(message)


def finish(summary):
    for failure in failures:
        print(f"views_check: FAIL {failure}")
    if failures:
        print(f"views_check: FAIL {len(failures)} failures")
        sys.exit(1)
    print(f"views_check: PASS {summary}")
    sys.exit(0)


def read_lef(path):
    """Macros of a LEF file as {name: {"size", "origin", "pins"}}, in microns."""
    with open(path) as source:
        words = re.sub(r"#[^\n]*", "", source.read()).replace(";", " ; ").split()
    at = 0

    def statement():
        nonlocal at
        end = words.index(";", at)
        fields = words[at:end]
        at = end + 1
        return fields

    def skip_to(*closing):
        nonlocal at
        while words[at:at + len(closing)] != list(closing):
            if at >= len(words):
                raise IndexError(f"no {' '.join(closing)}")
            at += 1
        at += len(closing)

    macros = {}
    while at < len(words):
        word = words[at]
        if word == "END" and words[at + 1] == "LIBRARY":
            break
        if word in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_to("END", word)
        elif word == "MACRO":
            name = words[at + 1]
            at += 2
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
            macros[name] = macro
            while words[at:at + 2] != ["END", name]:
                key = words[at]
                if key == "PIN":
                    pin_name = words[at + 1]
                    at += 2
                    pin = {"use": "SIGNAL", "shapes": []}
                    macro["pins"][pin_name] = pin
                    while words[at:at + 2] != ["END", pin_name]:
                        if words[at] == "PORT":
                            at += 1
                            layer = None
                            while words[at] != "END":
                                fields = statement()
                                if fields[0] == "LAYER":
                                    layer = fields[1]
                                elif fields[0] == "RECT":
                                    numbers = fields[3:7] if fields[1] == "MASK" else fields[1:5]
                                    pin["shapes"].append((layer, tuple(float(n) for n in numbers)))
                                elif fields[0] in ("POLYGON", "VIA"):
                                    pin["shapes"].append((layer, fields[0]))
                            at += 1
                        else:
                            fields = statement()
                            if fields[0] == "USE":
                                pin["use"] = fields[1]
                    at += 2
                elif key == "OBS":
                    skip_to("END")
                else:
                    fields = statement()
                    if fields[0] == "SIZE" and fields[2] == "BY":
                        macro["size"] = (float(fields[1]), float(fields[3]))
                    elif fields[0] == "ORIGIN":
                        macro["origin"] = (float(fields[1]), float(fields[2]))
            at += 2
        else:
            statement()
    return macros


# Inputs
if len(sys.argv) != 3:
    fail("usage: views_check.py LEF ODB")
    finish("")
lef_path, odb_path = sys.argv[1:3]
top = os.environ.get("DESIGN_TOP", "bpu")
aspect = os.environ.get("CORE_ASPECT")
if aspect is None:
    fail("CORE_ASPECT is not set")
for path in (lef_path, odb_path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
if failures:
    finish("")

db = odb.dbDatabase.create()
try:
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
except Exception as error:
    fail(f"cannot read {odb_path}: {error}")
    finish("")
um = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
die_width, die_height = die.dx(), die.dy()

try:
    macros = read_lef(lef_path)
except (OSError, ValueError, IndexError) as error:
    fail(f"cannot parse {lef_path}: {type(error).__name__} {error}")
    finish("")
macro = macros.get(top)
if macro is None or macro["size"] is None or not macro["pins"]:
    fail(f"{lef_path} has no MACRO {top} with a SIZE and pins")
    finish("")


def dbu(value):
    return round(value * um)


# Outline
# The abstract is compared with the die to the database unit, and its width
# must be exactly CORE_ASPECT times its height.
width, height = (dbu(value) for value in macro["size"])
if (width, height) != (die_width, die_height):
    fail(f"SIZE {width / um:.3f} x {height / um:.3f} um is not the die "
         f"{die_width / um:.3f} x {die_height / um:.3f} um of {os.path.basename(odb_path)}")
if width != Fraction(aspect) * height:
    fail(f"SIZE width {width / um:.3f} um is not {aspect} x height {height / um:.3f} um")
if tuple(dbu(value) for value in macro["origin"]) != (0, 0):
    fail(f"ORIGIN is {macro['origin']}, not 0 0")


def inside_die(box):
    x1, y1, x2, y2 = box
    return 0 <= x1 < x2 <= die_width and 0 <= y1 < y2 <= die_height


def on_edge(box, edge):
    x1, y1, x2, y2 = box
    return {"north": y2 == die_height, "south": y1 == 0, "east": x2 == die_width, "west": x1 == 0}[edge]


# Signal pins
pins = macro["pins"]
ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
for name in sorted(ports - set(pins)):
    fail(f"pin {name} of the design is missing from the abstract")
placed = 0
for name, pin in sorted(pins.items()):
    if name in SUPPLY_PINS:
        continue
    if name not in ports:
        fail(f"pin {name} is not a port of the design")
    plan = next(((edge, layer) for pattern, edge, layer in PIN_PLAN if re.match(pattern, name)), None)
    if plan is None:
        fail(f"pin {name} has no planned edge")
        continue
    edge, layer = plan
    if not pin["shapes"]:
        fail(f"pin {name} has no shape")
        continue
    good = True
    for shape_layer in sorted({shape_layer for shape_layer, _ in pin["shapes"]} - {layer}):
        fail(f"pin {name} is on {shape_layer}, not {layer}")
        good = False
    boxes = [tuple(dbu(v) for v in shape) for _, shape in pin["shapes"] if isinstance(shape, tuple)]
    if len(boxes) != len(pin["shapes"]):
        fail(f"pin {name} has a shape that is not a rectangle")
        good = False
    if not all(inside_die(box) for box in boxes):
        fail(f"pin {name} reaches outside the die")
        good = False
    if not any(on_edge(box, edge) for box in boxes):
        fail(f"pin {name} is not on the {edge} edge")
        good = False
    placed += good

# Supply pins
# The M9 straps must cover every row of the core. The grid stops them at the
# core's edge, so they are not held to the die's edge.
straps = {}
low, high = die_height, 0
for name, use in SUPPLY_PINS.items():
    pin = pins.get(name)
    if pin is None:
        fail(f"pin {name} is missing")
        continue
    if pin["use"] != use:
        fail(f"pin {name} is USE {pin['use']}, not {use}")
    for shape_layer in sorted({shape_layer for shape_layer, _ in pin["shapes"]} - {SUPPLY_LAYER}):
        fail(f"pin {name} is on {shape_layer}, not {SUPPLY_LAYER}")
    boxes = [tuple(dbu(v) for v in shape) for layer, shape in pin["shapes"]
             if layer == SUPPLY_LAYER and isinstance(shape, tuple)]
    short = [box for box in boxes if not (box[1] <= core.yMin() and box[3] >= core.yMax() and inside_die(box))]
    for box in short:
        fail(f"pin {name} strap at x {box[0] / um:.3f} um runs from y {box[1] / um:.3f} to {box[3] / um:.3f} um, "
             f"not over the core from {core.yMin() / um:.3f} to {core.yMax() / um:.3f} um")
    if not boxes:
        fail(f"pin {name} has no {SUPPLY_LAYER} strap")
    straps[name] = len(boxes)
    for box in boxes:
        low, high = min(low, box[1]), max(high, box[3])

finish(f"{os.path.basename(lef_path)} is {width / um:.3f} x {height / um:.3f} um, the die of "
       f"{os.path.basename(odb_path)}, {placed} signal pins on their planned edges and layers, "
       f"VDD {straps.get('VDD', 0)} and VSS {straps.get('VSS', 0)} {SUPPLY_LAYER} straps "
       f"from y {low / um:.3f} to {high / um:.3f} um")
