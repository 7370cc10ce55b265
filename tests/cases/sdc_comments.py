#!/usr/bin/env python3
# =============================================================================
# sdc_comments.py : constraints copied with only their comments changed
# =============================================================================
"""Copy every SDC file of a folder tree with its comments and blank lines changed.

Usage: sdc_comments.py SOURCE_DIR OUT_DIR [--swallow]

Each copy gains a comment under its banner, has its first comment paragraph
taken out, every other comment line upper-cased and every blank line doubled.
The commands stand as written, so synthesis of the copies must give the same
netlist as synthesis of the sources.

With --swallow, a comment that ends in a backslash is also put above the
create_clock of clk in the shared func.sdc (at the top of the tree). Line by
line that is still a comment edit, but Tcl continues a comment over a
backslash-newline, so the clock is lost. This is the bad input on which the
netlist comparison must fail.
"""

import argparse
import pathlib
import sys


def is_comment(line):
    return line.lstrip().startswith("#")


def is_rule(line):
    return line.startswith("# ---") or line.startswith("# ===")


def commands(lines):
    return [line.rstrip() for line in lines if line.strip() and not is_comment(line)]


def first_paragraph(lines, start):
    """Line range of the first comment paragraph that stands above a command."""
    index = start
    while index < len(lines):
        if is_comment(lines[index]) and not is_rule(lines[index]):
            end = index
            while end < len(lines) and is_comment(lines[end]) and not is_rule(lines[end]):
                end += 1
            if end < len(lines) and lines[end].strip() and not is_comment(lines[end]):
                return range(index, end)
            index = end
        index += 1
    return range(0)


def edit(lines, swallow):
    banner_end = max(index for index, line in enumerate(lines[:3]) if is_rule(line))
    removed = first_paragraph(lines, banner_end + 1)
    edited = lines[:banner_end + 1] + ["# Copy with its comments changed\n"]

    swallowed = False
    for index in range(banner_end + 1, len(lines)):
        line = lines[index]
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if index in removed:
            continue
        if not line.strip():
            edited += [line, line]
            if swallow and not swallowed and following.startswith("create_clock -name clk "):
                edited.append("# COMPUTE CLOCK \\\n")
                swallowed = True
        elif not is_comment(line) or is_rule(line):
            edited.append(line)
        elif swallow and not swallowed and following.startswith("create_clock -name clk "):
            edited += [line.upper(), "# COMPUTE CLOCK \\\n"]
            swallowed = True
        else:
            edited.append(line.upper())

    return edited, swallowed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source_dir", type=pathlib.Path)
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--swallow", action="store_true")
    args = parser.parse_args()

    sources = sorted(args.source_dir.rglob("*.sdc"))
    if not sources:
        sys.exit(f"sdc_comments: no SDC files in {args.source_dir}")
    args.out_dir.mkdir(parents=True, exist_ok=True)

    swallowed_any = False
    for source in sources:
        lines = source.read_text().splitlines(keepends=True)
        name = source.relative_to(args.source_dir)
        edited, swallowed = edit(lines, args.swallow and name == pathlib.Path("func.sdc"))
        swallowed_any |= swallowed
        if edited == lines:
            sys.exit(f"sdc_comments: {name} was not changed")
        if commands(edited) != commands(lines):
            sys.exit(f"sdc_comments: the commands of {name} changed")
        (args.out_dir / name).parent.mkdir(parents=True, exist_ok=True)
        (args.out_dir / name).write_text("".join(edited))
        print(f"{name}: {len(lines)} lines, {len(edited)} in the copy")

    if args.swallow and not swallowed_any:
        sys.exit("sdc_comments: no create_clock of clk in func.sdc")


if __name__ == "__main__":
    main()
