"""A fast view with one slow arc, for lib_corners.py: SLOW_LIB FAST_LIB SPOILED_LIB FAULTS_TXT

The request port's ready output gets the slow view's clock-to-output rise
table, as a fast view written with both corners loaded would.
"""

import re
import sys

slow_path, fast_path, spoiled_path, faults_path = sys.argv[1:5]
PIN = "req_ready"


def rise_values(text, path):
    """Span of the values(...) of the first cell_rise in the pin's block."""
    pin = re.search(r'pin\s*\(\s*"?' + PIN + r'"?\s*\)\s*\{', text)
    if not pin:
        sys.exit(f"spoil_lib: no pin {PIN} in {path}")
    rise = re.compile(r"cell_rise\s*\([^)]*\)\s*\{[^}]*?(values\s*\([^)]*\))", re.S).search(text, pin.end())
    if not rise:
        sys.exit(f"spoil_lib: no cell_rise on {PIN} in {path}")
    return rise.span(1)


with open(slow_path) as source:
    slow = source.read()
with open(fast_path) as source:
    fast = source.read()
start, end = rise_values(slow, slow_path)
slow_values = slow[start:end]
start, end = rise_values(fast, fast_path)
if fast[start:end] == slow_values:
    sys.exit(f"spoil_lib: {PIN}'s rise table is already the slow one in {fast_path}")
with open(spoiled_path, "w") as out:
    out.write(fast[:start] + slow_values + fast[end:])
fault = f"{PIN} cell_rise from core_clk (rising_edge)"
with open(faults_path, "w") as out:
    out.write(fault + "\n")
print(f"planted: {fault} carries the slow view's table")
