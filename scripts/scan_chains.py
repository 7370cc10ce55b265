#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain lengths traced in a stitched netlist
# =============================================================================

import argparse
import re
import sys

CHAINS = 8
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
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
# assign, with the inversion, and to the scan flops whose scan input it drives.
# Spare flops join no chain and are counted apart.
spares = []


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
    followers = {}
    readers = {}
    outputs = {}
    for statement in text.split(";"):
        assign = re.match(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
        if assign:
            followers.setdefault(net_name(assign.group(2)), []).append((net_name(assign.group(1)), 0))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        if BUFFER.match(cell) and "A" in pins and "X" in pins:
            followers.setdefault(pins["A"], []).append((pins["X"], 0))
        elif INVERTER.match(cell) and "A" in pins and "Y" in pins:
            followers.setdefault(pins["A"], []).append((pins["Y"], 1))
        elif "SCD" in pins and name.startswith("spare_"):
            spares.append(name)
        elif "SCD" in pins and "Q" in pins:
            readers.setdefault(pins["SCD"], []).append(name)
            outputs[name] = pins["Q"]
    return followers, readers, outputs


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
# Chains
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("plusargs")
parser.add_argument("--order", help="chain order written by the layout: chain, position, instance")
arguments = parser.parse_args()

try:
    followers, readers, outputs = read_netlist(arguments.netlist)
except OSError as problem:
    fail(f"cannot read the netlist: {problem}")
if not outputs:
    fail(f"no scan flop in {arguments.netlist}")

# A chain inverts its pattern when it passes an odd number of inverters
chains = []
inversions = []
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    members = []
    inverted = 0
    while True:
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
    if port not in nets:
        fail(f"chain {chain} stops after {len(members)} flops without reaching {port}")
    chains.append(members)
    inversions.append(inverted ^ nets[port])

stitched = sum(len(members) for members in chains)
if stitched != len(outputs):
    fail(f"{len(outputs) - stitched} of {len(outputs)} scan flops lie on no chain")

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
print(f"scan_chains: {len(outputs)} scan flops and {len(spares)} spare flops, chain lengths {' '.join(map(str, lengths))}{source}, "
      f"inverting chains {[chain for chain in range(CHAINS) if inversions[chain]]}")
