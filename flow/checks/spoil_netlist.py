#!/usr/bin/env python3
"""Spoiled netlist for netlist_diff.py: the inverter on an output becomes a buffer.

Usage: spoil_netlist.py NETLIST OUTPUT_BIT SPOILED
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, bit, spoiled = sys.argv[1:]
    text = open(source).read()
    pattern = re.compile(r"(\n\s*)INV(x\w+?)(_ASAP7_75t_\w+)(\s+\S+\s*\(\s*\.A\([^)]*\)\s*,\s*\.Y\(" + re.escape(bit) + r"\)\s*\);)")
    found = pattern.search(text)
    if not found:
        sys.exit(f"spoil_netlist: no inverter drives {bit} in {source}")
    text = text[:found.start()] + f"{found.group(1)}BUFx2{found.group(3)}{found.group(4)}" + text[found.end():]
    open(spoiled, "w").write(text)
    print(f"spoil_netlist: the inverter on {bit} is a BUFx2 in {spoiled}")


if __name__ == "__main__":
    main()
