#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold flavour mix of a netlist or database
# ============================================================================
"""Count standard cells by threshold flavour and fail above the SLVT limit.

A Verilog netlist is read directly. An OpenROAD database is read through
'openroad -python', which this script starts on itself when needed. Taps,
fillers and decaps are physical cells and are not counted.
"""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", re.MULTILINE)
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def netlist_masters(path):
    return INSTANCE.findall(path.read_text())


def database_masters(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    return [inst.getMaster().getName() for inst in block.getInsts()]


def count(masters):
    flavours = Counter()
    for master in masters:
        match = FLAVOUR.match(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(2)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="limit in percent of cells")
    args = parser.parse_args()

    path = Path(args.design)
    if not path.is_file():
        print(f"vt_share: {path} is missing", file=sys.stderr)
        return 1

    if path.suffix == ".odb":
        try:
            masters = database_masters(path)
        except ImportError:
            command = ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:]
            return subprocess.run(command, env=dict(os.environ, PYTHONUNBUFFERED="1")).returncode
    else:
        masters = netlist_masters(path)

    flavours = count(masters)
    total = sum(flavours.values())
    if total == 0:
        print(f"vt_share: no ASAP7 standard cell found in {path}", file=sys.stderr)
        return 1

    for flavour in ("L", "R", "SL"):
        share = 100.0 * flavours[flavour] / total
        print(f"vt_share: {NAMES[flavour]:5} {flavours[flavour]:7d} cells {share:5.1f} %")
    slvt = 100.0 * flavours["SL"] / total
    if slvt > args.max_slvt:
        print(f"vt_share: FAIL, SLVT is {slvt:.1f} % of {total} cells, above {args.max_slvt:.1f} %")
        return 1
    print(f"vt_share: PASS, SLVT is {slvt:.1f} % of {total} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
