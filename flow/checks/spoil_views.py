"""Abstract faults for views_check.py: LEF SPOILED_LEF FAULTS_TXT"""

import re
import sys

lef_path, spoiled_path, faults_path = sys.argv[1:4]
with open(lef_path) as source:
    lines = source.read().split("\n")
faults = []

# Outline before the die was widened: 232.74 x 156.60 um
sizes = [index for index, line in enumerate(lines) if re.match(r"\s*SIZE\s", line)]
if len(sizes) != 1:
    sys.exit(f"spoil_views: {len(sizes)} SIZE lines in {lef_path}")
height = float(lines[sizes[0]].split()[3])
lines[sizes[0]] = re.sub(r"SIZE\s+\S+\s+BY", "SIZE 232.74 BY", lines[sizes[0]])
faults.append(f"SIZE 232.740 x {height:.3f} um is not the die")


def pin_layer_line(pattern, layer):
    """Index and name of the first LAYER line of the first pin whose name matches."""
    pin = None
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["PIN"]:
            pin = fields[1] if re.match(pattern, fields[1]) else None
        elif pin and fields == ["END", pin]:
            pin = None
        elif pin and fields[:2] == ["LAYER", layer]:
            return index, pin
    sys.exit(f"spoil_views: no pin matching {pattern} on {layer} in {lef_path}")


# Request pin dropped from M5 to M4
index, pin = pin_layer_line(r"req_", "M5")
lines[index] = lines[index].replace("M5", "M4")
faults.append(f"pin {pin} is on M4, not M5")

# VDD straps moved from M9 to M8
index, pin = pin_layer_line(r"VDD$", "M9")
lines[index] = lines[index].replace("M9", "M8")
faults.append(f"pin {pin} is on M8, not M9")

with open(spoiled_path, "w") as out:
    out.write("\n".join(lines))
with open(faults_path, "w") as out:
    out.write("\n".join(faults) + "\n")
for fault in faults:
    print(f"planted: {fault}")
