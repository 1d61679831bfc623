"""Floorplan faults for check_floorplan.py:
FLOORPLAN_ODB PLACED_ODB SCAN_CHAINS_TXT SPOILED_FLOORPLAN_ODB SPOILED_PLACED_ODB FAULTS_TXT
"""

import math
import os
import re
import sys

import odb


def move_pin(block, name, layer, shift):
    bpin = next(iter(block.findBTerm(name).getBPins()))
    box = list(bpin.getBoxes())[0]
    rect = (box.xMin() + shift, box.yMin(), box.xMax() + shift, box.yMax())
    odb.dbBox.destroy(box)
    odb.dbBox_create(bpin, layer, *rect)
    um = block.getDbUnitsPerMicron()
    return f"pin {name} is {layer.getName()} " + " ".join(f"{value / um:.3f}" for value in rect)


floorplan_path, placed_path, chains_path, spoiled_floorplan_path, spoiled_path, faults_path = sys.argv[1:7]
faults = []

# Extra SRAMs in the floorplan copy, enough to start over MAX_START_UTIL
plan = odb.dbDatabase.create()
odb.read_db(plan, floorplan_path)
plan_block = plan.getChip().getBlock()
core = plan_block.getCoreArea()
used = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in plan_block.getInsts())
sram_master = next(i.getMaster() for i in plan_block.getInsts() if i.getMaster().isBlock())
sram_area = sram_master.getWidth() * sram_master.getHeight()
over = float(os.environ["MAX_START_UTIL"]) * core.dx() * core.dy() - used
for index in range(max(1, math.floor(over / sram_area) + 1)):
    odb.dbInst_create(plan_block, sram_master, f"spoil_sram_{index}")
odb.write_db(plan, spoiled_floorplan_path)
faults.append("starting utilization")

db = odb.dbDatabase.create()
odb.read_db(db, placed_path)
block = db.getChip().getBlock()
die = block.getDieArea()
insts = {i.getName().replace("\\", ""): i for i in block.getInsts()}

# Die of the outline before the die was widened: 232.74 x 156.60 um,
# width 1.486 times height
um = block.getDbUnitsPerMicron()
old_width, old_height = round(232.74 * um), round(156.60 * um)
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + old_width, die.yMin() + old_height))
faults.append(f"die {old_width / um:.3f} x {old_height / um:.3f} um is not")
die = block.getDieArea()

# SRAM turned to R0
# ODB refuses to turn a FIRM instance, so the SRAM is made PLACED for the turn
# and then moved back onto its own footprint.
sram = sorted(name for name, inst in insts.items() if inst.getMaster().isBlock())[0]
macro = insts[sram]
status = macro.getPlacementStatus()
footprint = macro.getBBox()
x_low, y_low = footprint.xMin(), footprint.yMin()
macro.setPlacementStatus("PLACED")
macro.setOrient("R0")
turned = macro.getBBox()
x, y = macro.getLocation()
macro.setLocation(x + x_low - turned.xMin(), y + y_low - turned.yMin())
macro.setPlacementStatus(status)
faults.append(f"{sram} is R0")

# Request pin moved to the south edge
pin = sorted(b.getName() for b in block.getBTerms() if re.match(r"req_", b.getName()))[0]
for bpin in block.findBTerm(pin).getBPins():
    for box in list(bpin.getBoxes()):
        layer = box.getTechLayer()
        x_low, x_high, height = box.xMin(), box.xMax(), box.getDY()
        odb.dbBox.destroy(box)
        odb.dbBox_create(bpin, layer, x_low, die.yMin(), x_high, die.yMin() + height)
faults.append(f"pin {pin} is on the south edge")

# Prediction pin moved one M5 track east along the north edge
pin = sorted(b.getName() for b in block.getBTerms() if re.match(r"pred_", b.getName()))[0]
m5 = db.getTech().findLayer("M5")
faults.append(move_pin(block, pin, m5, m5.getPitch()))

# Retire pin lifted from M4 to M6 in place
pin = sorted(b.getName() for b in block.getBTerms() if re.match(r"ret_", b.getName()))[0]
faults.append(move_pin(block, pin, db.getTech().findLayer("M6"), 0))

# Register port's acknowledge removed, and a probe pin added on the west edge
block.findBTerm("csr_ack").disconnect()
odb.dbBTerm.destroy(block.findBTerm("csr_ack"))
faults.append("pin csr_ack of release 1.2 is missing")
probe = odb.dbBTerm_create(odb.dbNet_create(block, "spoil_probe"), "spoil_probe")
probe.setIoType("INPUT")
probe_pin = odb.dbBPin_create(probe)
odb.dbBox_create(probe_pin, db.getTech().findLayer("M4"), die.xMin(), round(9.984 * um), die.xMin() + round(0.4 * um),
                 round(10.008 * um))
probe_pin.setPlacementStatus("PLACED")
faults.append("pin spoil_probe is not in release 1.2's pin table")

# Core's bottom edge raised by one row
core = block.getCoreArea()
row_height = list(block.getRows())[0].getSite().getHeight()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin() + row_height, core.xMax(), core.yMax()))
core = block.getCoreArea()
faults.append(f"core {core.dx() / um:.3f} x {core.dy() / um:.3f} um at ({core.xMin() / um:.3f}, {core.yMin() / um:.3f}) is not")

# Scan link rerouted across clocks
# The 100th flop of chain 3 (core_clk) takes its SI from the first flop of chain 15 (csr_clk).
chains = {}
with open(chains_path) as record:
    for line in record:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            members = chains.setdefault(int(fields[1]), [])
        else:
            members.append(fields[1])
victim = chains[3][99]
csr_source = insts[chains[15][0]].findITerm("QN").getNet()
scan_input = insts[victim].findITerm("SI")
scan_input.disconnect()
scan_input.connect(csr_source)
faults.append(f"chain 3: SI of {victim} is not driven by")

odb.write_db(db, spoiled_path)
with open(faults_path, "w") as out:
    out.write("\n".join(faults) + "\n")
for fault in faults:
    print(f"planted: {fault}")
