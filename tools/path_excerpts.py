#!/usr/bin/env python3
# ============================================================================
# path_excerpts.py : worst setup and hold paths for run records
# ============================================================================
"""Write the worst setup and hold path of a sign-off run, per mode and
corner, and of a flat-timing run, into one text file for runs/.

    path_excerpts.py --signoff build/signoff/dsc_top --flat build/checks/flat_timing \\
        --run route-6 --out runs/top_route6_paths.txt

A report without a path, or a path without a slack line, fails.
"""

import argparse
import os
import re
import sys

SIGNOFF_REPORTS = [("func", "SS", "setup"), ("shift", "SS", "setup"),
                   ("func", "FF", "hold"), ("shift", "FF", "hold"), ("func", "SS", "hold")]
FLAT_SECTIONS = [("func", "SS", "worst paths (max)"), ("func", "SS", "worst paths (min)"),
                 ("func", "FF", "worst paths (min)"),
                 ("func", "FF", "worst paths out of the slices (min)"),
                 ("func", "FF", "worst paths into the slices (min)")]


class ExcerptError(Exception):
    pass


def path_blocks(text):
    """Path reports in text, each with its slack."""
    blocks = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.lstrip().startswith("Startpoint:"):
            continue
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise ExcerptError("a path without a slack line")
        end = block.index(slack.group(0)) + len(slack.group(0))
        blocks.append((float(slack.group(1)), block[:end].rstrip()))
    return blocks


def worst(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ExcerptError("cannot read %s: %s" % (path, error))
    blocks = path_blocks(text)
    if not blocks:
        raise ExcerptError("%s holds no path" % path)
    return min(blocks, key=lambda block: block[0])


def flat_section(path, title):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ExcerptError("cannot read %s: %s" % (path, error))
    sections = re.split(r"^==== ", text, flags=re.M)
    for section in sections:
        if section.startswith(title + "\n"):
            blocks = path_blocks(section)
            if not blocks:
                raise ExcerptError("%s: section '%s' holds no path" % (path, title))
            return min(blocks, key=lambda block: block[0])
    raise ExcerptError("%s has no section '%s'" % (path, title))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="a sign-off run folder")
    parser.add_argument("--flat", help="a flat-timing run folder (tools/check_flat_timing.py --build)")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["Worst paths of run %s, written by tools/path_excerpts.py from %s%s."
             % (args.run, args.signoff, " and " + args.flat if args.flat else ""),
             "Times in the sign-off reports are in ns, in the flat reports in ps.", ""]
    try:
        for mode, corner, check in SIGNOFF_REPORTS:
            slack, block = worst(os.path.join(args.signoff, "timing", mode, corner, check + ".rpt"))
            lines += ["=" * 78, "sign-off, %s, %s, %s: worst slack %s" % (mode, corner, check, slack),
                      "=" * 78, block, ""]
        if args.flat:
            for mode, corner, title in FLAT_SECTIONS:
                slack, block = flat_section(os.path.join(args.flat, "%s_%s" % (mode, corner), "sta.log"), title)
                lines += ["=" * 78, "flat, %s, %s, %s: worst slack %s" % (mode, corner, title, slack),
                          "=" * 78, block, ""]
    except ExcerptError as error:
        print("FAIL %s" % error)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("path_excerpts: %s written" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
