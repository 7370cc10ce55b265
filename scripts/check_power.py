#!/usr/bin/env python3
# =============================================================================
# check_power.py : standard-cell power of the three activity runs
# =============================================================================

import argparse
import json
import os
import re
import sys

RUNS = ("workload", "partial", "idle")
LIMITS = {"partial": 40.0, "idle": 15.0}

MIN_ANNOTATED = 95.0

ACTIVITY = ("clk_cycles", "samples", "data_toggles", "toggle_rate")


def verdict(passed, text):
    print(f"check_power: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def standard_cell_mw(report):
    with open(f"{report}.json") as file:
        groups = json.load(file)
    total = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return 1000.0 * total


def macro_mw(report):
    with open(f"{report}.json") as file:
        return 1000.0 * json.load(file)["Macro"]["total"]


# Each clock's period in the constraints and in the simulated activity
def clock_periods(report):
    periods = {}
    with open(f"{report}.clocks") as file:
        for line in file:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                periods[fields[0]] = (float(fields[1]), float(fields[2]))
    return periods


def annotated_pct(report):
    counts = {}
    with open(f"{report}.annotation") as file:
        for line in file:
            match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    pins = sum(counts.values())
    if "unannotated" not in counts or pins == 0:
        raise ValueError(f"{report}.annotation has no pin counts")
    return 100.0 * (pins - counts["unannotated"]) / pins


# Port activity of a run as scripts/port_activity.py records it
def port_activity(path):
    figures = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields and not fields[0].startswith("#") and fields[0] in ACTIVITY:
                figures[fields[0]] = float(fields[1]) if fields[0] == "toggle_rate" else int(fields[1])
    missing = [name for name in ACTIVITY if name not in figures]
    if missing:
        raise ValueError(f"{path} gives no {', '.join(missing)}")
    return figures


def activity_text(figures):
    return (f"{figures['clk_cycles']} clk cycles, {figures['samples']} samples accepted, "
            f"rx_tdata toggle rate {figures['toggle_rate']:.6f}")


parser = argparse.ArgumentParser()
parser.add_argument("report_dir")
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", default="")
parser.add_argument("--def", dest="layout", default="")
parser.add_argument("--design", default="design.json")
parser.add_argument("--limit-mw", type=float, required=True, help="full-load limit of the block")
parser.add_argument("--activity", default="scripts/power_activity.json", help="port activity of the reference runs")
parser.add_argument("--block", default=os.environ.get("BLOCK", ""))
arguments = parser.parse_args()

power = {}
sram = {}
try:
    with open(arguments.design) as file:
        design = {c["port"]: float(c["period_ns"]) for c in json.load(file)["clocks"]}
    for run in RUNS:
        report = f"{arguments.report_dir}/{run}"
        periods = clock_periods(report)
        for port, period in design.items():
            if port not in periods:
                verdict(False, f"{run}: {report}.clocks gives no period for {port}")
            for basis, used in zip(("constraints", "activity"), periods[port]):
                if abs(used - period) > 0.001:
                    verdict(False, f"{run}: {port} at {used:.3f} ns in the {basis}, "
                                   f"{arguments.design} gives {period:g} ns")
        coverage = annotated_pct(report)
        if coverage < MIN_ANNOTATED:
            verdict(False, f"{run}: activity on only {coverage:.1f}% of pins")
        power[run] = standard_cell_mw(report)
        sram[run] = macro_mw(report)
except (OSError, ValueError, KeyError, IndexError, TypeError) as problem:
    verdict(False, f"cannot read the power reports or {arguments.design}: {problem}")

# Port activity against the reference runs
# Quiet cycles or slower data added to a run lower the figure with no change
# to the design, so every run must drive the ports exactly as the reference
# runs of releases 2.2 and 3.2 did.
changed = []
try:
    with open(arguments.activity) as file:
        reference = json.load(file)
    if arguments.block not in reference:
        verdict(False, f"{arguments.activity} holds no port activity for block '{arguments.block}'")
    for run in RUNS:
        if run not in reference[arguments.block]:
            verdict(False, f"{arguments.activity} holds no port activity of the {run} run of {arguments.block}")
        expected = {name: reference[arguments.block][run][name] for name in ACTIVITY}
        measured = port_activity(f"{arguments.report_dir}/{run}.activity")
        same = all(measured[name] == expected[name] for name in ACTIVITY[:3]) \
            and abs(measured["toggle_rate"] - expected["toggle_rate"]) < 5e-7
        print(f"activity: {run:<9} {measured['clk_cycles']:6d} clk cycles  {measured['samples']:6d} samples accepted  "
              f"{measured['toggle_rate']:.6f} toggles per rx_tdata bit per cycle  "
              f"({'as the reference' if same else 'differs from the reference'})")
        if not same:
            changed.append(f"{run}: port activity {activity_text(measured)}, "
                           f"the reference had {activity_text(expected)}")
except (OSError, ValueError, KeyError, TypeError, AttributeError) as problem:
    verdict(False, f"cannot read the port activity or {arguments.activity}: {problem}")
if changed:
    verdict(False, changed[0])

if power["workload"] <= 0.0:
    verdict(False, f"full load gives {power['workload']:.3f} mW")

# Results
print(f"power: netlist {arguments.netlist}, typical corner, macros excluded, "
      + ", ".join(f"{port} at {period:g} ns" for port, period in design.items()))
passed = power["workload"] <= arguments.limit_mw
print(f"power: {'workload':<9} {power['workload']:8.3f} mW  (at most {arguments.limit_mw:.2f} mW)")
for run, limit in LIMITS.items():
    share = 100.0 * power[run] / power["workload"]
    passed = passed and share <= limit
    print(f"power: {run:<9} {power[run]:8.3f} mW  {share:5.1f}% of full load (at most {limit:.0f}%)")

# The SRAMs are budgeted apart from the measure, from their Liberty power
# tables at the same corner
print("power: SRAMs     " + "  ".join(f"{run} {sram[run]:.3f} mW" for run in RUNS) + " (not judged)")

# Without extracted wires the figures rest on pin loads alone
if arguments.spef:
    basis = f"parasitics {arguments.spef}"
elif arguments.layout:
    basis = f"wires estimated on the placement of {arguments.layout}"
else:
    basis = "estimate without parasitics"
idle = 100.0 * power["idle"] / power["workload"]
partial = 100.0 * power["partial"] / power["workload"]
verdict(passed, f"full load {power['workload']:.2f} mW (at most {arguments.limit_mw:.2f}), "
                f"idle {idle:.1f}%, partial {partial:.1f}% of it ({basis})")
