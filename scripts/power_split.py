#!/usr/bin/env python3
# =============================================================================
# power_split.py : full-load power by kind of cell, domain and unit
# =============================================================================

import argparse
import collections
import json
import re
import sys

KINDS = ("flops", "clock gates", "clock-tree buffers", "repair buffers", "hold buffers",
         "reset-tree buffers", "other buffers and inverters", "logic", "tie cells", "spare cells")

REPAIR_NAMES = re.compile(r"^(rebuffer|fanout|load_slew|wire|split|input|output|port_buffer|max_|place|remap)")
RESET_NAMES = re.compile(r"^reset_")


def fail(text):
    print(f"power_split: FAIL {text}")
    sys.exit(1)


def read_table(path, columns):
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                fail(f"{path} line {number}: {len(fields)} fields, {columns} expected")
            rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    match = re.match(r"^(u_[a-z_0-9]+)", plain(name))
    return match.group(1) if match else None


def cell_class(cell):
    if cell.startswith("RM_IHPSG13"):
        return "sram"
    if re.match(r"sg13g2_(s?dfrbp|sdfbbp|dfrbpq|sdfrbpq|dllrq|dlhq|dlhr|dllr|dfrbp|sdfrbp)", cell):
        return "flop"
    if re.match(r"sg13g2_(s?lgcp)", cell):
        return "gate"
    if re.match(r"sg13g2_tie", cell):
        return "tie"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "buffer"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    parser.add_argument("--json", help="summary for comparisons")
    arguments = parser.parse_args()

    cells = {}
    for name, cell, area, internal, switching, leakage in read_table(f"{arguments.data}/cells.tsv", 6):
        cells[name] = {"cell": cell, "area": float(area), "power": (float(internal), float(switching),
                                                                    float(leakage))}
    pins = read_table(f"{arguments.data}/pins.tsv", 5)
    nets = {}
    for name, wire, pin, density in read_table(f"{arguments.data}/nets.tsv", 4):
        nets[name] = (float(wire), float(pin), float(density) if density else None)
    with open(f"{arguments.data}/design.json") as file:
        design = json.load(file)

    # Connectivity
    driver = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    output_clocks = collections.defaultdict(set)
    pin_clocks = {}
    for net, owner, pin, direction, clocks in pins:
        if direction == "output" and owner:
            driver[net] = owner
            if clocks:
                output_clocks[owner].update(clocks.split(","))
        elif direction == "input" and not owner:
            driver[net] = None
        elif direction == "input":
            loads[net].append((owner, pin))
            inputs[owner].append((net, pin))
            pin_clocks[(owner, pin)] = clocks
        elif direction == "output" and not owner:
            loads[net].append((None, pin))

    driven = collections.defaultdict(list)
    for net, owner in driver.items():
        if owner is not None:
            driven[owner].append(net)

    # Kinds
    kind = {}
    domain = {}
    for name, data in cells.items():
        base = plain(name)
        role = cell_class(data["cell"])
        if base.startswith("spare_"):
            kind[name] = "spare cells"
        elif role == "sram":
            kind[name] = "sram"
        elif role == "flop":
            kind[name] = "flops"
        elif role == "gate":
            kind[name] = "clock gates"
        elif role == "buffer" and output_clocks.get(name):
            kind[name] = "clock-tree buffers"
        elif role == "buffer" and base.startswith("hold"):
            kind[name] = "hold buffers"
        elif role == "buffer" and RESET_NAMES.match(base):
            kind[name] = "reset-tree buffers"
        elif role == "buffer" and REPAIR_NAMES.match(base):
            kind[name] = "repair buffers"
        elif role == "buffer":
            kind[name] = "other buffers and inverters"
        elif role == "tie":
            kind[name] = "tie cells"
        else:
            kind[name] = "logic"
        if kind[name] in ("flops", "clock gates", "sram"):
            clocks = set()
            for net, pin in inputs[name]:
                if pin_clocks.get((name, pin)):
                    clocks.update(pin_clocks[(name, pin)].split(","))
            domain[name] = "hclk" if clocks == {"hclk"} else "clk"
        elif kind[name] == "clock-tree buffers":
            domain[name] = "hclk" if output_clocks[name] == {"hclk"} else "clk"

    # Attribution: every cell that is neither a register, a clock gate, an
    # SRAM nor part of the clock tree takes the unit and domain of its
    # nearest endpoints (register or gate data pins, SRAM pins, output
    # ports), by majority of the labels one level nearer, ties by name
    endpoint = {}
    for name in cells:
        if kind[name] in ("flops", "clock gates", "sram"):
            endpoint[name] = (unit_of(name) or "top", domain[name])
    passable = {name for name in cells if kind[name] not in ("flops", "clock gates", "sram",
                                                               "clock-tree buffers", "spare cells")}
    label = {}
    distance = {}
    frontier = collections.defaultdict(collections.Counter)
    for net, owner in driver.items():
        if owner is None or owner not in passable:
            continue
        for load, pin in loads.get(net, []):
            if load is None:
                frontier[owner][("ports", "clk")] += 1
            elif load in endpoint and not pin_clocks.get((load, pin)):
                frontier[owner][endpoint[load]] += 1
    level = 1
    while frontier:
        following = collections.defaultdict(collections.Counter)
        for name, votes in frontier.items():
            best = max(votes.values())
            label[name] = sorted(vote for vote, count in votes.items() if count == best)[0]
            distance[name] = level
        for name in frontier:
            for net, pin in inputs[name]:
                source = driver.get(net)
                if source in passable and source not in label:
                    following[source][label[name]] += 1
        frontier = following
        level += 1

    # Kind table by domain
    period_s = arguments.period * 1e-9
    by_kind = {d: {k: [0, 0.0, 0.0, 0.0, 0.0] for k in KINDS} for d in ("clk", "hclk", "none")}
    for name, data in cells.items():
        if kind[name] == "sram":
            continue
        if name in domain:
            where = domain[name]
        elif name in label:
            where = label[name][1]
        else:
            where = "none"
        row = by_kind[where][kind[name]]
        row[0] += 1
        row[1] += data["area"]
        for position, value in enumerate(data["power"]):
            row[2 + position] += value * 1e3

    # Units
    units = collections.defaultdict(lambda: {"named": [0, 0, 0.0, 0.0, 0.0, 0.0],
                                             "logic": [0, 0, 0.0, 0.0, 0.0, 0.0]})
    net_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    apart = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    owner_unit = {}
    for name, data in cells.items():
        if kind[name] == "sram":
            continue
        internal, switching, leakage = (value * 1e3 for value in data["power"])
        if kind[name] in ("flops", "clock gates"):
            unit = endpoint[name][0]
            row = units[unit]["named"]
            owner_unit[name] = unit
        elif kind[name] in ("clock-tree buffers", "repair buffers", "hold buffers", "reset-tree buffers",
                            "spare cells"):
            row = apart[kind[name]]
            owner_unit[name] = kind[name]
        elif name in label:
            unit = label[name][0]
            row = units[unit]["logic"]
            owner_unit[name] = unit
        else:
            row = apart["unreached"]
        row[0] += 1
        row[1] += 1 if kind[name] == "flops" else 0
        row[2] += data["area"]
        row[3] += internal
        row[4] += switching
        row[5] += leakage

    unknown = 0
    for net, (wire, pin, density) in nets.items():
        source = driver.get(net)
        if source not in owner_unit:
            continue
        if density is None:
            unknown += 1
            continue
        row = net_rows[owner_unit[source]]
        row[0] += 1
        row[1] += wire * 1e12
        row[2] += pin * 1e12
        row[3] += density * period_s

    # Report
    total_cells = sum(row[2] + row[3] + row[4] for rows in by_kind.values() for row in rows.values())
    total_design = 1e3 * (design["Total"]["total"] - design["Macro"]["total"] - design["Pad"]["total"])
    print(f"Standard-cell power {total_design:.3f} mW (report_power), {total_cells:.3f} mW summed over cells; "
          f"clk period {arguments.period:g} ns")
    print()
    print("Power by kind of cell and clock domain (mW; cells, area in um2)")
    header = f"{'kind':<30} {'cells':>7} {'area':>10} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}"
    summary = {"period_ns": arguments.period, "total_mw": total_design, "kinds": {}, "units": {}, "apart": {}}
    for where in ("clk", "hclk", "none"):
        rows = by_kind[where]
        if not any(row[0] for row in rows.values()):
            continue
        print()
        print(f"domain {where}" + (" (cells that reach no register, SRAM or port)" if where == "none" else ""))
        print(header)
        sums = [0, 0.0, 0.0, 0.0, 0.0]
        for name in KINDS:
            row = rows[name]
            if not row[0]:
                continue
            sums = [a + b for a, b in zip(sums, row)]
            print(f"{name:<30} {row[0]:>7} {row[1]:>10.0f} {row[2]:>9.3f} {row[3]:>9.3f} {row[4]:>8.4f} "
                  f"{row[2] + row[3] + row[4]:>8.3f}")
            summary["kinds"][f"{where}:{name}"] = row
        print(f"{'sum':<30} {sums[0]:>7} {sums[1]:>10.0f} {sums[2]:>9.3f} {sums[3]:>9.3f} {sums[4]:>8.4f} "
              f"{sums[2] + sums[3] + sums[4]:>8.3f}")

    print()
    print("Clock network by cell (mW), both domains")
    print(f"{'cell':<30} {'cells':>7} {'area':>10} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}")
    masters = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, data in cells.items():
        if kind[name] in ("clock-tree buffers", "clock gates"):
            row = masters[data["cell"]]
            row[0] += 1
            row[1] += data["area"]
            for position, value in enumerate(data["power"]):
                row[2 + position] += value * 1e3
    for master in sorted(masters):
        row = masters[master]
        print(f"{master:<30} {row[0]:>7} {row[1]:>10.0f} {row[2]:>9.3f} {row[3]:>9.3f} {row[4]:>8.4f} "
              f"{row[2] + row[3] + row[4]:>8.3f}")
    summary["clock_cells"] = masters

    print()
    print("Clock-tree buffers by place in the tree (mW), both domains: leaves drive only register, gate or")
    print("SRAM clock pins, gate roots are driven by a clock gate, roots by a clock port")
    print(f"{'place':<12} {'cell':<16} {'cells':>7} {'internal':>9} {'switching':>9} {'total':>8}")
    places = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, data in cells.items():
        if kind[name] != "clock-tree buffers":
            continue
        place = "mid"
        source_nets = [net for net, pin in inputs[name]]
        sources = [driver.get(net) for net in source_nets]
        if any(source is None for source in sources):
            place = "root"
        elif any(source in kind and kind[source] == "clock gates" for source in sources):
            place = "gate root"
        if place == "mid" and driven[name] and all(
                load is not None and kind.get(load) in ("flops", "clock gates", "sram")
                for net in driven[name] for load, pin in loads.get(net, [])):
            place = "leaf"
        row = places[(place, data["cell"])]
        row[0] += 1
        row[1] += data["power"][0] * 1e3
        row[2] += data["power"][1] * 1e3
    for place in ("root", "gate root", "mid", "leaf"):
        total = [0, 0.0, 0.0]
        for (where, cell), row in sorted(places.items()):
            if where != place:
                continue
            total = [a + b for a, b in zip(total, row)]
            print(f"{place:<12} {cell:<16} {row[0]:>7} {row[1]:>9.3f} {row[2]:>9.3f} {row[1] + row[2]:>8.3f}")
        print(f"{place:<12} {'all':<16} {total[0]:>7} {total[1]:>9.3f} {total[2]:>9.3f} {total[1] + total[2]:>8.3f}")
        summary.setdefault("tree", {})[place] = total

    print()
    print("Power by unit (mW): named registers and clock gates, and the logic attributed to the unit")
    print(f"{'unit':<16} {'part':<6} {'cells':>6} {'flops':>6} {'area':>9} {'internal':>9} {'switching':>9} "
          f"{'leakage':>8} {'total':>8}")
    for unit in sorted(units):
        for part in ("named", "logic"):
            row = units[unit][part]
            print(f"{unit:<16} {part:<6} {row[0]:>6} {row[1]:>6} {row[2]:>9.0f} {row[3]:>9.3f} {row[4]:>9.3f} "
                  f"{row[5]:>8.4f} {row[3] + row[4] + row[5]:>8.3f}")
        summary["units"][unit] = {part: units[unit][part] for part in ("named", "logic")}
    for name in ("clock-tree buffers", "repair buffers", "hold buffers", "reset-tree buffers", "spare cells",
                 "unreached"):
        row = apart[name]
        if row[0]:
            print(f"{name:<23} {row[0]:>6} {row[1]:>6} {row[2]:>9.0f} {row[3]:>9.3f} {row[4]:>9.3f} "
                  f"{row[5]:>8.4f} {row[3] + row[4] + row[5]:>8.3f}")
            summary["apart"][name] = row

    print()
    print("Nets driven by each unit's cells (capacitance at the typical corner, toggles per net per clk cycle)")
    print(f"{'unit':<27} {'nets':>6} {'wire pF':>9} {'pin pF':>9} {'toggles':>8}")
    for unit in sorted(units) + sorted(set(net_rows) - set(units)):
        row = net_rows[unit]
        mean = row[3] / row[0] if row[0] else 0.0
        print(f"{unit:<27} {row[0]:>6} {row[1]:>9.2f} {row[2]:>9.2f} {mean:>8.4f}")
        summary.setdefault("nets", {})[unit] = row
    if unknown:
        print(f"({unknown} nets without activity left out)")

    if abs(total_cells - total_design) > 0.01 * total_design:
        fail(f"cells sum to {total_cells:.3f} mW, report_power gives {total_design:.3f} mW")
    if arguments.json:
        with open(arguments.json, "w") as file:
            json.dump(summary, file, indent=1)


main()
