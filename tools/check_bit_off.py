#!/usr/bin/env python3
# ============================================================================
# check_bit_off.py : compare base and final soft-symbol streams
# ============================================================================
"""Fails unless two soft-symbol files hold the same symbols in the same order.

Usage: python3 tools/check_bit_off.py BASE FINAL

Each file holds one symbol per line as three hexadecimal fields, I and Q
(12 bits) and the weight (10 bits). Lines that start with // are skipped.
tests/cases/final/workload_off/altered.hex differs from base.hex in one
symbol (number 1,000) and gives FAIL.
"""

import sys

FIELD_LIMITS = (0xFFF, 0xFFF, 0x3FF)


def read_symbols(path):
    symbols = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            fields = text.split()
            if len(fields) != 3:
                raise ValueError("%s:%d: expected three fields, found %r" % (path, number, text))
            values = tuple(int(field, 16) for field in fields)
            if any(value > limit for value, limit in zip(values, FIELD_LIMITS)):
                raise ValueError("%s:%d: field out of range in %r" % (path, number, text))
            symbols.append(values)
    return symbols


def signed12(value):
    return value - 0x1000 if value & 0x800 else value


def describe(symbol):
    return "I %d, Q %d, weight %d" % (signed12(symbol[0]), signed12(symbol[1]), symbol[2])


def main(argv):
    if len(argv) != 3:
        print("FAIL usage: check_bit_off.py BASE FINAL")
        return 1
    try:
        base = read_symbols(argv[1])
        final = read_symbols(argv[2])
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    if not base:
        print("FAIL %s holds no symbols" % argv[1])
        return 1

    differing = [n for n, (a, b) in enumerate(zip(base, final)) if a != b]
    if differing:
        first = differing[0]
        print("FAIL %d of %d symbols differ, first is symbol %d: base %s, final %s"
              % (len(differing), min(len(base), len(final)), first, describe(base[first]),
                 describe(final[first])))
        return 1
    if len(base) != len(final):
        print("FAIL base has %d symbols and final %d, equal up to %d"
              % (len(base), len(final), min(len(base), len(final))))
        return 1
    print("PASS %d symbols equal" % len(base))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
