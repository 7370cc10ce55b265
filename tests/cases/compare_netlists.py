#!/usr/bin/env python3
# =============================================================================
# compare_netlists.py : two gate netlists must be identical
# =============================================================================
"""Compare a netlist with a reference, cell counts first, then byte for byte.

Usage: compare_netlists.py REFERENCE CANDIDATE [--name NAME]

Prints the cell count of each and every cell type whose count differs, then
'NAME: PASS' or 'NAME: FAIL ...'. The exit code is 0 on a pass only. A missing
or empty netlist fails.
"""

import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def cell_counts(path):
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", type=pathlib.Path)
    parser.add_argument("candidate", type=pathlib.Path)
    parser.add_argument("--name", default="synth_comments")
    args = parser.parse_args()

    failures = []
    counts = {}
    for label, path in (("reference", args.reference), ("candidate", args.candidate)):
        if not path.is_file():
            print(f"{args.name}: FAIL {label} netlist {path} is missing")
            sys.exit(1)
        counts[label] = cell_counts(path)
        print(f"{label:10s} {sum(counts[label].values()):7d} cells  {path}")
        if not counts[label]:
            failures.append(f"{label} netlist holds no cells")

    reference, candidate = counts["reference"], counts["candidate"]
    for cell in sorted(set(reference) | set(candidate)):
        if reference[cell] != candidate[cell]:
            print(f"  {cell:36s} {reference[cell]:7d} {candidate[cell]:7d}")
    if reference != candidate:
        difference = sum(candidate.values()) - sum(reference.values())
        failures.append(f"cell counts differ ({difference:+d} cells)")
    elif args.reference.read_bytes() != args.candidate.read_bytes():
        failures.append("same cell counts, but the netlists differ")

    if failures:
        print(f"{args.name}: FAIL " + "; ".join(failures))
        sys.exit(1)
    print(f"{args.name}: PASS the netlists are identical")


if __name__ == "__main__":
    main()
