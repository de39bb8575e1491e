#!/usr/bin/env python3
# ============================================================================
# check_ir_total.py : static IR drop of slice and top together
# ============================================================================
"""Adds the static IR drop that sign-off measured at the top (bumps to the
slice pins and its own cells) to the slice's own (M6 pins to its cells), since
the drops add through the hierarchy, and fails above the total limit.

Sign-off's top figure is taken where it draws each slice's current, at the
middle of the slice's pins. tools/check_ir_pin_ends.py gives the top's drop
along the pins with the slice's current drawn along them, so for every slice
and rail its worst crossing (a far end of the pins, or an inner crossing
where that is worse) is added to the slice's own figure as well. A slice or
rail without its figures, a figure that is not a number, results of another
level or another database, or results whose cross-check failed, fail the
check.

Bad input in tests/cases/ir_total, given with --pin-ends:
  vss_missing.json  pin-end results without the VSS figures of u_slice_3;
                    fails on that slice and rail.
"""

import argparse
import json
import math
import os
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def ir_figure(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    if not isinstance(report, dict):
        raise CheckError("%s is not a sign-off report" % path)
    if report.get("top") != level:
        raise CheckError("%s is a report of %s, not of %s" % (path, report.get("top"), level))
    if report.get("early"):
        raise CheckError("%s is an early run, which has no IR analysis" % path)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CheckError("%s has no ir check (not run: %s)"
                         % (path, "yes" if "ir" in report.get("not_run", []) else "no"))
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise CheckError("%s gives no figure ir_drop_pct (ir check %s)" % (path, check.get("status")))
    return float(value), check.get("status"), report


def slice_names(settings):
    """Slice instances of the top, from its slice_rows setting."""
    try:
        with open(settings) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (settings, error))
    found = re.search(r"^set slice_rows \[list((?:[^\]\n]*\\\n)*[^\]\n]*)\]", text, re.M)
    if not found:
        raise CheckError("%s sets no slice_rows" % settings)
    names = [name for row in re.findall(r"\{([^}]*)\}", found.group(1)) for name in row.split()]
    if not names:
        raise CheckError("%s names no slice in slice_rows" % settings)
    return names


def pin_end_figures(path, names, top_report):
    """The top's worst drop at each slice's pin crossings, per rail, and a
    list of what is missing or wrong."""
    try:
        with open(path) as handle:
            results = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    if not isinstance(results, dict) or results.get("tool") != "check_ir_pin_ends.py":
        raise CheckError("%s is not a result of check_ir_pin_ends.py" % path)
    problems = []
    if results.get("level") != "dsc_top":
        problems.append("%s is of level %s, not dsc_top" % (path, results.get("level")))
    if results.get("odb_sha256") not in top_report.get("inputs", {}).values():
        problems.append("%s comes from a database that the top's sign-off report did not judge" % path)
    cross_check = results.get("cross_check")
    if not isinstance(cross_check, dict) or cross_check.get("passed") is not True:
        problems.append("%s did not pass its cross-check against sign-off" % path)

    slices = results.get("slices")
    if not isinstance(slices, dict):
        slices = {}
        problems.append("%s holds no slices" % path)
    figures = {}
    for name in names:
        for rail in RAILS:
            entry = slices.get(name, {}).get(rail) if isinstance(slices.get(name), dict) else None
            if not isinstance(entry, dict):
                problems.append("%s has no %s figures for %s" % (path, rail, name))
                continue
            values = []
            for key in ("far_end_pct", "worst_crossing_pct"):
                value = entry.get(key)
                if (not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value)
                        or value < 0):
                    problems.append("%s: %s %s has no usable %s (%r)" % (path, name, rail, key, value))
                else:
                    values.append(float(value))
            if len(values) == 2:
                figures[(name, rail)] = (values[0], max(values))
    extra = sorted(set(slices) - set(names))
    if extra:
        problems.append("%s holds slices that the top does not place: %s" % (path, ", ".join(extra)))
    return figures, problems


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-report", default=os.path.join(root, "build", "signoff", "dsc_top", "report.json"))
    parser.add_argument("--slice-report", default=os.path.join(root, "build", "signoff", "dsc_slice", "report.json"))
    parser.add_argument("--pin-ends", default=os.path.join(root, "build", "checks", "ir_pin_ends", "pin_ends.json"),
                        help="results of tools/check_ir_pin_ends.py")
    parser.add_argument("--settings", default=os.path.join(root, "flow", "settings", "dsc_top.tcl"))
    args = parser.parse_args()

    try:
        top, top_status, top_report = ir_figure(args.top_report, "dsc_top")
        block, block_status, _ = ir_figure(args.slice_report, "dsc_slice")
        names = slice_names(args.settings)
        pin_ends, problems = pin_end_figures(args.pin_ends, names, top_report)
    except CheckError as error:
        print("FAIL " + str(error))
        return 1

    total = top + block
    print("dsc_top   %6.3f %%  (ir check %s)" % (top, top_status))
    print("dsc_slice %6.3f %%  (ir check %s)" % (block, block_status))
    print("FIGURE ir_total_drop_pct %.3f" % total)

    # Pin crossings
    print("%-10s %-4s %8s %8s %8s" % ("slice", "rail", "far end", "worst", "total"))
    sums = {}
    for (name, rail), (far_end, worst) in sorted(pin_ends.items()):
        sums[(name, rail)] = worst + block
        print("%-10s %-4s %6.3f %% %6.3f %% %6.3f %%" % (name, rail, far_end, worst, worst + block))
    if sums:
        worst_key = max(sums, key=sums.get)
        print("FIGURE ir_top_pin_end_pct %.3f" % max(far_end for far_end, _ in pin_ends.values()))
        print("FIGURE ir_total_pin_end_pct %.3f" % sums[worst_key])

    failed = False
    for problem in problems:
        print("FAIL " + problem)
        failed = True
    if total > LIMIT_PCT:
        print("FAIL static IR drop of both levels %.3f %% is over %.1f %%" % (total, LIMIT_PCT))
        failed = True
    for (name, rail), value in sorted(sums.items()):
        if value > LIMIT_PCT:
            print("FAIL static IR drop of both levels at the pins of %s on %s %.3f %% is over %.1f %%"
                  % (name, rail, value, LIMIT_PCT))
            failed = True
    if failed:
        return 1
    print("PASS static IR drop of both levels %.3f %%, and %.3f %% along the slice pins"
          " (%s %s), at most %.1f %%" % (total, sums[worst_key], worst_key[0], worst_key[1], LIMIT_PCT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
