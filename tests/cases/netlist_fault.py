#!/usr/bin/env python3
# =============================================================================
# netlist_fault.py : netlist copy with clock gates or spare flops broken
# =============================================================================

import argparse
import re
import sys

GATE = re.compile(r"sg13g2_slgcp_1\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
FLOP = re.compile(r"(sg13g2_s?dfrbpq_\d+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["enable-muxes", "scan-enable-off", "spare-unchained", "spare-free-clock"])
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--prefix", default="")
parser.add_argument("--instance", help="the used spare flop of the spare faults")
arguments = parser.parse_args()

with open(arguments.netlist) as file:
    text = file.read()


def pins(match_text):
    return {pin: net.strip() for pin, net in CONNECTION.findall(match_text)}


def reconnect(body, pin, net):
    net = f"{net} " if net.startswith("\\") else net
    return re.sub(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda match: f".{pin}({net})", body)


# -----------------------------------------------------------------------------
# Enable muxes in place of clock gates
# -----------------------------------------------------------------------------

# Each gate under the prefix becomes a buffer from CLK to GCLK, and each flop
# behind it holds its value through a mux on the gate's enable, as synthesis
# without clock gating builds it. The function stays, the clock runs always.
enables = {}


def gate_to_buffer(match):
    name = match.group(1)
    if not name.lstrip("\\").startswith(arguments.prefix):
        return match.group(0)
    gate = pins(match.group(2))
    enables[gate["GCLK"]] = gate["GATE"]
    return f"sg13g2_buf_1 {name} (.X({gate['GCLK']} ), .A({gate['CLK']} ));"


holds = []


def flop_with_mux(match):
    flop = pins(match.group(3))
    if flop.get("CLK") not in enables or not flop.get("Q"):
        return match.group(0)
    hold = f"hold_{len(holds)}"
    holds.append(hold)
    body = re.sub(r"\.D\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", f".D({hold})", match.group(3))
    mux = (f"sg13g2_mux2_1 {hold}_mux (.X({hold}), .A0({flop['Q']} ), "
           f".A1({flop['D']} ), .S({enables[flop['CLK']]} ));")
    return f"{match.group(1)} {match.group(2)} ({body});\n  {mux}"


# -----------------------------------------------------------------------------
# Test enable tied low
# -----------------------------------------------------------------------------

# The first gate ignores scan_en, so that its flops stop in shift mode while
# the chains still trace as stitched
tied = []


def scan_enable_off(match):
    if tied:
        return match.group(0)
    tied.append(match.group(1))
    body = re.sub(r"\.SCE\s*\([^()]*\)", ".SCE(1'b0)", match.group(2))
    return f"sg13g2_slgcp_1 {match.group(1)} ({body});"


# -----------------------------------------------------------------------------
# Used spare flop out of its chain
# -----------------------------------------------------------------------------

# The flop keeps its function, but the next flop of the chain takes over its
# scan input, and its own scan input is tied low by a tie cell of its own, as
# a change that forgets the stitching leaves it.
def spare_flop():
    for match in FLOP.finditer(text):
        if match.group(2).lstrip("\\") == arguments.instance:
            return match
    sys.exit(f"netlist_fault: no flop {arguments.instance} in {arguments.netlist}")


def spare_unchained():
    match = spare_flop()
    flop = pins(match.group(3))
    bypassed = []

    def bypass(other):
        if other.group(2) == match.group(2) or pins(other.group(3)).get("SCD") != flop["Q"]:
            return other.group(0)
        bypassed.append(other.group(2))
        return f"{other.group(1)} {other.group(2)} ({reconnect(other.group(3), 'SCD', flop['SCD'])});"

    changed = FLOP.sub(bypass, text)
    if not bypassed:
        sys.exit(f"netlist_fault: no flop follows {arguments.instance} on its chain")
    tie = f"{arguments.instance}_scan_low"
    body = reconnect(match.group(3), "SCD", tie)
    own = (f"{match.group(1)} {match.group(2)} ({body});\n"
           f"  sg13g2_tielo {arguments.instance}_scan_tie (.L_LO({tie}));")
    return changed.replace(match.group(0), own), [tie], f"{arguments.instance} taken out of its chain"


# -----------------------------------------------------------------------------
# Used spare flop on the free-running clock
# -----------------------------------------------------------------------------

# The flop's clock comes from the input of the clock gate that drove it
def spare_free_clock():
    match = spare_flop()
    clock = pins(match.group(3))["CLK"]
    for gate in GATE.finditer(text):
        gate_pins = pins(gate.group(2))
        if gate_pins.get("GCLK") == clock:
            body = reconnect(match.group(3), "CLK", gate_pins["CLK"])
            changed = text.replace(match.group(0), f"{match.group(1)} {match.group(2)} ({body});")
            return changed, [], f"{arguments.instance} clocked from {gate_pins['CLK']} ahead of its clock gate"
    sys.exit(f"netlist_fault: no clock gate drives {arguments.instance}")


# -----------------------------------------------------------------------------
# Copy
# -----------------------------------------------------------------------------

def declare(text, nets):
    header_end = text.index(");", text.index("module")) + 2
    return text[:header_end] + "".join(f"\n  wire {net};" for net in nets) + text[header_end:]


if arguments.fault.startswith("spare-") and not arguments.instance:
    sys.exit(f"netlist_fault: {arguments.fault} needs --instance")
if arguments.fault == "enable-muxes":
    text = GATE.sub(gate_to_buffer, text)
    text = FLOP.sub(flop_with_mux, text)
    text = declare(text, holds)
    changed = f"{len(enables)} clock gates replaced by {len(holds)} enable muxes"
elif arguments.fault == "scan-enable-off":
    text = GATE.sub(scan_enable_off, text)
    changed = f"test enable of {tied[0] if tied else 'no gate'} tied low"
elif arguments.fault == "spare-unchained":
    text, nets, changed = spare_unchained()
    text = declare(text, nets)
else:
    text, nets, changed = spare_free_clock()

if arguments.fault in ("enable-muxes", "scan-enable-off") and not enables and not tied:
    sys.exit(f"netlist_fault: no clock gate found in {arguments.netlist}")
with open(arguments.copy, "w") as file:
    file.write(text)
print(f"netlist_fault: {changed}, written to {arguments.copy}")
