"""Floorplan faults for check_floorplan.py: PLACED_ODB SCAN_CHAINS_TXT SPOILED_ODB FAULTS_TXT"""

import re
import sys

import odb

placed_path, chains_path, spoiled_path, faults_path = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, placed_path)
block = db.getChip().getBlock()
die = block.getDieArea()
insts = {i.getName().replace("\\", ""): i for i in block.getInsts()}
faults = []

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
