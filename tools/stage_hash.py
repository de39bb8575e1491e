#!/usr/bin/env python3
# ============================================================================
# stage_hash.py : content stamp of a flow stage's inputs
# ============================================================================
"""Write the hash of the named files into STAMP when it differs.

make keys each stage on its stamp, so a stage is redone when the content of
an input changes and not when a fresh checkout gives the files new dates.
"""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(paths):
    total = hashlib.sha256()
    for name in paths:
        path = Path(name)
        if not path.is_file():
            raise FileNotFoundError(f"stage input {name} is missing")
        total.update(name.encode() + b"\0")
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
        total.update(b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()

    try:
        value = digest(args.inputs) + "\n"
    except FileNotFoundError as error:
        print(f"stage_hash: {error}", file=sys.stderr)
        return 1

    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == value:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stage_hash: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
