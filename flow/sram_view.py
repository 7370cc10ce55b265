#!/usr/bin/env python3
# =============================================================================
# sram_view.py : SRAM Liberty view as the layout reads it
# =============================================================================

import argparse
import re
import sys

CAPACITANCE_SLIP = 'max_capacitance  : "6.4e-14"'
CAPACITANCE_LIMIT = "max_capacitance  : 0.058"

CLOCK_PIN = re.compile(r"pin\(A_CLK\)\s*\{[^{}]*?pin_func_type\s*:\s*active_rising\s*;")

INSERTION_DELAY = """

\t   timing () {{
\t\t timing_type : {kind}_clock_tree_path ;
\t\t timing_sense : positive_unate ;
\t\t cell_rise (scalar) {{ values ("{delay}"); }}
\t\t cell_fall (scalar) {{ values ("{delay}"); }}
\t   }}"""


def fail(text):
    sys.exit(f"sram_view: {text}")


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--clock-lead", type=float)
arguments = parser.parse_args()

with open(arguments.source) as file:
    text = file.read()

# Read-data load limit
if text.count(CAPACITANCE_SLIP) == 0:
    fail(f"no read-data capacitance limit of 6.4e-14 in {arguments.source}")
text = text.replace(CAPACITANCE_SLIP, CAPACITANCE_LIMIT)

# Clock lead as an insertion delay behind A_CLK
if arguments.clock_lead is not None:
    pins = list(CLOCK_PIN.finditer(text))
    if len(pins) != 1:
        fail(f"{len(pins)} clock pins A_CLK found in {arguments.source}, 1 expected")
    delay = f"{arguments.clock_lead:g}"
    groups = "".join(INSERTION_DELAY.format(kind=kind, delay=delay) for kind in ("max", "min"))
    text = text[: pins[0].end()] + groups + text[pins[0].end() :]

with open(arguments.target, "w") as file:
    file.write(text)
