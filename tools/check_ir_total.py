#!/usr/bin/env python3
# ============================================================================
# check_ir_total.py : static IR drop of slice and top together
# ============================================================================
"""Adds the static IR drop that sign-off measured at the top (bumps to the
slice pins and its own cells) to the slice's own (M6 pins to its cells), since
the drops add through the hierarchy, and fails above the total limit."""

import argparse
import json
import os
import sys

LIMIT_PCT = 3.0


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
    return float(value), check.get("status")


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-report", default=os.path.join(root, "build", "signoff", "dsc_top", "report.json"))
    parser.add_argument("--slice-report", default=os.path.join(root, "build", "signoff", "dsc_slice", "report.json"))
    args = parser.parse_args()

    try:
        top, top_status = ir_figure(args.top_report, "dsc_top")
        block, block_status = ir_figure(args.slice_report, "dsc_slice")
    except CheckError as error:
        print("FAIL " + str(error))
        return 1

    total = top + block
    print("dsc_top   %6.3f %%  (ir check %s)" % (top, top_status))
    print("dsc_slice %6.3f %%  (ir check %s)" % (block, block_status))
    print("FIGURE ir_total_drop_pct %.3f" % total)
    if total > LIMIT_PCT:
        print("FAIL static IR drop of both levels %.3f %% is over %.1f %%" % (total, LIMIT_PCT))
        return 1
    print("PASS static IR drop of both levels %.3f %% (at most %.1f %%)" % (total, LIMIT_PCT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
