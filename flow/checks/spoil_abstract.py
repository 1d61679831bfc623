"""Abstract faults for abstract_compare.py: LEF SPOILED_LEF FAULTS_TXT"""

import re
import sys

lef_path, spoiled_path, faults_path = sys.argv[1:4]
with open(lef_path) as source:
    lines = source.read().split("\n")
faults = []


def coordinates(values):
    return "(" + " ".join(f"{value:.3f}" for value in values) + ")"


# redir_valid one M4 track (48 nm) north
pin = "redir_valid"
try:
    start = lines.index(f"  PIN {pin}")
    end = lines.index(f"  END {pin}", start)
except ValueError:
    sys.exit(f"spoil_abstract: no pin {pin} in {lef_path}")
rects = [index for index in range(start, end) if lines[index].split()[:1] == ["RECT"]]
layers = [lines[index].split()[1] for index in range(start, end) if lines[index].split()[:1] == ["LAYER"]]
if len(rects) != 1 or layers != ["M4"]:
    sys.exit(f"spoil_abstract: pin {pin} is not one M4 rectangle in {lef_path}")
old = [float(value) for value in lines[rects[0]].split()[1:5]]
new = [old[0], old[1] + 0.048, old[2], old[3] + 0.048]
lines[rects[0]] = "        RECT  " + " ".join(f"{value:.3f}" for value in new) + " ;"
faults.append(f"pin {pin} shapes M4 {coordinates(new)}, reference M4 {coordinates(old)}")

# M7 blockage dropped, which would let the chip route over the block
if "  OBS" not in lines:
    sys.exit(f"spoil_abstract: no OBS in {lef_path}")
obs = lines.index("  OBS")
layer = next((index for index in range(obs, len(lines)) if re.match(r"\s*LAYER M7 ;", lines[index])), None)
if layer is None:
    sys.exit(f"spoil_abstract: no M7 obstruction in {lef_path}")
end = layer + 1
while lines[end].split()[:1] == ["RECT"]:
    end += 1
removed = [coordinates([float(value) for value in line.split()[1:5]]) for line in lines[layer + 1:end]]
del lines[layer:end]
faults.append(f"obstruction layer M7 of the reference is missing, reference {', '.join(sorted(removed))}")

with open(spoiled_path, "w") as out:
    out.write("\n".join(lines))
with open(faults_path, "w") as out:
    out.write("\n".join(faults) + "\n")
for fault in faults:
    print(f"planted: {fault}")
