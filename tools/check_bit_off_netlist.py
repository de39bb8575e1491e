#!/usr/bin/env python3
# ============================================================================
# check_bit_off_netlist.py : bit-off symbols of both slice netlists
# ============================================================================
"""Runs the final revision's slice bench on the base and the final slice
netlists in Icarus Verilog, on case workload_off (RATE_TRACK at 0), and fails
unless the bench passes on each and both give the base model's symbols.

Usage: python3 tools/check_bit_off_netlist.py [--release 1.1]
           [--base-odb ODB | --base-netlist V] [--final-odb ODB | --final-netlist V]
           [--self-test]

Run tools/final_rtl.sh first; the bench is build/final/tb/dsc_slice_tb.sv.
The symbols of each netlist are written in the format of check_bit_off.py,
which compares base netlist against final netlist and each against
tests/cases/final/workload_off/base.hex. With --self-test the check must
also fail against altered.hex and on a copy of the base netlist with one
gate changed at sym_i[0].

With --release 1.1 (run tools/release_rtl.sh first) the bench is
build/r1_1/final/tb/dsc_slice_tb.sv, the case tests/cases/final_1_1/workload_off,
and the netlists default to the synthesized ones of release 1.1,
build/r1_1/dsc_slice/1_synth.v and build/r1_1/final/dsc_slice/1_synth.v.
The routed netlists are taken with --base-odb and --final-odb."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

from check_scan_shift import CheckError, netlist_contents, netlist_from_odb, run, write_models

CASES = os.path.join("tests", "cases", "final")
CASE = "workload_off"
PLUSARGS = ["+cases=" + CASES, "+test=" + CASE, "+trace", "+keep_going"]

SYMBOL = re.compile(r"SYMBOL (\d+) (\d+) (\d+) ([0-9a-f]{3}) ([0-9a-f]{3}) ([0-9a-f]{3})$")
BENCH_FAIL = re.compile(r"BENCH FAIL (.*) \(test \w+, cycle \d+\)$")
ERROR_COUNT = re.compile(r"(\d+) errors$")
FIGURE = re.compile(r"FIGURE (\w+) (\S+)$")
HARMLESS = re.compile(r"^(WARNING: \S+: \$readmemh\(\S+\): Not enough words in the file for the "
                      r"requested range \[0:\d+\]\.|\S+: \$finish called at \d+ \(\w+\))$")

# The base revision reads REVISION 1 in ID, where the final bench expects 2.
# That read is the one bench failure excused on the base netlist.
REVISION_READ = "register 0f reads 00000104, expected 00000204 (mask ffffffff)"


def use_release_1_1():
    """Cases of release 1.1, whose ID reads MINOR 1 in both revisions."""
    global CASES, PLUSARGS, REVISION_READ
    CASES = os.path.join("tests", "cases", "final_1_1")
    PLUSARGS = ["+cases=" + CASES, "+test=" + CASE, "+trace", "+keep_going"]
    REVISION_READ = "register 0f reads 00010104, expected 00010204 (mask ffffffff)"


def add_fault(text, netlist):
    """The netlist with sym_i[0] ANDed with sym_weight[0], which keeps the
    idle outputs at 0, so that the bench's idle check does not decide."""
    # Routed netlists drive the port through a buffer, which becomes the AND.
    drivers = {}
    for port in ("sym_i[0]", "sym_weight[0]"):
        found = list(re.finditer(r"^ *(BUFx\w+_ASAP7_75t_\w+) +(\S+) *\(\.A\(([^()]+)\),\s*\.Y\(%s\)\);\n"
                                 % re.escape(port), text, re.M))
        if len(found) == 1:
            drivers[port] = found[0]
    if len(drivers) == 2:
        target = drivers["sym_i[0]"]
        gate = " AND2x2_ASAP7_75t_R %s (.A(%s),\n    .B(%s),\n    .Y(sym_i[0]));\n" % (
            target.group(2), target.group(3), drivers["sym_weight[0]"].group(3))
        return text[:target.start()] + gate + text[target.end():]

    # A synthesized netlist drives it from any cell: its output moves to a
    # new net, which an added AND gate takes to the port.
    found = list(re.finditer(r"\.(Y|Q|QN|CON|SN)\(\s*sym_i\[0\]\s*\)", text))
    header = re.search(r"^module\s+dsc_slice\b.*?\);\n", text, re.M | re.S)
    if len(found) != 1 or header is None:
        raise CheckError("no single cell drives sym_i[0] in %s" % netlist)
    pin = found[0]
    gate = ("  AND2x2_ASAP7_75t_R bit_off_fault_gate (.A(bit_off_fault),\n"
            "    .B(sym_weight[0]),\n    .Y(sym_i[0]));\n")
    text = text[:pin.start()] + ".%s(bit_off_fault)" % pin.group(1) + text[pin.end():]
    end = re.search(r"^endmodule", text[header.end():], re.M).start() + header.end()
    return (text[:header.end()] + "  wire bit_off_fault;\n" + text[header.end():end] + gate
            + text[end:])


def simulate(name, netlist, bench, root, work, timeout):
    """Symbol file and bench verdict of one netlist."""
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(netlist):
        raise CheckError("missing netlist " + netlist)
    defined, masters = netlist_contents([netlist])
    if "dsc_slice" not in defined:
        raise CheckError("no module dsc_slice in " + netlist)
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7",
                           "verilog", "stdcell")
    models = os.path.join(folder, "cell_models.v")
    kit_files = write_models(masters, stdcell, models)
    bank_model = os.path.join(root, "tests", "four_state", "fakeram_256x64.v")

    simulation = os.path.join(folder, "bench.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "dsc_slice_tb", bench, models, bank_model]
        + kit_files + [netlist], os.path.join(folder, "compile.log"), timeout)
    output = run(["vvp", "-n", simulation] + PLUSARGS, os.path.join(folder, "simulate.log"),
                 timeout, cwd=root)

    # Trace and verdict
    symbols = []
    failures = []
    figures = {}
    passed = False
    segment = 0
    index = 0
    for line in output.splitlines():
        line = line.strip()
        if not line:
            continue
        found = SYMBOL.match(line)
        if found:
            number = int(found.group(3))
            if int(found.group(2)) != segment:
                segment = int(found.group(2))
                index = 0
            if number != index:
                raise CheckError("symbol %d of segment %d comes in place of %d" % (number, segment, index))
            index += 1
            symbols.append(found.group(4, 5, 6))
            continue
        found = BENCH_FAIL.match(line)
        if found:
            failures.append(found.group(1))
        elif FIGURE.match(line):
            figures[FIGURE.match(line).group(1)] = FIGURE.match(line).group(2)
        elif line == "BENCH PASS":
            passed = True
        elif not HARMLESS.match(line):
            raise CheckError("unparsed line from the simulation: %s" % line)
    if "cycles" not in figures:
        raise CheckError("the bench did not reach its end (see %s)" % os.path.join(folder, "simulate.log"))
    if not symbols:
        raise CheckError("the simulation gave no symbols")

    path = os.path.join(folder, "symbols.hex")
    with open(path, "w") as handle:
        handle.write("// %s netlist %s, %s/%s\n" % (name, netlist, CASES, CASE))
        for symbol in symbols:
            handle.write("%s %s %s\n" % symbol)
    return path, len(symbols), passed, failures, int(figures["cycles"])


def bench_verdict(name, passed, failures):
    """None when the bench passed, else the reason."""
    excused = [REVISION_READ, "1 errors"] if name == "base" and REVISION_READ in failures else []
    if failures == excused and (passed or excused):
        return None
    others = [reason for reason in failures if reason != REVISION_READ and not ERROR_COUNT.match(reason)]
    first = (others or failures or ["no BENCH PASS"])[0]
    return "%d failures listed, first: %s" % (len(failures), first)


def compare(checker, first, second):
    done = subprocess.run([sys.executable, checker, first, second], capture_output=True, text=True)
    lines = (done.stdout + done.stderr).strip().splitlines()
    return done.returncode == 0, lines[-1] if lines else "no output"


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release", choices=["1.0", "1.1"], default="1.0")
    parser.add_argument("--base-odb", help="default build/dsc_slice/7_eco.odb (release 1.0)")
    parser.add_argument("--base-netlist", help="base slice netlist (else written from --base-odb)")
    parser.add_argument("--final-odb", help="default build/final/dsc_slice/7_eco.odb (release 1.0)")
    parser.add_argument("--final-netlist", help="final slice netlist (else written from --final-odb)")
    parser.add_argument("--bench", help="default the final revision's copy of the slice bench")
    parser.add_argument("--reference",
                        help="symbols both netlists must give (default the base model's base.hex)")
    parser.add_argument("--build", help="work folder (default build/checks/bit_off_netlist, "
                                        "with _1_1 for release 1.1)")
    parser.add_argument("--self-test", action="store_true",
                        help="also require failures on altered.hex and on a one-gate fault")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    # Inputs of the release
    build = os.path.join(root, "build")
    if args.release == "1.1":
        use_release_1_1()
        if not args.base_odb:
            args.base_netlist = args.base_netlist or os.path.join(build, "r1_1", "dsc_slice", "1_synth.v")
        if not args.final_odb:
            args.final_netlist = args.final_netlist or os.path.join(build, "r1_1", "final", "dsc_slice",
                                                                    "1_synth.v")
        args.bench = args.bench or os.path.join(build, "r1_1", "final", "tb", "dsc_slice_tb.sv")
        args.build = args.build or os.path.join(build, "checks", "bit_off_netlist_1_1")
    args.base_odb = args.base_odb or os.path.join(build, "dsc_slice", "7_eco.odb")
    args.final_odb = args.final_odb or os.path.join(build, "final", "dsc_slice", "7_eco.odb")
    args.bench = args.bench or os.path.join(build, "final", "tb", "dsc_slice_tb.sv")
    args.reference = args.reference or os.path.join(root, CASES, CASE, "base.hex")

    start = time.time()
    work = os.path.abspath(args.build or os.path.join(root, "build", "checks", "bit_off_netlist"))
    os.makedirs(work, exist_ok=True)
    checker = os.path.join(here, "check_bit_off.py")
    failed = []

    # Tools and inputs
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError("%s is not on PATH" % tool)
        for path in (args.bench, args.reference, checker):
            if not os.path.isfile(path):
                raise CheckError("missing file " + path)
        netlists = {}
        for name, given, odb in (("base", args.base_netlist, args.base_odb),
                                 ("final", args.final_netlist, args.final_odb)):
            if given:
                netlists[name] = os.path.abspath(given)
                continue
            os.makedirs(os.path.join(work, name), exist_ok=True)
            netlists[name] = netlist_from_odb(os.path.abspath(odb), os.path.join(work, name, "dsc_slice.v"),
                                              os.path.join(work, name), args.timeout)
    except CheckError as error:
        print("FAIL %s" % error)
        return 1

    # Simulations
    symbols = {}
    for name in ("base", "final"):
        begun = time.time()
        try:
            path, count, passed, failures, cycles = simulate(name, netlists[name], args.bench, root,
                                                             work, args.timeout)
        except CheckError as error:
            print("FAIL %s netlist: %s" % (name, error))
            failed.append(name)
            continue
        symbols[name] = path
        reason = bench_verdict(name, passed, failures)
        excused = " (ID read of revision 1 excused)" if name == "base" and REVISION_READ in failures else ""
        print("%s: %s, %d symbols, %d cycles, bench %s%s, %.0f s"
              % (name, netlists[name], count, cycles, "PASS" if reason is None else "FAIL",
                 excused, time.time() - begun))
        if reason is not None:
            print("FAIL %s netlist: the bench fails: %s" % (name, reason))
            failed.append(name + " bench")
        print("FIGURE bit_off_netlist_symbols_%s %d" % (name, count))

    # Comparisons
    pairs = [("base netlist against final netlist", "base", "final"),
             ("reference against base netlist", "reference", "base"),
             ("reference against final netlist", "reference", "final")]
    symbols["reference"] = args.reference
    for label, first, second in pairs:
        if first not in symbols or second not in symbols:
            print("FAIL %s: no symbols to compare" % label)
            failed.append(label)
            continue
        equal, line = compare(checker, symbols[first], symbols[second])
        print("%s: %s" % (label, line))
        if not equal:
            failed.append(label)

    # Self-test on bad inputs
    if args.self_test:
        altered = os.path.join(root, CASES, CASE, "altered.hex")
        if "base" not in symbols or not os.path.isfile(altered):
            print("FAIL self-test: no base netlist symbols or no %s" % altered)
            failed.append("self-test")
        else:
            equal, line = compare(checker, symbols["base"], altered)
            print("self-test, base netlist against altered.hex: %s" % line)
            if equal:
                print("FAIL self-test: the comparison passed altered.hex")
                failed.append("self-test altered")

        # One gate changed at sym_i[0]
        try:
            begun = time.time()
            with open(netlists["base"]) as handle:
                text = handle.read()
            os.makedirs(os.path.join(work, "fault"), exist_ok=True)
            faulty = os.path.join(work, "fault", "dsc_slice.v")
            with open(faulty, "w") as handle:
                handle.write(add_fault(text, netlists["base"]))
            path, count, passed, failures, cycles = simulate("fault", faulty, args.bench, root, work,
                                                             args.timeout)
            reason = bench_verdict("fault", passed, failures)
            print("self-test, fault at sym_i[0]: %d symbols, bench %s, %.0f s"
                  % (count, "PASS" if reason is None else "FAIL (%s)" % reason, time.time() - begun))
            equal, line = compare(checker, symbols.get("base", args.reference), path)
            print("self-test, base netlist against fault: %s" % line)
            if equal:
                print("FAIL self-test: the comparison passed the netlist with the fault")
                failed.append("self-test fault")
        except CheckError as error:
            print("FAIL self-test: %s" % error)
            failed.append("self-test fault")

    print("runtime %.0f s" % (time.time() - start))
    if failed:
        print("FAIL bit-off netlists: %s" % ", ".join(failed))
        return 1
    print("PASS bit-off netlists: base and final give the symbols of %s" % os.path.relpath(args.reference, root))
    return 0


if __name__ == "__main__":
    sys.exit(main())
