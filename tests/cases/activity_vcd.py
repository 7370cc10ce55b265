#!/usr/bin/env python3
# =============================================================================
# activity_vcd.py : synthetic power-run VCD with given port activity
# =============================================================================

# The VCDs are written at test time into the test folder and are not
# committed.

import argparse
import json

FORMS = ("same", "quiet", "no-valid", "empty", "garbled")
DATA_BITS = 32
RESET_CYCLES = 4

# The bench and the DUT share each port's code, as in the simulator's files.
# Two internal nets take codes that end or begin with a port's code.
CLK, RST_N, VALID, DATA, USER = "@", "B", "D", "E", "F"
NET_TAIL, NET_HEAD = "!E", "E!"


def header(form):
    ports = [("reg", 1, CLK, "clk"), ("reg", 1, RST_N, "rst_n"), ("reg", 1, VALID, "rx_tvalid"),
             ("reg", DATA_BITS, DATA, "rx_tdata [31:0]"), ("reg", 2, USER, "rx_tuser [1:0]")]
    if form == "no-valid":
        ports = [port for port in ports if port[3] != "rx_tvalid"]
    lines = ["$date generated $end", "$version tests/cases/activity_vcd.py $end", "$timescale 1 ps $end",
             "$scope module mackay_emu_tb $end"]
    lines += [f"$var {kind} {width} {code} {name} $end" for kind, width, code, name in ports]
    lines.append("$scope module dut $end")
    lines += [f"$var wire {width} {code} {name} $end" for _, width, code, name in ports]
    lines += [f"$var wire 1 {NET_TAIL} _00001_ $end", f"$var wire 1 {NET_HEAD} \\u_rx_gate.valid_q[0] $end"]
    lines += ["$upscope $end", "$upscope $end", "$enddefinitions $end"]
    return lines


def body(cycles, samples, toggles, quiet, period, form):
    if toggles > DATA_BITS * cycles or samples > cycles - RESET_CYCLES:
        raise SystemExit("activity_vcd: the figures do not fit the cycles")
    data = 0
    place = 0
    lines = ["#0", "$dumpvars", f"0{CLK}", f"0{RST_N}", f"0{VALID}", f"b0 {DATA}", f"b0 {USER}",
             f"0{NET_TAIL}", f"0{NET_HEAD}", "$end"]
    if form == "empty":
        return lines
    running = cycles - RESET_CYCLES
    for cycle in range(cycles + quiet):
        lines += [f"#{period // 2 + cycle * period}", f"1{CLK}", f"{cycle % 2}{NET_TAIL}", f"{cycle % 2}{NET_HEAD}"]

        # Inputs for the next rising edge, driven on the falling edge
        lines += [f"#{(cycle + 1) * period}", f"0{CLK}"]
        upcoming = cycle + 1
        if upcoming == RESET_CYCLES:
            lines.append(f"1{RST_N}")
        if cycle < cycles:
            flips = toggles // cycles + (1 if cycle < toggles % cycles else 0)
            for bit in range(flips):
                data ^= 1 << ((place + bit) % DATA_BITS)
            place += flips
            value = f"{data:b}"
            if form == "garbled" and cycle == cycles // 2:
                value = value[:-1] + "2"
            lines.append(f"b{value} {DATA}")
        step = upcoming - RESET_CYCLES
        valid = 0 <= step < running and (step + 1) * samples // running > step * samples // running
        if form != "no-valid":
            lines.append(f"{int(valid)}{VALID}")
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("reference", help="reference port activity (scripts/power_activity.json)")
parser.add_argument("block")
parser.add_argument("run")
parser.add_argument("out")
parser.add_argument("--form", choices=FORMS, default="same")
parser.add_argument("--quiet", type=int, default=2000, help="idle cycles added in the quiet form")
parser.add_argument("--period-ps", type=int, default=10000)
arguments = parser.parse_args()

with open(arguments.reference) as file:
    figures = json.load(file)[arguments.block][arguments.run]
quiet = arguments.quiet if arguments.form == "quiet" else 0
lines = header(arguments.form) + body(figures["clk_cycles"], figures["samples"], figures["data_toggles"],
                                      quiet, arguments.period_ps, arguments.form)
with open(arguments.out, "w") as file:
    file.write("\n".join(lines) + "\n")
