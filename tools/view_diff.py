#!/usr/bin/env python3
# ============================================================================
# view_diff.py : a slice's port timing in two releases, side by side
# ============================================================================
"""Compares the slice's own port timing that abstract.tcl writes beside each
timing model (VIEWS/dsc_slice_CORNER.ports.tsv) between two sets of views,
such as release 1.0's and release 1.1's, and the two abstracts' outline and
pins. For each corner and kind of figure (setup and hold requirement at the
inputs, early and late clock-to-output at the outputs) it prints the largest
change and its port, and the change of the worst figure of that kind.

Usage: python3 tools/view_diff.py OLD_VIEWS NEW_VIEWS [--level dsc_slice]
                                  [--out FILE]

It fails on a missing file, a line that it can't read, a port or kind that
only one side has, or abstracts whose outline or pins differ.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
KINDS = ("setup", "hold", "early", "late")


def read_ports(path):
    figures = {}
    lines = path.read_text().splitlines()
    if len(lines) < 2 or lines[1].split("\t") != ["port", "kind", "rise", "fall"]:
        raise SystemExit(f"view_diff: {path} has no header 'port kind rise fall'")
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in KINDS:
            raise SystemExit(f"view_diff: {path} line {number} can't be read: {line!r}")
        # '-' is an edge that no path reaches
        try:
            pair = tuple(None if f == "-" else float(f) for f in fields[2:])
        except ValueError:
            raise SystemExit(f"view_diff: {path} line {number} can't be read: {line!r}")
        figures[(fields[0], fields[1])] = pair
    if not figures:
        raise SystemExit(f"view_diff: {path} holds no figures")
    return figures


def lef_frame(path):
    """Outline and pin shapes of an abstract, obstructions left out."""
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"view_diff: {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = re.findall(r"^\s*(LAYER\s+\S+|RECT\s+[^;]+);", match.group(2), re.M)
        pins[match.group(1)] = tuple(" ".join(s.split()) for s in shapes)
    if not pins:
        raise SystemExit(f"view_diff: {path} has no pins")
    return size.groups(), pins


def worst(figures, kind):
    """The greatest setup or hold requirement, the latest late arc and the
    earliest early arc, over both edges."""
    values = [v for (port, k), pair in figures.items() if k == kind for v in pair if v is not None]
    return min(values) if kind == "early" else max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--level", default="dsc_slice")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    out = [f"# view_diff.py: {args.level} views {args.old} (old) against {args.new} (new), ps",
           "corner\tkind\tports\tlargest_change\tport\tworst_old\tworst_new"]
    old_size, old_pins = lef_frame(args.old / f"{args.level}.lef")
    new_size, new_pins = lef_frame(args.new / f"{args.level}.lef")
    if old_size != new_size:
        raise SystemExit(f"view_diff: outline {old_size} against {new_size}")
    if old_pins != new_pins:
        changed = sorted(set(old_pins) ^ set(new_pins)) or \
            sorted(p for p in old_pins if old_pins[p] != new_pins[p])
        raise SystemExit(f"view_diff: pins differ: {' '.join(changed[:10])}")
    for corner in CORNERS:
        old = read_ports(args.old / f"{args.level}_{corner}.ports.tsv")
        new = read_ports(args.new / f"{args.level}_{corner}.ports.tsv")
        if set(old) != set(new):
            extra = sorted(set(old) ^ set(new))
            raise SystemExit(f"view_diff: {corner}: ports or kinds on one side only: {extra[:5]}")
        for kind in KINDS:
            keys = [key for key in old if key[1] == kind]
            for key in keys:
                if [v is None for v in old[key]] != [v is None for v in new[key]]:
                    raise SystemExit(f"view_diff: {corner}: {key} has a path on one side only")
            change, port = max((max([abs(n - o) for o, n in zip(old[key], new[key])
                                     if o is not None] or [0.0]), key[0]) for key in keys)
            out.append(f"{corner}\t{kind}\t{len(keys)}\t{change:.1f}\t{port}\t"
                       f"{worst(old, kind):.1f}\t{worst(new, kind):.1f}")
    out.append(f"outline {' x '.join(old_size)} um and {len(old_pins)} pins equal")
    text = "\n".join(out) + "\n"
    if args.out:
        args.out.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
