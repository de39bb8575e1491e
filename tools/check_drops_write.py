#!/usr/bin/env python3
# ============================================================================
# check_drops_write.py : DROPS bench on both 1.1 register blocks
# ============================================================================
"""Runs tb/dsc_regs_drops_tb.sv on the dsc_regs of both release 1.1
revisions, and with --self-test also on a copy whose write meeting new drops
loads 1 instead of the drop count, which the bench must fail."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPOSITORY, "tb", "dsc_regs_drops_tb.sv")
GATE_MODEL = os.path.join(REPOSITORY, "tests", "four_state", "icg_model.v")
TOP = "dsc_regs_drops_tb"
REVISIONS = ["base", "final"]

# Paths in the design descriptions, as tools/release_rtl.sh writes them
DESCRIBED_ROOT = "build/r1_1"

MUTATION_FROM = "drops <= 16'(drop_count);"
MUTATION_TO = "drops <= 16'(drop_count != 2'd0);"

PASS_LINE = re.compile(r"^DROPS_TB PASS (\d+) checks in (\d+) cycles$")
FAIL_LINE = re.compile(r"^DROPS_TB FAIL (.*)$")
SUMMARY_FAIL = re.compile(r"^(\d+) of (\d+) checks in (\d+) cycles$")


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    """Runs one tool and keeps its output in log; returns (code, output)."""
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError("%s did not finish: %s" % (command[0], error))
    output = done.stdout + done.stderr
    with open(log, "w") as handle:
        handle.write(output)
    return done.returncode, output


def tail(output, lines=15):
    return "\n  ".join(output.strip().splitlines()[-lines:])


def sources(root, revision):
    """The gate wrapper, the packages that dsc_regs.sv uses, and dsc_regs.sv."""
    description = os.path.join(root, revision, "dsc_slice.json")
    try:
        with open(description) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError("cannot read the file list of %s: %s" % (description, error))

    prefix = "%s/%s/" % (DESCRIBED_ROOT, revision)
    paths = {}
    for name in files:
        if name.startswith(prefix):
            path = os.path.join(root, revision, name[len(prefix):])
        else:
            path = os.path.join(REPOSITORY, name)
        paths.setdefault(os.path.basename(name), []).append(path)
    for needed in ("dsc_clock_gate.sv", "dsc_regs.sv"):
        if len(paths.get(needed, [])) != 1:
            raise CheckError("%s lists %s %d times" % (description, needed, len(paths.get(needed, []))))
        if not os.path.isfile(paths[needed][0]):
            raise CheckError("missing file %s, listed in %s" % (paths[needed][0], description))

    # Icarus cannot read the tables package, so a package is taken only
    # when the register block names it.
    with open(paths["dsc_regs.sv"][0]) as handle:
        text = handle.read()
    chosen = []
    for base, found in paths.items():
        package = base[:-len(".sv")]
        if base.endswith("_pkg.sv") and re.search(r"\b%s\s*::|\bimport\s+%s\b" % (package, package), text):
            for path in found:
                if not os.path.isfile(path):
                    raise CheckError("missing file %s, listed in %s" % (path, description))
                chosen.append(path)
    return chosen + paths["dsc_clock_gate.sv"] + paths["dsc_regs.sv"]


def mutate(files, work):
    """A copy of dsc_regs.sv in work with the mutation; the list with it in place."""
    original = next(path for path in files if os.path.basename(path) == "dsc_regs.sv")
    with open(original) as handle:
        text = handle.read()
    count = text.count(MUTATION_FROM)
    if count != 1:
        raise CheckError("%r found %d times in %s, expected once" % (MUTATION_FROM, count, original))
    os.makedirs(work, exist_ok=True)
    mutant = os.path.join(work, "dsc_regs.sv")
    with open(mutant, "w") as handle:
        handle.write(text.replace(MUTATION_FROM, MUTATION_TO))
    return [mutant if path == original else path for path in files]


def simulate(files, revision, work, simulator, timeout):
    """Builds and runs the bench; returns (code, output, build seconds, run seconds)."""
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    defines = ["FINAL_REVISION"] if revision == "final" else []
    inputs = [BENCH, GATE_MODEL] + files

    start = time.time()
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--Mdir", os.path.join(work, "obj"), "--top-module", TOP, "-o", "bench"]
        command += ["-D" + name for name in defines] + inputs
        program = [os.path.join(work, "obj", "bench")]
    else:
        image = os.path.join(work, "bench.vvp")
        command = ["iverilog", "-g2012", "-s", TOP, "-o", image]
        command += ["-D" + name for name in defines] + inputs
        program = ["vvp", "-n", image]
    code, output = run(command, os.path.join(work, "build.log"), timeout)
    if code != 0:
        raise CheckError("%s failed on %s (see %s):\n  %s" % (command[0], revision, work, tail(output)))
    built = time.time() - start

    start = time.time()
    code, output = run(program, os.path.join(work, "run.log"), timeout, cwd=work)
    return code, output, built, time.time() - start


def summary(output):
    """The bench's result as a dict; raises unless exactly one summary line is found."""
    results = []
    failures = []
    for line in output.splitlines():
        line = line.strip()
        found = PASS_LINE.match(line)
        if found:
            results.append({"passed": True, "failed": 0, "checks": int(found.group(1)),
                            "cycles": int(found.group(2))})
            continue
        found = FAIL_LINE.match(line)
        if not found:
            continue
        total = SUMMARY_FAIL.match(found.group(1))
        if total:
            results.append({"passed": False, "failed": int(total.group(1)), "checks": int(total.group(2)),
                            "cycles": int(total.group(3))})
        else:
            failures.append(found.group(1))
    if len(results) != 1:
        raise CheckError("the bench gave %d summary lines, expected one" % len(results))
    result = results[0]
    result["failures"] = failures
    return result


def check_true(root, revision, build, simulator, timeout):
    files = sources(root, revision)
    work = os.path.join(build, simulator, revision)
    code, output, built, ran = simulate(files, revision, work, simulator, timeout)
    result = summary(output)
    if code != 0 or not result["passed"] or result["failures"]:
        raise CheckError("the bench fails on %s (exit %d, see %s):\n  %s" % (revision, code, work, tail(output)))
    print("PASS %s: %d checks in %d cycles (%s, build %.1f s, run %.1f s)"
          % (revision, result["checks"], result["cycles"], simulator, built, ran))


def check_mutant(root, revision, build, simulator, timeout):
    work = os.path.join(build, simulator, revision + "_mutant")
    files = mutate(sources(root, revision), os.path.join(work, "rtl"))
    code, output, built, ran = simulate(files, revision, os.path.join(work, "run"), simulator, timeout)
    result = summary(output)
    if code == 0 or result["passed"]:
        raise CheckError("the bench passes the mutant of %s (exit %d, see %s)" % (revision, code, work))

    # The mutant differs from the true copy only on a write meeting 2, so
    # its first failure must be there; one elsewhere points at the bench.
    first = result["failures"][0] if result["failures"] else "none printed"
    if "meeting 2" not in first:
        raise CheckError("the mutant of %s fails first on another check (see %s):\n  %s"
                         % (revision, work, tail(output)))
    print("PASS self-test %s: the bench fails on the mutant, %d of %d checks (%s, exit %d), first: %s"
          % (revision, result["failed"], result["checks"], simulator, code, first))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", nargs="?", default=os.path.join(REPOSITORY, DESCRIBED_ROOT),
                        help="folder with base/ and final/ of release 1.1 (default build/r1_1)")
    parser.add_argument("--build", default=os.path.join(REPOSITORY, "build", "checks", "drops_write"),
                        help="work folder (default build/checks/drops_write)")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--self-test", action="store_true",
                        help="also show the bench failing on a mutated copy of dsc_regs.sv")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    build = os.path.abspath(args.build)
    tools = ["verilator"] if args.simulator == "verilator" else ["iverilog", "vvp"]
    failed = False
    for tool in tools:
        if shutil.which(tool) is None:
            print("FAIL %s is not on PATH" % tool)
            failed = True
    for path in (BENCH, GATE_MODEL):
        if not os.path.isfile(path):
            print("FAIL missing file %s" % path)
            failed = True
    if failed:
        return 1

    checks = [check_true]
    if args.self_test:
        checks.append(check_mutant)
    for check in checks:
        for revision in REVISIONS:
            try:
                check(root, revision, build, args.simulator, args.timeout)
            except CheckError as error:
                print("FAIL %s: %s" % (revision, error))
                failed = True

    print("check_drops_write: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
