#!/usr/bin/env python3
# ============================================================================
# check_route_drc.py : a stage's detailed-router report holds no violation
# ============================================================================
"""Fails unless every named router report (detailed_route -output_drc) is
present, is read in full, and lists no violation.

Usage: python3 tools/check_route_drc.py REPORT...
       python3 tools/check_route_drc.py --self-test

A report lists each violation as three lines:

    violation type: Metal Spacing
        srcs: net:a net:VSS
        bbox = (9.9490, 24.2280) - (9.9950, 24.2460) on Layer M2

An empty report is a clean route. A missing report, or a line that fits
none of the three forms, fails the check. --self-test runs the check on
the reports of tests/cases/route_drc and fails unless clean.rpt passes and
violations.rpt, cut.rpt and garbled.rpt fail.
"""

import re
import sys
from pathlib import Path

TYPE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
BOX = re.compile(r"^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$")

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "route_drc"


def read_report(path):
    """Violations of one report, as (type, sources, layer); raises ValueError."""
    lines = Path(path).read_text().splitlines()
    violations = []
    number = 0
    while number < len(lines):
        line = lines[number]
        if not line.strip():
            number += 1
            continue
        kind = TYPE.match(line)
        if not kind:
            raise ValueError("%s:%d: not a violation line: %r" % (path, number + 1, line))
        if number + 2 >= len(lines):
            raise ValueError("%s:%d: violation without its sources and box" % (path, number + 1))
        sources = SOURCES.match(lines[number + 1])
        box = BOX.match(lines[number + 2])
        if not sources or not box:
            raise ValueError("%s:%d: violation not followed by srcs and bbox lines" % (path, number + 1))
        violations.append((kind.group(1), sources.group(1).split(), box.group(5)))
        number += 3
    return violations


def check(paths):
    """0 when every report is clean, 1 otherwise; prints one line a report."""
    failed = False
    for path in paths:
        try:
            violations = read_report(path)
        except (OSError, ValueError) as error:
            print("check_route_drc: FAIL %s" % error)
            failed = True
            continue
        if violations:
            failed = True
            kinds = {}
            for kind, _, layer in violations:
                key = "%s on %s" % (kind, layer)
                kinds[key] = kinds.get(key, 0) + 1
            summary = ", ".join("%d %s" % (count, key) for key, count in sorted(kinds.items()))
            print("check_route_drc: FAIL %s lists %d violations (%s)" % (path, len(violations), summary))
        else:
            print("check_route_drc: PASS %s lists no violation" % path)
    return 1 if failed else 0


def self_test():
    expected = {"clean.rpt": 0, "violations.rpt": 1, "cut.rpt": 1, "garbled.rpt": 1, "absent.rpt": 1}
    wrong = []
    for name, want in expected.items():
        got = check([str(CASES / name)])
        if got != want:
            wrong.append(name)
    if wrong:
        print("check_route_drc: self-test FAIL on %s" % ", ".join(wrong))
        return 1
    print("check_route_drc: self-test PASS (clean.rpt passes; violations.rpt, cut.rpt, garbled.rpt "
          "and a missing report fail)")
    return 0


def main(argv):
    if argv[1:] == ["--self-test"]:
        return self_test()
    if len(argv) < 2 or any(arg.startswith("-") for arg in argv[1:]):
        print("check_route_drc: FAIL usage: check_route_drc.py REPORT... | --self-test")
        return 1
    return check(argv[1:])


if __name__ == "__main__":
    sys.exit(main(sys.argv))
