#!/usr/bin/env python3
# =============================================================================
# netlist_fault.py : netlist copy with clock gates undone or broken
# =============================================================================

import argparse
import re
import sys

GATE = re.compile(r"sg13g2_slgcp_1\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
FLOP = re.compile(r"(sg13g2_s?dfrbpq_\d+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["enable-muxes", "scan-enable-off"])
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--prefix", default="")
arguments = parser.parse_args()

with open(arguments.netlist) as file:
    text = file.read()


def pins(match_text):
    return {pin: net.strip() for pin, net in CONNECTION.findall(match_text)}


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
# Copy
# -----------------------------------------------------------------------------

if arguments.fault == "enable-muxes":
    text = GATE.sub(gate_to_buffer, text)
    text = FLOP.sub(flop_with_mux, text)
    header_end = text.index(");", text.index("module")) + 2
    declarations = "".join(f"\n  wire {hold};" for hold in holds)
    text = text[:header_end] + declarations + text[header_end:]
    changed = f"{len(enables)} clock gates replaced by {len(holds)} enable muxes"
else:
    text = GATE.sub(scan_enable_off, text)
    changed = f"test enable of {tied[0] if tied else 'no gate'} tied low"

if not enables and not tied:
    sys.exit(f"netlist_fault: no clock gate found in {arguments.netlist}")
with open(arguments.copy, "w") as file:
    file.write(text)
print(f"netlist_fault: {changed}, written to {arguments.copy}")
