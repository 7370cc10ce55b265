#!/usr/bin/env python3
# =============================================================================
# write_floorplan.py : outline and pins of a routed DEF
# =============================================================================
"""Write the floorplan of a block, its outline and pins, from a layout DEF.

The result is what a chip's top level hands to the block: the die area and
the rows that make the core, every pin with its layer, shape and place, and
the fixed macros. Tracks, standard cells and wires are left out.
"""

import argparse
import fnmatch
import hashlib
import re
import sys

HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("floorplan")
    parser.add_argument("--macros", default="RM_IHPSG13_*", help="master name pattern of the macros")
    parser.add_argument("--origin", default="", help="what the layout is, for the file's header")
    arguments = parser.parse_args()

    with open(arguments.layout) as source:
        text = source.read()

    header = {}
    for line in text.splitlines():
        key = line.split(" ", 1)[0]
        if key in HEADER_KEYS and key not in header:
            header[key] = line
        if key == "PINS":
            break
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        sys.exit(f"write_floorplan: {arguments.layout} has no {', '.join(missing)}")

    rows = [line for line in text.splitlines() if line.startswith("ROW ")]
    if not rows:
        sys.exit(f"write_floorplan: {arguments.layout} has no rows")

    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS$", text, re.S | re.M)
    if not pins:
        sys.exit(f"write_floorplan: {arguments.layout} has no PINS section")
    declared = int(pins.group(1))
    found = len(re.findall(r"^    - ", pins.group(2), re.M))
    if found != declared:
        sys.exit(f"write_floorplan: PINS declares {declared} pins, {found} found")

    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS$", text, re.S | re.M)
    if not components:
        sys.exit(f"write_floorplan: {arguments.layout} has no COMPONENTS section")
    macros = []
    for line in components.group(1).splitlines():
        fields = line.split()
        if len(fields) > 3 and fnmatch.fnmatch(fields[2], arguments.macros):
            if "+ FIXED" not in line:
                sys.exit(f"write_floorplan: macro {fields[1]} is not fixed")
            macros.append(line)
    if not macros:
        sys.exit(f"write_floorplan: no macro matches {arguments.macros}")

    digest = hashlib.sha256(text.encode()).hexdigest()
    with open(arguments.floorplan, "w") as out:
        out.write("# Outline, pins and macros of the block, written by scripts/write_floorplan.py\n")
        if arguments.origin:
            out.write(f"# from {arguments.origin}\n")
        out.write(f"# layout DEF sha256 {digest}\n")
        for key in HEADER_KEYS:
            out.write(header[key] + "\n")
        out.write("".join(row + "\n" for row in rows))
        out.write(f"\nCOMPONENTS {len(macros)} ;\n")
        out.write("".join(line + "\n" for line in macros))
        out.write("END COMPONENTS\n")
        out.write(f"\nPINS {declared} ;\n{pins.group(2)}END PINS\n\nEND DESIGN\n")
    print(f"write_floorplan: outline, {len(rows)} rows, {declared} pins and {len(macros)} macros "
          f"written to {arguments.floorplan}")


if __name__ == "__main__":
    main()
