#!/usr/bin/env python3
# =============================================================================
# view_figures.py : integration figures read from the hand-off views
# =============================================================================

import argparse
import itertools
import os
import re
import sys
from collections import Counter, defaultdict

GROUPS = ("rx_", "tg_", "rc_", "ahb_", "scan_", "clk", "hclk", "rst_n")

# Port groups of the functional constraints whose budgets are reported
BUDGET_GROUPS = ("receiver", "timing_gen", "ahb_in", "range_comp", "ahb_out")

INDEXES = {"input_net_transition": "transition {:g} ns", "related_pin_transition": "clock transition {:g} ns",
           "constrained_pin_transition": "data transition {:g} ns", "total_output_net_capacitance": "load {:g} pF"}

STATEMENT = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]+?)\s*;'
                       r'|(\w+)\s*\(([^)]*)\)\s*;?)')

report = []
mismatches = []


def fail(text):
    sys.exit(f"view_figures: FAIL {text}")


def section(title):
    report.extend(["=" * 78, title, "=" * 78, ""])


def table(title, header, rows, notes=()):
    cells = [header] + [[f"{c:.3f}" if isinstance(c, float) else str(c) for c in row] for row in rows]
    numeric = [all(re.match(r"^[-\d.]+( \([-\d.]+\))?$", row[i]) for row in cells[1:]) for i in range(len(header))]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    lines = ["  ".join(c.rjust(w) if n else c.ljust(w) for c, w, n in zip(row, widths, numeric)).rstrip()
             for row in cells]
    report.extend([title, "", lines[0], "  ".join("-" * w for w in widths)] + lines[1:] + [""])
    report.extend(list(notes) + [""] if notes else [])


def split(arguments):
    return [quoted or bare for quoted, bare in re.findall(r'"([^"]*)"|([^,\s]+)', arguments)]


def compact(names):
    buses = defaultdict(list)
    for name in names:
        base, _, bit = name.rstrip("]").partition("[")
        buses[base].append(int(bit) if bit else -1)
    parts = []
    for base, bits in sorted(buses.items()):
        for _, run in itertools.groupby(enumerate(sorted(bits, reverse=True)), lambda pair: sum(pair)):
            run = [bit for _, bit in run]
            span = f"{run[0]}:{run[-1]}" if len(run) > 1 else f"{run[0]}"
            parts.append(base if run == [-1] else f"{base}[{span}]")
    return " ".join(parts)


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(path):
    size, pins, pin, name = None, {}, None, None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split() or [""]
        try:
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name, pin = words[1], pins.setdefault(words[1], {"USE": "SIGNAL", "shapes": []})
            elif pin and words[:2] == ["END", name]:
                pin = None
            elif pin and words[0] in ("USE", "LAYER"):
                pin[words[0]] = words[1]
            elif pin and words[0] == "RECT":
                pin["shapes"].append([pin["LAYER"]] + [float(w) for w in words[-4:]])
            elif pin and words[0] == "POLYGON":
                fail(f"{path}:{number}: pin {name} has a polygon, which is not read here")
        except (IndexError, KeyError, ValueError):
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if size is None or not pins:
        fail(f"{path}: no macro SIZE or no PIN")
    return size, pins


def read_def(path):
    units, die, text = None, None, None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(w) for w in re.findall(r"-?\d+", line)]
        elif line.startswith("SPECIALNETS"):
            text = []
        elif line.startswith("END SPECIALNETS"):
            break
        elif text is not None:
            text.append(line)
    if not units or not die or not text:
        fail(f"{path}: no UNITS, DIEAREA or SPECIALNETS")

    # Each segment is a straight wire or a single via, as the grid generator writes them
    wire = re.compile(r"(\S+) (\d+)(?: \+ SHAPE (\w+))? \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$")
    via = re.compile(r"\S+ \d+(?: \+ SHAPE \w+)? \( -?\d+ -?\d+ \) \S+$")
    wires = []
    for statement in " ".join(text).split(";"):
        net = statement.split()[1] if statement.strip() else None
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", statement)[1:]:
            segment = " ".join(segment.split())
            match = wire.match(segment)
            if via.match(segment):
                continue
            if match:
                layer, wide, shape, x0, y0, x1, y1 = match.groups()
                x1, y1 = x1.replace("*", x0), y1.replace("*", y0)
            if not match or (x0 != x1 and y0 != y1):
                fail(f"{path}: special net {net}: cannot read '{segment[:90]}'")
            along = sorted(float(v) / units for v in ((x0, x1) if y0 == y1 else (y0, y1)))
            wires.append((layer, net, shape or "WIRE", float(wide) / units, "horizontal" if y0 == y1 else "vertical",
                          float(y0 if y0 == y1 else x0) / units, *along))
    return [v / units for v in die], wires


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    stack, at = [{"attrs": {}, "groups": []}], 0
    while text[at:].strip():
        match = STATEMENT.match(text, at)
        if not match or (match.group(3) and len(stack) == 1):
            fail(f"{path}: cannot read the Liberty near '{text[at:at + 60].strip()}'")
        kind, arguments, close, name, value, complex_name, complex_arguments = match.groups()
        if kind:
            stack[-1]["groups"].append({"kind": kind, "args": split(arguments), "attrs": {}, "groups": []})
            stack.append(stack[-1]["groups"][-1])
        elif close:
            stack.pop()
        elif name:
            stack[-1]["attrs"][name] = value.strip('"')
        else:
            stack[-1]["attrs"][complex_name] = split(complex_arguments)
        at = match.end()
    if len(stack) != 1 or len(stack[0]["groups"]) != 1:
        fail(f"{path}: the Liberty ends early or has more than one library")
    library = stack[0]["groups"][0]["groups"]
    cells = [g for g in library if g["kind"] == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, where a timing model has one")
    templates = {g["args"][0]: g["attrs"] for g in library if g["kind"] == "lu_table_template"}
    pins = {}
    for item in cells[0]["groups"]:
        for pin in [item] if item["kind"] == "pin" else [p for p in item["groups"] if p["kind"] == "pin"]:
            pins[pin["args"][0]] = pin
    return templates, pins


# Every table of the pin's arcs of the given types, with its first index point and its extremes
def arcs(templates, pin, types, corner):
    found = []
    for timing in (g for g in pin["groups"] if g["kind"] == "timing"):
        kind = timing["attrs"].get("timing_type")
        for table in (g for g in timing["groups"] if kind in types and g["kind"] in
                      ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")):
            try:
                values = [[float(v) for v in row.split(",")] for row in table["attrs"]["values"]]
                axes = dict(templates.get(table["args"][0], {}), **table["attrs"])
                indexes = {axes[f"variable_{n}"]: [float(v) for v in axes[f"index_{n}"][0].split(",")]
                           for n in (1, 2) if f"index_{n}" in axes}
            except (KeyError, ValueError):
                fail(f"the {corner} Liberty: cannot read a {table['kind']} table of {kind} on {pin['args'][0]}")
            sizes = [len(i) for i in indexes.values()]
            if [len(values), len(values[0])] != (sizes if len(sizes) == 2 else [1] + (sizes or [1])) or \
                    len({len(row) for row in values}) != 1:
                fail(f"the {corner} Liberty: a {table['kind']} table of {kind} on {pin['args'][0]} "
                     "does not fit its index")
            flat = [v for row in values for v in row]
            at = {k: i[0] for k, i in indexes.items()}
            first = values[0][0]
            loads = indexes.get("total_output_net_capacitance")
            if loads and len(loads) > 1:
                axis = list(indexes).index("total_output_net_capacitance")
                line = values[0] if axis == 1 else [row[0] for row in values]
                step = next((n for n in range(1, len(loads) - 1) if loads[n] >= OUTPUT_LOAD_PF), len(loads) - 1)
                share = (OUTPUT_LOAD_PF - loads[step - 1]) / (loads[step] - loads[step - 1])
                first = line[step - 1] + share * (line[step] - line[step - 1])
                at["total_output_net_capacitance"] = OUTPUT_LOAD_PF
            found.append({"type": kind, "edge": table["kind"], "clock": timing["attrs"].get("related_pin"),
                          "first": first, "at": at, "low": min(flat), "high": max(flat)})
    return found


def worst(entries, pick, label):
    if not entries:
        fail(f"no {label}")
    return pick(e["first"] for e in entries), pick(e["low" if pick is min else "high"] for e in entries)


# Clock periods, the -max port delays of each named port group as
# (patterns, direction, clock, period, budget), and the load on every output
SOURCE_HERE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]((?:\s+[\w.]+)+)\]\s*$")
SET_NUMBER = re.compile(r"^\s*set\s+(\w+)\s+([\d.]+)\s*$")
EXPRESSION = re.compile(r"\[expr\s+\{([\d.\s+*/()-]+)\}\]")


# Lines of a constraints file and of the files that it sources beside it,
# with numeric variables put in and their arithmetic worked out
def constraint_lines(path, variables):
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        include = SOURCE_HERE.match(line)
        if include:
            target = os.path.join(os.path.dirname(path), *include.group(1).split())
            if not os.path.isfile(target):
                fail(f"{path}:{number}: sources the missing file {target}")
            yield from constraint_lines(target, variables)
            continue
        for name, value in variables.items():
            line = re.sub(r"\$" + name + r"\b", value, line)
        line = EXPRESSION.sub(lambda found: f"{eval(found.group(1), {'__builtins__': {}}):g}", line)
        number_set = SET_NUMBER.match(line)
        if number_set:
            variables[number_set.group(1)] = number_set.group(2)
        yield path, number, line


def read_constraints(path):
    periods, groups, clocks, delays, load = {}, {}, {}, {}, None
    for where, number, line in constraint_lines(path, {}):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([\d.]+)", line)
            if not name or not period:
                fail(f"{where}:{number}: cannot read '{line.strip()}'")
            periods[name.group(1)] = float(period.group(1))
        elif words[0] == "set" and len(words) > 2 and words[2] == "[get_ports":
            ports = re.match(r"\s*set\s+\w+\s+\[get_ports\s+(\{[^}]*\}|\S+)(.*)\]\s*$", line)
            if not ports:
                fail(f"{where}:{number}: cannot read '{line.strip()}'")
            direction = re.search(r"direction\s*==\s*(\w+)", ports.group(2))
            groups[words[1]] = (ports.group(1).strip("{}").split(), direction and direction.group(1))
        elif words[0] == "set" and len(words) == 4 and words[2] == "[at_mean_arrival":
            clocks[words[1]] = words[3].rstrip("]")
        elif words[0] == "set_load" and words[2:] == ["[all_outputs]"]:
            load = float(words[1])
        elif words[0] in ("set_input_delay", "set_output_delay") and "-max" in words:
            clock = re.search(r"\{\*\}\$(\w+)|-clock\s+(\S+)", line)
            budget = re.search(r"-max\s+([\d.]+)", line)
            if not clock or not budget or not words[-1].startswith("$"):
                fail(f"{where}:{number}: cannot read '{line.strip()}'")
            clock = clocks.get(clock.group(1)) if clock.group(1) else clock.group(2)
            delays[words[-1][1:]] = (words[0][4:-6], clock, float(budget.group(1)))
    budgets = []
    for group in BUDGET_GROUPS:
        if group not in groups or group not in delays:
            fail(f"{path}: no port group {group} with a -max delay")
        (patterns, filtered), (direction, clock, budget) = groups[group], delays[group]
        if clock not in periods:
            fail(f"{path}: the {group} delay is on clock {clock}, which has no create_clock")
        if filtered not in (None, direction):
            fail(f"{path}: {group} holds {filtered}s but has an {direction} delay")
        budgets.append((patterns, direction, clock, periods[clock], budget))
    if load is None:
        fail(f"{path}: no set_load on [all_outputs]")
    return budgets, load


def matches(patterns, name):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

here = os.path.dirname(__file__)
parser = argparse.ArgumentParser()
for name in ("lef", "slow_lib", "fast_lib", "def_file", "scan_chains"):
    parser.add_argument(name, nargs="?")
parser.add_argument("--pdn", default=os.path.join(here, "..", "flow", "pdn.tcl"))
parser.add_argument("--sdc", default=os.path.join(here, "..", "constraints", "func.sdc"))
parser.add_argument("--out")
parser.add_argument("--budgets", action="store_true", help="print the port budgets read from --sdc and stop")
arguments = parser.parse_args()
if not os.path.isfile(arguments.sdc):
    fail(f"missing input {arguments.sdc}")

# Output arcs are read at the load that the constraints put on every output
BUDGETS, OUTPUT_LOAD_PF = read_constraints(arguments.sdc)
if arguments.budgets:
    for patterns, direction, clock, period, budget in BUDGETS:
        print(f"{' '.join(patterns):<10} {direction:<7} {clock:<5} period {period:6.3f} ns  budget {budget:6.3f} ns")
    print(f"output load {OUTPUT_LOAD_PF:g} pF")
    sys.exit(0)
if not arguments.out:
    fail("no --out")
for name in ("lef", "slow_lib", "fast_lib", "def_file", "scan_chains", "pdn"):
    if not getattr(arguments, name) or not os.path.isfile(getattr(arguments, name)):
        fail(f"missing input {getattr(arguments, name)}")

# Outline and pins
(width, height), lef_pins = read_lef(arguments.lef)
signal = {n: p for n, p in lef_pins.items() if p["USE"] not in ("POWER", "GROUND")}
layers = {n: {s[0] for s in p["shapes"]} for n, p in lef_pins.items()}
edges = {}
for name, pin in signal.items():
    touched = {edge for _, x0, y0, x1, y1 in pin["shapes"] for edge, gap in
               (("west", x0), ("east", width - x1), ("south", y0), ("north", height - y1)) if abs(gap) < 1e-3}
    edges[name] = touched.pop() if len(touched) == 1 else "several" if touched else "inside"
section("1 Outline and pins")
report += [f"Die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2 (LEF macro SIZE)", ""]
rows = []
for edge in ("north", "south", "east", "west", "inside", "several"):
    names = [n for n in signal if edges[n] == edge]
    if names or edge not in ("inside", "several"):
        rows.append([edge, len(names), ", ".join(sorted(set().union(*[layers[n] for n in names]))) or "-"])
table("Signal pins by die edge, from the position of their shapes", ["Edge", "Pins", "Layers"], rows,
      [f"{n} ({lef_pins[n]['USE'].lower()}): {len(lef_pins[n]['shapes'])} shapes on {', '.join(layers[n])}"
       for n in lef_pins if n not in signal])
members = defaultdict(list)
for name in signal:
    members[next((g for g in GROUPS if name == g or (g.endswith("_") and name.startswith(g))), name)].append(name)
table("Port groups by edge", ["Group", "Pins", "Edges", "Layers"],
      [[g, len(n), ", ".join(sorted({edges[p] for p in n})), ", ".join(sorted(set().union(*[layers[p] for p in n])))]
       for g, n in members.items()])

# Supply straps
die, wires = read_def(arguments.def_file)
if abs(die[2] - die[0] - width) > 1e-3 or abs(die[3] - die[1] - height) > 1e-3:
    mismatches.append(f"the DEF die {die} is not the LEF size")
plan = {}
for line in re.findall(r"^\s*add_pdn_stripe .*$", open(arguments.pdn).read().replace("\\\n", " "), flags=re.M):
    options = dict(re.findall(r"-(layer|width|pitch)\s+(\S+)", line))
    if "layer" not in options or "width" not in options:
        fail(f"{arguments.pdn}: cannot read '{line.strip()}'")
    plan[options["layer"]] = (float(options["width"]), float(options.get("pitch", 0)))
straps = defaultdict(list)
for layer, net, shape, wide, direction, cross, low, high in sorted(wires, key=lambda w: w[5:]):
    if net not in ("VDD", "VSS"):
        continue
    merged = straps[(layer, net, shape, wide, direction)]
    if merged and merged[-1][0] == cross and low <= merged[-1][2]:
        merged[-1][2] = max(merged[-1][2], high)
    else:
        merged.append([cross, low, high])
rows = []
for (layer, net, shape, wide, direction), merged in sorted(straps.items()):
    # The grid's DRCFILL shapes are short patches that meet minimum area, not
    # straps, so they are counted but take no pitch and no check.
    spacings = Counter()
    for i, (cross, low, high) in enumerate(merged if shape != "DRCFILL" else []):
        beside = next((m for m in merged[i + 1:] if m[0] > cross and m[1] < high and m[2] > low), None)
        spacings.update([round(beside[0] - cross, 3)] if beside else [])
    pitch = spacings.most_common(1)[0][0] if spacings else 0
    others = ", ".join(f"{s:g} ({c})" for s, c in sorted(spacings.items()) if s != pitch) or "-"
    planned, verdict, planned_text = plan.get(layer), "fill, not a strap", "-"
    if shape != "DRCFILL":
        agrees = planned and abs(planned[0] - wide) < 1e-3 and (not planned[1] or abs(planned[1] - pitch) < 1e-3)
        verdict = "agrees" if agrees else "DIFFERS"
        planned_text = f"{planned[0]:g} at {planned[1]:g}" if planned and planned[1] else \
            f"{planned[0]:g}, rows" if planned else "none"
        if not agrees:
            mismatches.append(f"{net} on {layer} is {wide:g} um at {pitch:g}, pdn.tcl {planned_text}")
    rows.append([layer, net, shape.lower(), f"{wide:g}", direction, len(merged), f"{pitch:g}" if pitch else "-",
                 others, planned_text, verdict])
mismatches += [f"pdn.tcl has {net} straps on {layer}, the DEF none" for layer in plan for net in ("VDD", "VSS")
               if not any(k[:2] == (layer, net) and k[2] != "DRCFILL" for k in straps)]
section("2 Supply straps")
table("VDD and VSS wires in the routed DEF, vias left out (um)",
      ["Layer", "Net", "Shape", "Width", "Direction", "Count", "Pitch", "Other spacings (count)", "pdn.tcl",
       "Check"], rows, ["Pitch is the commonest centre spacing to the next strap of the same net alongside.",
                        "The Metal5 straps of pdn.tcl are drawn over the SRAMs only."])

# Clock insertion delay
libraries = {"slow": read_liberty(arguments.slow_lib), "fast": read_liberty(arguments.fast_lib)}
rows = []
for clock in ("clk", "hclk"):
    for corner, (templates, pins) in libraries.items():
        for path in ("min_clock_tree_path", "max_clock_tree_path"):
            found = {e["edge"]: e for e in arcs(templates, pins.get(clock, {"groups": []}), [path], corner)}
            if set(found) != {"cell_rise", "cell_fall"}:
                fail(f"the {corner} Liberty has no {path} with rise and fall tables on {clock}")
            for edge in ("cell_rise", "cell_fall"):
                first = ", ".join(INDEXES.get(k, k + " {:g}").format(v) for k, v in found[edge]["at"].items())
                rows.append([clock, corner, path[:3], edge[5:], found[edge]["first"], first or "scalar",
                             f"{found[edge]['low']:.3f} to {found[edge]['high']:.3f}"])
section("3 Clock insertion delay (ns)")
table("Clock tree paths in the Liberty views, at the first index of each table and over the whole table",
      ["Clock", "Corner", "Path", "Edge", "Delay", "First index", "Range over the table"], rows)

# Port timing windows
section("4 Port timing windows (ns)")
report += ["Each figure is at the first index point of its tables (outputs at the constraints' load,",
           "interpolated), worst over the group's pins and both edges, and the worst over the whole",
           "table follows in parentheses. Available = period - budget,",
           "with the budget counted from the clock edge at the block's pin, where the Liberty arcs start.",
           "The sign-off counts the budgets from the mean clock arrival at the registers instead, which is",
           "later by about the insertion delay of section 3, so an input's margin there is smaller by that",
           "delay and an output's is larger.", ""]
points = set()
for direction in ("input", "output"):
    rows, notes = [], defaultdict(list)
    types = ("setup_rising", "hold_rising") if direction == "input" else ("rising_edge",)
    for patterns, _, clock, period, budget in (b for b in BUDGETS if b[1] == direction):
        group = " ".join(patterns)
        for corner, (templates, pins) in libraries.items():
            names = [n for n in pins if matches(patterns, n) and pins[n]["attrs"].get("direction") == direction]
            found = {n: arcs(templates, pins[n], types, corner) for n in names}
            every = [e for entries in found.values() for e in entries]
            if any(e["clock"] != clock for e in every):
                fail(f"the {corner} Liberty times some {group} {direction}s on another clock than {clock}")
            label = f"{' or '.join(types)} arc on {group} {direction}s in the {corner} Liberty"
            if direction == "input":
                figures = [worst([e for e in every if e["type"] == kind], max, label) for kind in types]
            else:
                figures = [worst(every, min, label), worst(every, max, label)]
            needed, available = figures[0 if direction == "input" else 1], period - budget
            timed = [n for n in names if found[n]]
            points |= {INDEXES.get(k, k + " {:g}").format(v) for e in every for k, v in e["at"].items()
                       if k != "total_output_net_capacitance"}
            rows.append([group, clock, corner, f"{len(timed)} of {len(names)}"]
                        + [f"{first:.3f} ({whole:.3f})" for first, whole in figures]
                        + [period, budget, available, f"{available - needed[0]:.3f} ({available - needed[1]:.3f})"])
            if direction == "output":
                if any("total_output_net_capacitance" not in e["at"] for e in every):
                    fail(f"a rising_edge table on {group} in the {corner} Liberty has no load index")
                loads = [1000 * e["at"]["total_output_net_capacitance"] for e in every]
                rows[-1].append(f"{min(loads):.1f} to {max(loads):.1f}")
            if len(timed) < len(names):
                notes[f"{group} {direction}s without an arc: {compact(set(names) - set(timed))}"].append(corner)
    table(f"{direction.capitalize()}s against their budgets",
          ["Group", "Clock", "Corner", "Timed"] + (["Setup", "Hold"] if direction == "input" else ["Min", "Max"])
          + ["Period", "Budget", "Available", "Margin"] + ["Load (fF)"][:direction == "output"], rows,
          [f"{text} ({' and '.join(corners)})" for text, corners in notes.items()])
report += [f"First index points: {', '.join(sorted(points))}; outputs at {1000 * OUTPUT_LOAD_PF:g} fF.", ""]

# Scan chains
chains, header = defaultdict(list), ""
for number, line in enumerate(open(arguments.scan_chains), 1):
    fields = line.split()
    if line.startswith("#"):
        header = header or line
    elif fields and (len(fields) != 3 or not fields[0].isdigit() or fields[1] != str(len(chains[int(fields[0])]))):
        fail(f"{arguments.scan_chains}:{number}: cannot read '{line.strip()}' as chain, next position, instance")
    elif fields:
        chains[int(fields[0])].append(fields[2])
clauses = re.findall(r"([^,(]+?) on (\w+)", header)
if not chains or not clauses:
    fail(f"{arguments.scan_chains}: no chains, or no header that names their clocks")
clocks = {}
for chosen, clock in sorted(clauses, key=lambda clause: "others" in clause[0]):
    numbers = [c for a, b in re.findall(r"(\d+)(?: to (\d+))?", chosen) for c in range(int(a), int(b or a) + 1)]
    clocks.update(dict.fromkeys(numbers or set(chains) - set(clocks), clock))
templates, pins = libraries["slow"]
rows = []
for chain in sorted(chains):
    port = f"scan_in[{chain}]"
    related = sorted({e["clock"] for e in arcs(templates, pins.get(port, {"groups": []}), ["setup_rising"], "slow")})
    if [clocks.get(chain)] != related:
        mismatches.append(f"chain {chain} is on {clocks.get(chain)} in the chain file, {port} on {related}")
    rows.append([chain, clocks.get(chain, "none"), " ".join(related) or "none", len(chains[chain])])
lengths = [len(c) for c in chains.values()]
mean = sum(lengths) / len(lengths)
section("5 Test")
table("Scan chains", ["Chain", "Clock (chain file)", "Clock of scan_in (Liberty)", "Flops"], rows,
      [f"{len(chains)} chains, {sum(lengths)} flops, mean {mean:.1f}, longest {max(lengths)} "
       f"({100 * (max(lengths) / mean - 1):.1f}% over the mean)"])

text = "\n".join(report) + "\n"
print(text, end="")
try:
    with open(arguments.out, "w") as file:
        file.write(text)
except OSError as problem:
    fail(f"cannot write {arguments.out}: {problem}")
if mismatches:
    fail("the views disagree with the plan: " + "; ".join(mismatches))
