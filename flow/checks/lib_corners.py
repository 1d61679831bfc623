"""Check that the fast Liberty view of bpu is faster than the slow one.

Usage: lib_corners.py SLOW_LIB FAST_LIB

With both corners loaded in one session, a timing model writer gives the
fast view the slow corner's clock-to-output, which hides hold misses at a
top. flow/views.tcl writes each corner in a session of its own; this check
reads the two views back and fails where that did not hold: every delay
table (cell_rise, cell_fall) of every arc in the fast view must lie below
the same table of the slow view at every index, and both views must have
the same pins and arcs on the same indices.
"""

import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")


def blocks(text, keyword):
    """(argument, body) of each `keyword(argument) { body }` at any depth."""
    found = []
    for match in re.finditer(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        at = match.end()
        while depth:
            if at >= len(text):
                raise ValueError(f"unclosed {keyword}({match.group(1)})")
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        found.append((match.group(1).strip().strip('"'), text[match.end():at - 1]))
    return found


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def numbers(body, name):
    match = re.search(r"\b" + name + r"\s*\(([^)]*)\)", body)
    if not match:
        return None
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", match.group(1))]


def arcs(path):
    """{(pin, related_pin, timing_type, table): (index_1, values)} of a view."""
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    cells = blocks(text, "cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected 1")
    table = {}
    pins = blocks(cells[0][1], "pin")
    if not pins:
        raise ValueError(f"{path}: no pins")
    for pin, pin_body in pins:
        for _, timing in blocks(pin_body, "timing"):
            related = attribute(timing, "related_pin")
            kind = attribute(timing, "timing_type") or "combinational"
            for name in DELAY_TABLES:
                for _, body in blocks(timing, name):
                    values = numbers(body, "values")
                    if not values:
                        raise ValueError(f"{path}: {pin} {name} from {related} has no values")
                    key = (pin, related, kind, name)
                    if key in table:
                        raise ValueError(f"{path}: {pin} has two {kind} {name} arcs from {related}")
                    table[key] = (numbers(body, "index_1"), values)
    return {pin for pin, _ in pins}, table


def main():
    slow_path, fast_path = sys.argv[1:3]
    failures = []
    try:
        slow_pins, slow = arcs(slow_path)
        fast_pins, fast = arcs(fast_path)
    except (OSError, ValueError) as error:
        print(f"lib_corners: FAIL {error}")
        sys.exit(1)
    if slow_pins != fast_pins:
        failures.append(f"pins differ: {sorted(slow_pins ^ fast_pins)[:5]}")
    for key in sorted(set(slow) ^ set(fast)):
        failures.append(f"arc {' '.join(map(str, key))} is in one view only")
    if not slow:
        failures.append("no delay arcs in the slow view")
    ratios = []
    for key in sorted(set(slow) & set(fast)):
        (slow_index, slow_values), (fast_index, fast_values) = slow[key], fast[key]
        pin, related, kind, name = key
        if slow_index != fast_index or len(slow_values) != len(fast_values):
            failures.append(f"{pin} {name} from {related} ({kind}): the views' indices differ")
            continue
        worst = max(f / s for f, s in zip(fast_values, slow_values))
        ratios.append(worst)
        if any(f >= s for f, s in zip(fast_values, slow_values)):
            failures.append(f"{pin} {name} from {related} ({kind}): fast {fast_values[0]:.1f} ps "
                            f"not below slow {slow_values[0]:.1f} ps")
    for failure in failures:
        print(f"lib_corners: FAIL {failure}")
    if failures:
        print(f"lib_corners: FAIL {len(failures)} failures")
        sys.exit(1)
    print(f"lib_corners: PASS {len(ratios)} delay tables on {len(slow_pins)} pins, "
          f"fast at most {max(ratios):.3f} of slow")


if __name__ == "__main__":
    main()
