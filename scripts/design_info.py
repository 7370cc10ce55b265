#!/usr/bin/env python3
# =============================================================================
# design_info.py : fields of a design file for make
# =============================================================================
"""Print one field of a design file (design.json or design_wide.json).

    design_info.py DESIGN top|files|defines|bench-defines|period CLOCK
"""

import json
import sys


def defines(entries):
    # A list of NAME=VALUE strings or a table of NAME to VALUE
    if entries is None:
        return []
    if isinstance(entries, dict):
        return [f"{name}={value}" for name, value in entries.items()]
    return [str(entry) for entry in entries]


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    with open(argv[1]) as file:
        design = json.load(file)
    field = argv[2]
    if field == "top":
        print(design["top"])
    elif field == "files":
        print(" ".join(design["files"]))
    elif field == "defines":
        print(" ".join(defines(design.get("defines"))))
    elif field == "bench-defines":
        print(" ".join(defines(design["bench"].get("defines"))))
    elif field == "period" and len(argv) == 4:
        periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == argv[3]]
        if not periods:
            sys.exit(f"design_info: {argv[1]} gives no period for {argv[3]}")
        print(periods[0])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
