#!/usr/bin/env python3
# =============================================================================
# port_activity.py : clock cycles, samples and input toggles of a VCD
# =============================================================================

import argparse
import os
import re
import sys

DATA_BITS = 32
SINGLE = ("clk", "rst_n", "rx_tvalid")
CHUNK_BYTES = 1 << 26

# Place of a whole rx_tdata vector in a code's entries, by its range
DOWNTO = DATA_BITS
UPTO = -1


class ActivityError(Exception):
    pass


# -----------------------------------------------------------------------------
# Header
# -----------------------------------------------------------------------------

def header_tokens(file):
    text = bytearray()
    last = None
    while last is None or text.find(b"$end", last) < 0:
        line = file.readline()
        if not line:
            raise ActivityError("ends before its $enddefinitions")
        if last is None and b"$enddefinitions" in line:
            last = len(text) + line.index(b"$enddefinitions") + len(b"$enddefinitions")
        text += line
    return text.decode("ascii", errors="replace").split()


def port_codes(tokens, scope):
    wanted = scope.split("/")
    path = []
    codes = {}
    unit = None
    at = 0
    while at < len(tokens):
        token = tokens[at]
        end = tokens.index("$end", at) if token.startswith("$") and token != "$end" else at
        fields = tokens[at + 1:end]
        if token == "$scope":
            if len(fields) != 2:
                raise ActivityError(f"has a $scope it cannot read ({' '.join(fields)})")
            path.append(fields[1])
        elif token == "$upscope":
            if not path:
                raise ActivityError("has an $upscope outside every scope")
            path.pop()
        elif token == "$timescale":
            unit = "".join(fields)
        elif token == "$var" and path == wanted:
            for entry in port_entries(fields, scope):
                codes.setdefault(fields[2], []).append(entry)
        at = end + 1
    return codes, unit


# rx_tdata may come as one vector or as single bits
def port_entries(fields, scope):
    if len(fields) < 4:
        raise ActivityError(f"has a $var it cannot read ({' '.join(fields)})")
    match = re.fullmatch(r"\\?(clk|rst_n|rx_tvalid|rx_tdata)(\[[^\]]*\])?", fields[3])
    if not match:
        return []
    if not fields[1].isdigit():
        raise ActivityError(f"has a $var it cannot read ({' '.join(fields)})")
    width = int(fields[1])
    name = match.group(1)
    index = match.group(2) or "".join(fields[4:])
    if name in SINGLE:
        if width != 1:
            raise ActivityError(f"declares {name} with {width} bits in scope {scope}")
        return [(name, 0)]
    if name != "rx_tdata":
        return []
    whole = re.fullmatch(r"\[(\d+):(\d+)\]", index)
    single = re.fullmatch(r"\[(\d+)\]", index)
    if width == DATA_BITS and not index:
        return [(name, DOWNTO)]
    if width == DATA_BITS and whole and {int(whole.group(1)), int(whole.group(2))} == {DATA_BITS - 1, 0}:
        return [(name, DOWNTO if int(whole.group(1)) > 0 else UPTO)]
    if width == 1 and single and int(single.group(1)) < DATA_BITS:
        return [(name, int(single.group(1)))]
    raise ActivityError(f"declares rx_tdata{index} with {width} bits, neither as [31:0] nor as single bits")


def check_ports(codes, scope):
    entries = [entry for found in codes.values() for entry in found]
    names = {name for name, _ in entries}
    missing = [name for name in SINGLE + ("rx_tdata",) if name not in names]
    if missing:
        raise ActivityError(f"has no {', '.join(missing)} in scope {scope}")
    for name in SINGLE:
        if sum(1 for entry in entries if entry[0] == name) > 1:
            raise ActivityError(f"declares {name} twice in scope {scope}")
    data = [place for name, place in entries if name == "rx_tdata"]
    vectors = [place for place in data if place in (DOWNTO, UPTO)]
    if not (len(vectors) == 1 and len(data) == 1) and sorted(data) != list(range(DATA_BITS)):
        raise ActivityError(f"declares rx_tdata neither once as a vector nor once per bit in scope {scope}")


# -----------------------------------------------------------------------------
# Value changes
# -----------------------------------------------------------------------------

class Counter:
    def __init__(self, codes):
        self.codes = codes
        self.level = {name: "x" for name in SINGLE}
        self.sampled = dict(self.level)
        self.data = "x" * DATA_BITS
        self.cycles = 0
        self.samples = 0
        self.toggles = 0
        self.first = None
        self.last = None

    # A rising edge takes rx_tvalid and rst_n as they stood before the changes
    # of its own time step, as the flops see them
    def time(self, text):
        if not text.isdigit():
            raise ActivityError(f"has a time it cannot read (#{text})")
        now = int(text)
        if self.last is not None and now < self.last:
            raise ActivityError(f"goes back in time from #{self.last} to #{now}")
        if self.first is None:
            self.first = now
        self.last = now
        self.sampled = dict(self.level)

    def change(self, value, code):
        value = value.lower()
        if not value or value.strip("01xz"):
            raise ActivityError(f"has a value it cannot read ({value} for {code})")
        for name, place in self.codes[code]:
            if name == "rx_tdata":
                self.data_change(value, place)
                continue
            if value[:-1].strip("0"):
                raise ActivityError(f"gives the 1-bit {name} the value {value}")
            level = value[-1]
            if name == "clk" and self.level["clk"] == "0" and level == "1":
                self.cycles += 1
                if self.sampled["rx_tvalid"] == "1" and self.sampled["rst_n"] == "1":
                    self.samples += 1
            self.level[name] = level

    # A toggle is a change of a bit between 0 and 1. Changes to or from x or z
    # are not counted.
    def data_change(self, value, place):
        width = DATA_BITS if place in (DOWNTO, UPTO) else 1
        if len(value) > width:
            if value[:-width].strip("0"):
                raise ActivityError(f"gives rx_tdata the value {value}")
            value = value[-width:]
        if len(value) < width:
            fill = "0" if value[0] == "1" else value[0]
            value = fill * (width - len(value)) + value
        if place == DOWNTO:
            new = value[::-1]
        elif place == UPTO:
            new = value
        else:
            new = self.data[:place] + value + self.data[place + 1:]
        old = self.data
        if old.strip("01") or new.strip("01"):
            self.toggles += sum(1 for a, b in zip(old, new) if a != b and a in "01" and b in "01")
        else:
            self.toggles += (int(old, 2) ^ int(new, 2)).bit_count()
        self.data = new


def count(path, scope):
    with open(path, "rb") as file:
        codes, unit = port_codes(header_tokens(file), scope)
        check_ports(codes, scope)

        # Only times and the lines of the four ports are parsed. Each line is
        # matched whole, so that a code never matches the tail of another.
        alternatives = b"|".join(re.escape(code.encode()) for code in sorted(codes, key=len, reverse=True))
        pattern = re.compile(rb"\n(?:#([^\n]*?)|([^\n ])(" + alternatives + rb")|[bB]([^\n ]*) ("
                             + alternatives + rb"))\r?(?=\n)")
        counter = Counter(codes)
        tail = b"\n"
        while True:
            block = file.read(CHUNK_BYTES)
            if block:
                cut = block.rfind(b"\n")
                if cut < 0:
                    tail += block
                    continue
                text = tail + block[:cut + 1]
                tail = block[cut:]
            else:
                text = tail + b"\n"
            for match in pattern.finditer(text):
                stamp, scalar, scalar_code, vector, vector_code = match.groups()
                if stamp is not None:
                    counter.time(stamp.decode("ascii", errors="replace").strip())
                elif scalar is not None:
                    counter.change(scalar.decode("ascii", errors="replace"), scalar_code.decode())
                else:
                    counter.change(vector.decode("ascii", errors="replace"), vector_code.decode())
            if not block:
                break

    if counter.first is None or counter.last <= counter.first:
        raise ActivityError("holds no span of time")
    if counter.cycles == 0:
        raise ActivityError(f"has no rising edge of clk in scope {scope}")
    return counter, unit


# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("out", help="activity record to write")
parser.add_argument("--scope", default="mackay_emu_tb/dut")
arguments = parser.parse_args()

try:
    counter, unit = count(arguments.vcd, arguments.scope)
except ActivityError as problem:
    print(f"port_activity: FAIL {arguments.vcd} {problem}")
    sys.exit(1)
except (OSError, ValueError, UnicodeError) as problem:
    print(f"port_activity: FAIL cannot read {arguments.vcd} ({problem})")
    sys.exit(1)

rate = counter.toggles / (DATA_BITS * counter.cycles)
lines = [
    f"# {os.path.basename(arguments.vcd)}, scope {arguments.scope}, "
    f"#{counter.first} to #{counter.last} in steps of {unit or 'an unstated unit'}",
    f"{'clk_cycles':<14} {counter.cycles:<12} rising edges of clk",
    f"{'samples':<14} {counter.samples:<12} rising edges of clk with rx_tvalid and rst_n at 1",
    f"{'data_toggles':<14} {counter.toggles:<12} changes between 0 and 1 of the {DATA_BITS} rx_tdata bits",
    f"{'toggle_rate':<14} {rate:<12.6f} toggles per rx_tdata bit per clk cycle",
]
with open(f"{arguments.out}.new", "w") as file:
    file.write("\n".join(lines) + "\n")
os.replace(f"{arguments.out}.new", arguments.out)
print(f"port_activity: {counter.cycles} clk cycles, {counter.samples} samples accepted, "
      f"rx_tdata toggle rate {rate:.6f} in {arguments.vcd}")
