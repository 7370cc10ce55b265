#!/usr/bin/env python3
# =============================================================================
# rtl_fault.py : copy of the RTL with the one line of a fault file changed
# =============================================================================
#
# rtl_fault.py FAULT ROOT changes, in the copy of the RTL under ROOT, the line
# that a fault file names. A fault file holds the lines
#
#   file: path of the RTL file, as in the design file
#   old:  the line as it stands, without its indent
#   new:  the line that takes its place
#
# and comments starting with '#'. The old line must stand exactly once in the
# file, or nothing is changed and the script exits 1; so does a fault file
# that lacks a field, holds one twice, or whose new line equals the old one.

import pathlib
import sys

if len(sys.argv) != 3:
    sys.exit("usage: rtl_fault.py FAULT ROOT")

fault_path = pathlib.Path(sys.argv[1])
root = pathlib.Path(sys.argv[2])

fields = {}
for number, line in enumerate(fault_path.read_text().splitlines(), 1):
    if not line.strip() or line.lstrip().startswith("#"):
        continue
    key, colon, value = line.partition(":")
    key = key.strip()
    if not colon or key not in ("file", "old", "new"):
        sys.exit(f"rtl_fault: {fault_path}:{number}: not a field of a fault: {line!r}")
    if key in fields:
        sys.exit(f"rtl_fault: {fault_path}:{number}: field {key} given twice")
    fields[key] = value.strip()

missing = [key for key in ("file", "old", "new") if not fields.get(key)]
if missing:
    sys.exit(f"rtl_fault: {fault_path}: no {', '.join(missing)}")
if fields["old"] == fields["new"]:
    sys.exit(f"rtl_fault: {fault_path}: the new line equals the old one")

target = root / fields["file"]
if not target.is_file():
    sys.exit(f"rtl_fault: {target} is not in the copy of the RTL")

lines = target.read_text().splitlines(keepends=True)
found = [index for index, line in enumerate(lines) if line.strip() == fields["old"]]
if len(found) != 1:
    sys.exit(f"rtl_fault: {fields['file']} holds the old line {len(found)} times, not once")

index = found[0]
line = lines[index]
indent = line[: len(line) - len(line.lstrip())]
ending = line[len(line.rstrip("\r\n")):]
lines[index] = indent + fields["new"] + ending
target.write_text("".join(lines))
print(f"rtl_fault: {fields['file']}, line {index + 1}, changed by {fault_path.name}")
