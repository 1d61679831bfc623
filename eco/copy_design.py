#!/usr/bin/env python3
"""Write the design description of a patched copy of the project.

Usage: copy_design.py DESIGN_JSON COPY_DIR > COPY_DIR/design.json

Sign-off runs every tool from the project's root, so the copy's RTL, bench,
data and model are named by paths under COPY_DIR, and each bench run gets
+cases=COPY_DIR/tests/cases/, which the patched bench reads its traces from
(the released bench reads tests/cases/ at the root). The specification and
the flow settings stay the project's.
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        return f"{copy_dir}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = f"+cases={copy_dir}/tests/cases/"
    bench["plusargs"] = [f"{args} {cases}" for args in bench["plusargs"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
