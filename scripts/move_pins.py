#!/usr/bin/env python3
# =============================================================================
# move_pins.py : a floorplan's signal pins placed on a new outline
# =============================================================================
"""Place the signal pins of one block's floorplan on another outline.

Each pin keeps its edge, layer and shape. The pins of an edge keep their
order and pitch, and the group is centred on the middle of that edge of the
new outline, to the nearest whole track. The result holds the header, the outline and the pins, which is
what the layout's pin step reads.
"""

import argparse
import re
import sys


def edge_of(x, y, width, height, reach):
    if x <= reach:
        return "W"
    if x >= width - reach:
        return "E"
    if y <= reach:
        return "S"
    if y >= height - reach:
        return "N"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("target")
    parser.add_argument("--design", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pitch", nargs=2, type=float, default=(0.48, 0.42), metavar=("X", "Y"),
                        help="track pitch across the north and south edges and across the west and east ones")
    arguments = parser.parse_args()

    with open(arguments.floorplan) as file:
        text = file.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS$", text, re.S | re.M)
    if not (units and die and pins):
        sys.exit(f"move_pins: {arguments.floorplan} lacks UNITS, a DIEAREA from the origin or PINS")
    dbu = int(units.group(1))
    width, height = int(die.group(1)), int(die.group(2))
    new_width = round(arguments.die[0] * dbu)
    new_height = round(arguments.die[1] * dbu)

    entries = ["    - " + entry for entry in pins.group(1).split("    - ")[1:]]
    place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
    edges = {}
    for entry in entries:
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        found = place.search(entry)
        if not found:
            sys.exit(f"move_pins: no place in {entry.splitlines()[0]}")
        x, y = int(found.group(2)), int(found.group(3))
        edge = edge_of(x, y, width, height, 20 * dbu)
        if edge is None:
            sys.exit(f"move_pins: {entry.split()[1]} lies on no edge")
        edges.setdefault(edge, []).append((entry, x, y))

    moved = []
    for edge, group in edges.items():
        along = [y if edge in "WE" else x for _, x, y in group]
        pitch = round((arguments.pitch[1] if edge in "WE" else arguments.pitch[0]) * dbu)
        shift = (new_height if edge in "WE" else new_width) // 2 - (min(along) + max(along)) // 2
        shift = round(shift / pitch) * pitch
        for entry, x, y in group:
            if edge == "W":
                new = (x, y + shift)
            elif edge == "E":
                new = (x + new_width - width, y + shift)
            elif edge == "S":
                new = (x + shift, y)
            else:
                new = (x + shift, y + new_height - height)
            found = place.search(entry)
            moved.append(entry[:found.start()]
                         + f"+ {found.group(1)} ( {new[0]} {new[1]} ) {found.group(4)} ;"
                         + entry[found.end():])
        print(f"move_pins: {len(group):4d} pins on the {edge} edge, moved by {shift / dbu:.3f} um along it")

    with open(arguments.target, "w") as file:
        file.write(f"# Pins of {arguments.design}, written by scripts/move_pins.py from\n")
        file.write(f"# {arguments.floorplan}: each edge's pins in the same order and pitch,\n")
        file.write("# centred on the edge of the new outline\n")
        for key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS"):
            file.write(re.search(rf"^{key} .*$", text, re.M).group(0) + "\n")
        file.write(f"DESIGN {arguments.design} ;\n")
        file.write(f"UNITS DISTANCE MICRONS {dbu} ;\n")
        file.write(f"DIEAREA ( 0 0 ) ( {new_width} {new_height} ) ;\n\n")
        file.write(f"PINS {len(moved)} ;\n")
        for entry in moved:
            file.write(entry.rstrip("\n") + "\n")
        file.write("END PINS\n\nEND DESIGN\n")


if __name__ == "__main__":
    main()
