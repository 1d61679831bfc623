"""Compare two abstracts of bpu: abstract_compare.py LEF REFERENCE_LEF"""

import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


def fail_to_read(path, reason):
    print(f"abstract_compare: FAIL cannot read {path}: {reason}")
    sys.exit(1)


def number(path, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        fail_to_read(path, f"'{word}' is not a number")


def until(words, at, token, path):
    """Index of the next token at or after at."""
    try:
        return words.index(token, at)
    except ValueError:
        fail_to_read(path, f"no '{token}' after word {at}")


def shapes(words, path):
    """Layer and coordinates of each RECT and POLYGON in a PORT or OBS body."""
    found = []
    layer = None
    at = 0
    while at < len(words):
        end = until(words, at, ";", path)
        statement = words[at:end]
        at = end + 1
        if not statement:
            continue
        if statement[0] == "LAYER":
            layer = statement[1]
            continue
        if statement[0] not in ("RECT", "POLYGON"):
            if statement[0] == "VIA":
                fail_to_read(path, "a VIA in a pin or obstruction is not compared")
            continue
        if layer is None:
            fail_to_read(path, f"{statement[0]} before any LAYER")
        values = statement[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        values = [number(path, value) for value in values]
        if statement[0] == "RECT":
            if len(values) != 4:
                fail_to_read(path, f"RECT with {len(values)} numbers")
            x_low, x_high = sorted(values[0::2])
            y_low, y_high = sorted(values[1::2])
            values = [x_low, y_low, x_high, y_high]
        found.append((layer, tuple(values)))
    return found


def read_abstract(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail_to_read(path, error.strerror)
    words = re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()

    # The one macro
    starts = [index for index, word in enumerate(words) if word == "MACRO"]
    if len(starts) != 1:
        fail_to_read(path, f"{len(starts)} macros, not one")
    name = words[starts[0] + 1]
    at = starts[0] + 2
    abstract = {"name": name, "size": None, "pins": {}, "obstructions": []}
    while True:
        if at >= len(words):
            fail_to_read(path, f"no END {name}")
        word = words[at]
        if word == "END" and words[at + 1:at + 2] == [name]:
            break

        # Pins
        if word == "PIN":
            pin = words[at + 1]
            end = at + 2
            while words[end:end + 2] != ["END", pin]:
                end += 1
                if end >= len(words):
                    fail_to_read(path, f"no END {pin}")
            body = words[at + 2:end]
            at = end + 2
            if pin in abstract["pins"]:
                fail_to_read(path, f"pin {pin} stands twice")
            entry = {"direction": None, "use": "SIGNAL", "shapes": []}
            inner = 0
            while inner < len(body):
                if body[inner] == "PORT":
                    close = until(body, inner, "END", path)
                    entry["shapes"] += shapes(body[inner + 1:close], path)
                    inner = close + 1
                    continue
                close = until(body, inner, ";", path)
                if body[inner] == "DIRECTION":
                    entry["direction"] = " ".join(body[inner + 1:close])
                elif body[inner] == "USE":
                    entry["use"] = body[inner + 1]
                inner = close + 1
            abstract["pins"][pin] = entry
            continue

        # Obstructions
        if word == "OBS":
            end = until(words, at, "END", path)
            abstract["obstructions"] += shapes(words[at + 1:end], path)
            at = end + 1
            continue

        # Size, and statements that are not compared
        end = until(words, at, ";", path)
        if word == "SIZE":
            if len(words[at:end]) != 4 or words[at + 2] != "BY":
                fail_to_read(path, "SIZE is not 'SIZE width BY height'")
            abstract["size"] = (number(path, words[at + 1]), number(path, words[at + 3]))
        at = end + 1
    if abstract["size"] is None:
        fail_to_read(path, f"macro {name} has no SIZE")
    return abstract


def coordinates(values):
    return "(" + " ".join(f"{value:.3f}" for value in values) + ")"


def listed(found, with_layer=True):
    if not found:
        return "none"
    return ", ".join((f"{layer} " if with_layer else "") + coordinates(values)
                     for layer, values in sorted(found.elements()))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: abstract_compare.py LEF REFERENCE_LEF")
    lef_path, reference_path = sys.argv[1:3]
    new = read_abstract(lef_path)
    reference = read_abstract(reference_path)
    failures = []

    # Macro and size
    if new["name"] != reference["name"]:
        failures.append(f"macro {new['name']}, reference {reference['name']}")
    if new["size"] != reference["size"]:
        failures.append("size {:.3f} x {:.3f} um, reference {:.3f} x {:.3f} um".format(
            *new["size"], *reference["size"]))

    # Pins
    for pin in sorted(set(new["pins"]) | set(reference["pins"])):
        if pin not in new["pins"]:
            failures.append(f"pin {pin} of the reference is missing")
            continue
        if pin not in reference["pins"]:
            failures.append(f"pin {pin} is not in the reference")
            continue
        ours, theirs = new["pins"][pin], reference["pins"][pin]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                failures.append(f"pin {pin} {key} {ours[key]}, reference {theirs[key]}")
        ours_shapes, their_shapes = Counter(ours["shapes"]), Counter(theirs["shapes"])
        if ours_shapes != their_shapes:
            failures.append(f"pin {pin} shapes {listed(ours_shapes - their_shapes)}, "
                            f"reference {listed(their_shapes - ours_shapes)}")

    # Obstructions, layer by layer
    new_layers = {layer for layer, _ in new["obstructions"]}
    reference_layers = {layer for layer, _ in reference["obstructions"]}
    for layer in sorted(new_layers | reference_layers):
        ours = Counter(shape for shape in new["obstructions"] if shape[0] == layer)
        theirs = Counter(shape for shape in reference["obstructions"] if shape[0] == layer)
        if layer not in new_layers:
            failures.append(f"obstruction layer {layer} of the reference is missing, "
                            f"reference {listed(theirs, False)}")
        elif layer not in reference_layers:
            failures.append(f"obstruction layer {layer} is not in the reference, {listed(ours, False)}")
        elif ours != theirs:
            failures.append(f"obstructions on {layer} {listed(ours - theirs, False)}, "
                            f"reference {listed(theirs - ours, False)}")

    for failure in failures:
        print(f"abstract_compare: FAIL {failure}")
    if failures:
        print(f"abstract_compare: FAIL {len(failures)} differences")
        sys.exit(1)
    width, height = new["size"]
    print(f"abstract_compare: PASS {new['name']} {width:.3f} x {height:.3f} um, {len(new['pins'])} pins "
          f"and {len(new_layers)} obstruction layers ({len(new['obstructions'])} rectangles) "
          f"as in {reference_path}")


if __name__ == "__main__":
    main()
