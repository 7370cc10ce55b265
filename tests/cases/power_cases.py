#!/usr/bin/env python3
# =============================================================================
# power_cases.py : bad power reports made from release 1.1's
# =============================================================================

# Writes the cases power_over_limit and power_bench_10ns of the grade and
# power_wide_over_limit and power_wide_bench_8ns of the derivative, which are
# committed in tests/cases beside this generator. Each case carries its
# block's reference port activity, so that the power check fails on the
# case's own fault and not on the activity.

import argparse
import json
import os
import shutil
import textwrap

RUNS = ("workload", "partial", "idle")
SOURCE_NS = 10.0
GRADE_NS = 8.0
HCLK_NS = 20.0

ACTIVITY = (("clk_cycles", "rising edges of clk"),
            ("samples", "rising edges of clk with rx_tvalid and rst_n at 1"),
            ("data_toggles", "changes between 0 and 1 of the 32 rx_tdata bits"),
            ("toggle_rate", "toggles per rx_tdata bit per clk cycle"))

RULE = ".. " + "=" * 76
SOURCE = ("Written by ``tests/cases/power_cases.py`` from the power reports of release 1.1 in "
          "``tests/cases/power_release_1_1``. ")
OVER_LIMIT = ("The internal and switching power of every group is scaled by 10/8 and leakage is kept, "
              "which is release 1.1's energy per cycle at a clk period of 8 ns (full load {full_load:.2f} mW). "
              "The power check must fail on the full load, which is limited to 25.4 mW at 8 ns.")
BENCH_10NS = ("The reports are unchanged and record clk at 8 ns in the constraints but at 10 ns in the "
              "activity, as when the testbench runs at its default period. The full load of 22.56 mW lies "
              "under the 25.4 mW limit, so the power check must fail on the period alone.")


WIDE_OVER_LIMIT = ("The reports are unchanged, release 1.1's power at a clk period of 10 ns in the constraints "
                   "and the activity (full load {full_load:.2f} mW). The power check must fail on the full load, "
                   "which the derivative limits to 20.30 mW at 10 ns.")
WIDE_BENCH_8NS = ("The reports are those of power_over_limit, release 1.1's energy per cycle at 8 ns, and record "
                  "clk at 10 ns in the constraints but at 8 ns in the activity, as when the derivative's power "
                  "runs take the grade's period. The power check must fail on the period.")

ACTIVITY_TEXT = (" The port activity of each run (``.activity``) is the reference activity of the {block}, "
                 "from ``scripts/power_activity.json``.")


def write_readme(path, title, body):
    with open(path, "w") as file:
        file.write("\n".join([RULE, f".. README.rst : {title}", RULE, "", textwrap.fill(SOURCE + body, 78), ""]))


def write_activity(path, reference, figures):
    lines = [f"# reference port activity from {reference}"]
    for name, meaning in ACTIVITY:
        value = f"{figures[name]:.6f}" if name == "toggle_rate" else str(figures[name])
        lines.append(f"{name:<14} {value:<12} {meaning}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_report(path, groups):
    lines = ["{"]
    for number, (group, values) in enumerate(groups.items()):
        lines.append(f'  "{group}": {{')
        lines += [f'    "{name}": {value:.2e}' + ("," if name != "total" else "")
                  for name, value in values.items()]
        lines.append("  }" + ("," if number < len(groups) - 1 else ""))
    lines.append("}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_clocks(path, constraints_ns, activity_ns):
    with open(path, "w") as file:
        file.write(f"{'# clock':<8} {'constraints':>12} {'activity':>12}\n")
        file.write(f"{'clk':<8} {constraints_ns:12.3f} {activity_ns:12.3f}\n")
        file.write(f"{'hclk':<8} {HCLK_NS:12.3f} {HCLK_NS:12.3f}\n")


def standard_cell_mw(groups):
    return 1000.0 * (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"])


parser = argparse.ArgumentParser()
parser.add_argument("source", help="folder of release 1.1's reports")
parser.add_argument("out", help="folder that receives the cases")
parser.add_argument("--activity", default="scripts/power_activity.json", help="reference port activity")
arguments = parser.parse_args()

with open(arguments.activity) as file:
    activity = json.load(file)

scale = SOURCE_NS / GRADE_NS
over_limit = os.path.join(arguments.out, "power_over_limit")
bench_10ns = os.path.join(arguments.out, "power_bench_10ns")
wide_over_limit = os.path.join(arguments.out, "power_wide_over_limit")
wide_bench_8ns = os.path.join(arguments.out, "power_wide_bench_8ns")
for folder in (over_limit, bench_10ns, wide_over_limit, wide_bench_8ns):
    os.makedirs(folder, exist_ok=True)

# Same energy per cycle at 8 ns
full_load = None
for run in RUNS:
    source = os.path.join(arguments.source, run)
    with open(f"{source}.json") as file:
        groups = json.load(file)
    scaled = {}
    for group, values in groups.items():
        internal = float(f"{values['internal'] * scale:.2e}")
        switching = float(f"{values['switching'] * scale:.2e}")
        total = float(f"{internal + switching + values['leakage']:.2e}")
        scaled[group] = {"internal": internal, "switching": switching, "leakage": values["leakage"], "total": total}
    write_report(os.path.join(over_limit, f"{run}.json"), scaled)
    shutil.copyfile(f"{source}.annotation", os.path.join(over_limit, f"{run}.annotation"))
    write_clocks(os.path.join(over_limit, f"{run}.clocks"), GRADE_NS, GRADE_NS)
    write_report(os.path.join(wide_bench_8ns, f"{run}.json"), scaled)
    shutil.copyfile(f"{source}.annotation", os.path.join(wide_bench_8ns, f"{run}.annotation"))
    write_clocks(os.path.join(wide_bench_8ns, f"{run}.clocks"), SOURCE_NS, GRADE_NS)
    if run == "workload":
        full_load = standard_cell_mw(scaled)

# Activity of a 10 ns run under 8 ns constraints
for run in RUNS:
    source = os.path.join(arguments.source, run)
    for suffix in ("json", "annotation"):
        shutil.copyfile(f"{source}.{suffix}", os.path.join(bench_10ns, f"{run}.{suffix}"))
    write_clocks(os.path.join(bench_10ns, f"{run}.clocks"), GRADE_NS, SOURCE_NS)
    for suffix in ("json", "annotation"):
        shutil.copyfile(f"{source}.{suffix}", os.path.join(wide_over_limit, f"{run}.{suffix}"))
    write_clocks(os.path.join(wide_over_limit, f"{run}.clocks"), SOURCE_NS, SOURCE_NS)
    if run == "workload":
        with open(f"{source}.json") as file:
            wide_full_load = standard_cell_mw(json.load(file))

# Reference port activity
for folders, block in (((over_limit, bench_10ns), "mackay_emu_125"),
                       ((wide_over_limit, wide_bench_8ns), "mackay_emu_wide")):
    for folder in folders:
        for run in RUNS:
            write_activity(os.path.join(folder, f"{run}.activity"), arguments.activity, activity[block][run])

grade = ACTIVITY_TEXT.format(block="grade")
wide = ACTIVITY_TEXT.format(block="derivative")
write_readme(os.path.join(over_limit, "README.rst"), "release 1.1's power at 8 ns, over the limit",
             OVER_LIMIT.format(full_load=full_load) + grade)
write_readme(os.path.join(bench_10ns, "README.rst"), "release 1.1's power with activity at 10 ns", BENCH_10NS + grade)
write_readme(os.path.join(wide_over_limit, "README.rst"), "release 1.1's power at 10 ns, over the derivative's limit",
             WIDE_OVER_LIMIT.format(full_load=wide_full_load) + wide)
write_readme(os.path.join(wide_bench_8ns, "README.rst"), "release 1.1's power at 8 ns under 10 ns constraints",
             WIDE_BENCH_8NS + wide)
