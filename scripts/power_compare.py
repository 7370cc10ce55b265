#!/usr/bin/env python3
# =============================================================================
# power_compare.py : power splits of several layouts at one clk period
# =============================================================================

# Each split (scripts/power_split.py --json) is brought to the period given:
# the internal and switching power of the clk domain scale with the period
# ratio, leakage and the hclk domain (50 MHz in every block) stay.

import argparse
import json
import sys

KINDS = ("flops", "clock gates", "clock-tree buffers", "repair buffers", "hold buffers",
         "reset-tree buffers", "other buffers and inverters", "logic", "tie cells", "spare cells")


def load(argument, period):
    label, _, path = argument.partition("=")
    if not path:
        sys.exit(f"power_compare: FAIL give LABEL=FILE, not {argument}")
    with open(path) as file:
        split = json.load(file)
    return label, split, split["period_ns"] / period


def at_period(row, scale, domain="clk"):
    internal, switching, leakage = row
    factor = scale if domain == "clk" else 1.0
    return internal * factor + switching * factor + leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("splits", nargs="+", help="LABEL=split.json, the last is compared with the others")
    parser.add_argument("--period", type=float, default=10.0)
    arguments = parser.parse_args()
    splits = [load(argument, arguments.period) for argument in arguments.splits]
    labels = [label for label, _, _ in splits]
    width = max(10, *(len(label) + 2 for label in labels))

    def line(name, values):
        subject = values[-1]
        text = f"{name:<32}" + "".join(f"{value:>{width}.3f}" for value in values)
        text += "".join(f"{subject - value:>+{width}.3f}" for value in values[:-1])
        print(text)

    heading = f"{'':<32}" + "".join(f"{label:>{width}}" for label in labels) + \
        "".join(f"{'-' + label:>{width}}" for label in labels[:-1])
    print(f"Full-load power at a clk period of {arguments.period:g} ns (mW); -X: {labels[-1]} less X")
    print()
    print("By kind of cell")
    print(heading)
    for domain in ("clk", "hclk", "none"):
        totals = [0.0] * len(splits)
        for kind in KINDS:
            key = f"{domain}:{kind}"
            if not any(key in split["kinds"] for _, split, _ in splits):
                continue
            values = []
            for number, (_, split, scale) in enumerate(splits):
                row = split["kinds"].get(key, [0, 0, 0.0, 0.0, 0.0])
                values.append(at_period(row[2:5], scale, domain))
                totals[number] += values[-1]
            line(f"{domain} {kind}", values)
        line(f"{domain} sum", totals)
    line("standard cells", [sum(at_period(row[2:5], scale, key.split(":")[0])
                                for key, row in split["kinds"].items()) for _, split, scale in splits])

    print()
    print("By unit: named registers and clock gates, logic attributed by fan-out")
    print(heading)
    units = sorted({unit for _, split, _ in splits for unit in split["units"]})
    for unit in units:
        for part in ("named", "logic"):
            values = []
            for _, split, scale in splits:
                row = split["units"].get(unit, {}).get(part, [0, 0, 0.0, 0.0, 0.0, 0.0])
                domain = "hclk" if unit == "u_ahb_regs" else "clk"
                values.append(at_period(row[3:6], scale, domain))
            line(f"{unit} {part}", values)
    for name in ("clock-tree buffers", "repair buffers", "hold buffers", "reset-tree buffers", "spare cells"):
        values = []
        for _, split, scale in splits:
            row = split["apart"].get(name, [0, 0, 0.0, 0.0, 0.0, 0.0])
            values.append(at_period(row[3:6], scale))
        line(name, values)

    print()
    print("Cells, flops and area (um2) by unit, named and attributed together")
    print(f"{'':<32}" + "".join(f"{label:>{3 * width}}" for label in labels))
    for unit in units:
        text = f"{unit:<32}"
        for _, split, _ in splits:
            parts = split["units"].get(unit, {})
            cells = sum(parts.get(part, [0])[0] for part in ("named", "logic"))
            flops = sum(parts.get(part, [0, 0])[1] for part in ("named", "logic"))
            area = sum(parts.get(part, [0, 0, 0.0])[2] for part in ("named", "logic"))
            text += f"{cells:>{width}}{flops:>{width}}{area:>{width}.0f}"
        print(text)

    print()
    print("Nets driven by each unit: wire pF, pin pF, toggles per net per clk cycle")
    print(f"{'':<32}" + "".join(f"{label:>{3 * width}}" for label in labels))
    names = sorted({name for _, split, _ in splits for name in split.get("nets", {})})
    for name in names:
        text = f"{name:<32}"
        for _, split, _ in splits:
            row = split.get("nets", {}).get(name, [0, 0.0, 0.0, 0.0])
            mean = row[3] / row[0] if row[0] else 0.0
            text += f"{row[1]:>{width}.2f}{row[2]:>{width}.2f}{mean:>{width}.4f}"
        print(text)


main()
