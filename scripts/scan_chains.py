#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain lengths traced in a stitched netlist
# =============================================================================

import argparse
import os
import re
import sys

CHAINS = 8
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
TIE_LOW = re.compile(r"^sg13g2_tielo$")
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign"}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")


def fail(text):
    print(f"check_scan: FAIL {text}")
    sys.exit(1)


def net_name(text):
    return text[1:] if text.startswith("\\") else text


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Each net maps to the nets that it feeds through a buffer, an inverter or an
# assign, with the inversion. Cells keep their pins for the spare test below.
def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
    followers = {}
    cells = {}
    for statement in text.split(";"):
        assign = re.match(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
        if assign:
            followers.setdefault(net_name(assign.group(2)), []).append((net_name(assign.group(1)), 0))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        cells[name] = (cell, pins)
        if BUFFER.match(cell) and "A" in pins and "X" in pins:
            followers.setdefault(pins["A"], []).append((pins["X"], 0))
        elif INVERTER.match(cell) and "A" in pins and "Y" in pins:
            followers.setdefault(pins["A"], []).append((pins["Y"], 1))
    return followers, cells


# The nets that a net reaches, each with its inversion
def reach(net, followers):
    nets = {net: 0}
    queue = [net]
    for current in queue:
        for follower, inverted in followers.get(current, []):
            if follower not in nets:
                nets[follower] = nets[current] ^ inverted
                queue.append(follower)
    return nets


# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# An unused spare has every input on the output net of a tie-low cell and its
# outputs open. A used spare flop is then a design register like any other,
# whatever its name.
def tied_off(pins, tie_nets):
    inputs = [net for pin, net in pins.items() if pin not in OUTPUTS]
    outputs = [net for pin, net in pins.items() if pin in OUTPUTS]
    return bool(inputs) and all(net in tie_nets for net in inputs) and not outputs


def clock_tied(pins, tie_nets):
    return pins.get("CLK") in tie_nets


# The change's list of used spare cells: instance, cell, role
def read_spare_list(path):
    listed = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) < 3 or fields[0] in listed:
                    fail(f"cannot read line {number} of the spare list {path}: {line.strip()}")
                listed[fields[0]] = (fields[1], " ".join(fields[2:]))
    except OSError as problem:
        fail(f"cannot read the spare list: {problem}")
    return listed


def list_disagreements(listed, cells, tie_nets):
    found = []
    for name, (cell, role) in listed.items():
        if name not in cells:
            found.append(f"{name} ({role}) is not in the netlist")
            continue
        actual, pins = cells[name]
        if actual != cell:
            found.append(f"{name} ({role}) is listed as {cell} but is {actual}")
        elif "SCD" in pins and clock_tied(pins, tie_nets):
            found.append(f"{name} ({role}) is listed as used but its clock is tied low")
        elif tied_off(pins, tie_nets):
            found.append(f"{name} ({role}) is listed as used but has every input tied low")
    return found


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("plusargs")
parser.add_argument("--order", help="chain order written by the layout: chain, position, instance")
parser.add_argument("--spares", default=os.environ.get("SPARES_USED") or None,
                    help="spare cells used by a change: instance, cell, role (default $SPARES_USED)")
arguments = parser.parse_args()

try:
    followers, cells = read_netlist(arguments.netlist)
except OSError as problem:
    fail(f"cannot read the netlist: {problem}")

tie_nets = {pins["L_LO"] for cell, pins in cells.values() if TIE_LOW.match(cell) and "L_LO" in pins}

# Scan flops by the net on their scan input, unused spare flops apart
readers = {}
outputs = {}
unused = []
for name, (cell, pins) in cells.items():
    if "SCD" not in pins:
        continue
    if tied_off(pins, tie_nets):
        unused.append(name)
        continue
    readers.setdefault(pins["SCD"], []).append(name)
    outputs[name] = pins.get("Q")
if not outputs:
    fail(f"no scan flop in {arguments.netlist}")

listed = {}
if arguments.spares:
    listed = read_spare_list(arguments.spares)
    disagreements = list_disagreements(listed, cells, tie_nets)
    if disagreements:
        fail(f"the spare list {arguments.spares} disagrees with the netlist: {'; '.join(disagreements)}")

# A chain inverts its pattern when it passes an odd number of inverters
chains = []
inversions = []
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    members = []
    inverted = 0
    while net:
        nets = reach(net, followers)
        flops = [(flop, nets[n]) for n in nets for flop in readers.get(n, [])]
        if len(flops) > 1:
            fail(f"chain {chain} forks after {len(members)} flops: {' '.join(f for f, _ in flops[:4])}")
        if not flops:
            break
        members.append(flops[0][0])
        inverted ^= flops[0][1]
        if len(members) > len(outputs):
            fail(f"chain {chain} loops")
        net = outputs[flops[0][0]]
    port = f"scan_out[{chain}]"
    if not net or port not in nets:
        fail(f"chain {chain} stops after {len(members)} flops without reaching {port}")
    chains.append(members)
    inversions.append(inverted ^ nets[port])

# Every flop that is not an unused spare belongs on a chain
stitched = {flop for members in chains for flop in members}
left_out = [flop for flop in outputs if flop not in stitched]
if left_out:
    names = [f"{flop} (used spare, {listed[flop][1]})" if flop in listed else flop for flop in left_out]
    fail(f"{len(left_out)} of {len(outputs)} scan flops left out of scan: {' '.join(names[:8])}")

# The layout's record of the stitching must be what the netlist holds
if arguments.order:
    recorded = [[] for _ in range(CHAINS)]
    try:
        with open(arguments.order) as file:
            for line in file:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    recorded[int(fields[0])].append(fields[2])
    except (OSError, ValueError, IndexError) as problem:
        fail(f"cannot read the chain order {arguments.order}: {problem}")
    for chain, members in enumerate(chains):
        if members != recorded[chain]:
            fail(f"chain {chain} holds {len(members)} flops in the netlist and "
                 f"{len(recorded[chain])} in {arguments.order}, or another order")

lengths = [len(members) for members in chains]
with open(arguments.plusargs, "w") as file:
    for chain, length in enumerate(lengths):
        file.write(f"+length{chain}={length} +inverted{chain}={inversions[chain]}\n")
source = f", in the order of {arguments.order}" if arguments.order else ""
spares = ""
if arguments.spares:
    used = [name for name in listed if "SCD" in cells[name][1]]
    spares = f" ({len(used)} used spare flops of {arguments.spares}, each on a chain)"
print(f"scan_chains: {len(outputs)} scan flops{spares} and {len(unused)} unused spare flops apart, "
      f"chain lengths {' '.join(map(str, lengths))}{source}, "
      f"inverting chains {[chain for chain in range(CHAINS) if inversions[chain]]}")
