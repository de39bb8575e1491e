#!/usr/bin/env python3
# ============================================================================
# check_writer_mode.py : chip writer mode never 3, by induction
# ============================================================================
"""Proves with SBY, for the base and the final revision of release 1.1, that
the chip writer's mode register never holds 3 after a reset in the first
cycle, with every input free afterwards. The proof must end in a PASS by
k-induction for each revision.

Usage: python3 tools/check_writer_mode.py [ROOT] [--build DIR] [--self-test]

ROOT holds base/ and final/ as tools/release_rtl.sh writes them
(build/r1_1). --self-test also gives one assignment of mode the value 3 in
a copy of each writer and fails unless the proof then finds a trace from
reset.
"""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

REVISIONS = ["base", "final"]
SOURCES = ["dsc_chip_writer.sv", "dsc_clock_gate.sv"]
TOOLS = ["sby", "yosys", "yosys-smtbmc", "yices-smt2"]

MUTATION = ("mode <= MODE_RUNNING;", "mode <= 2'd3;")

DONE = re.compile(r"DONE \((\w+), rc=(\d+)\)$")
ENGINE = re.compile(r"summary: engine_0 \(smtbmc yices\) returned (\w+) for (basecase|induction)$")
TRACE = re.compile(r"summary:\s+failed assertion .* step (\d+)$")


class CheckError(Exception):
    pass


def revision_sources(root, revision):
    """The writer and its clock gate, as listed in the revision's design file."""
    design = os.path.join(root, revision, "dsc_slice.json")
    try:
        with open(design) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError("cannot read the RTL list from %s: %s" % (design, error))

    # The list names the files under build/r1_1; the same tree is taken under ROOT.
    found = {}
    for name in files:
        parts = name.split("/")
        if parts[-1] in SOURCES and revision in parts:
            found[parts[-1]] = os.path.join(root, revision, *parts[parts.index(revision) + 1:])
    for name in SOURCES:
        if name not in found:
            raise CheckError("%s lists no %s" % (design, name))
        if not os.path.isfile(found[name]):
            raise CheckError("missing file " + found[name])
    return found


def run_proof(repo, work, sources, timeout):
    """Runs the SBY job in work on the given RTL; returns its parsed outcome."""
    cases = os.path.join(repo, "tests", "cases", "writer_mode")
    inputs = {
        "writer_mode.sby": os.path.join(cases, "writer_mode.sby"),
        "writer_mode_proof.sv": os.path.join(cases, "writer_mode_proof.sv"),
        "icg_model.v": os.path.join(repo, "tests", "four_state", "icg_model.v"),
    }
    inputs.update(sources)
    for path in inputs.values():
        if not os.path.isfile(path):
            raise CheckError("missing file " + path)

    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for name, path in inputs.items():
        shutil.copy(path, os.path.join(work, name))

    # SBY runs its solvers as children, so a timeout stops its whole group.
    start = time.monotonic()
    try:
        job = subprocess.Popen(["sby", "-j", "2", "-f", "writer_mode.sby"], cwd=work, text=True,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        raise CheckError("sby did not start: %s" % error)
    try:
        output, _ = job.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(job.pid, signal.SIGKILL)
        job.communicate()
        raise CheckError("sby did not finish within %d s (%s)" % (timeout, work))
    seconds = time.monotonic() - start
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(output)

    # Outcome from the summary lines
    status = None
    engines = {}
    step = None
    for line in output.splitlines():
        line = line.rstrip()
        found = DONE.search(line)
        if found:
            status = found.group(1)
            if int(found.group(2)) != job.returncode:
                raise CheckError("sby reports rc=%s but exited with %d" % (found.group(2), job.returncode))
        found = ENGINE.search(line)
        if found:
            engines[found.group(2)] = found.group(1).upper()
        found = TRACE.search(line)
        if found and step is None:
            step = int(found.group(1))
    if status is None:
        tail = "\n  ".join(output.strip().splitlines()[-10:])
        raise CheckError("no result line from sby (see %s/sby.log):\n  %s" % (work, tail))
    if status == "PASS" and not (engines.get("basecase") == "PASS" and engines.get("induction") == "PASS"
                                 and "successful proof by k-induction." in output):
        raise CheckError("sby passed without both the base case and the induction step (%s)" % work)
    return status, engines, step, seconds


def mutate(source, work):
    """A copy of the writer in which the running assignment gives mode 3."""
    with open(source) as handle:
        text = handle.read()
    count = text.count(MUTATION[0])
    if count != 1:
        raise CheckError("'%s' found %d times in %s, expected once" % (MUTATION[0], count, source))
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, "dsc_chip_writer_mode3.sv")
    with open(copy, "w") as handle:
        handle.write(text.replace(MUTATION[0], MUTATION[1]))
    return copy


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    repo = os.path.dirname(here)
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("root", nargs="?", default=os.path.join(repo, "build", "r1_1"),
                        help="folder with base/ and final/ of release 1.1")
    parser.add_argument("--build", default=os.path.join(repo, "build", "checks", "writer_mode"),
                        help="build folder")
    parser.add_argument("--self-test", action="store_true", help="also show the proof fail on mode 3")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each proof")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    build = os.path.abspath(args.build)
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        print("FAIL %s not on PATH" % ", ".join(missing))
        return 1

    failed = False
    for revision in REVISIONS:
        try:
            sources = revision_sources(root, revision)
            status, engines, _, seconds = run_proof(repo, os.path.join(build, revision), sources,
                                                    args.timeout)
        except CheckError as error:
            print("FAIL %s: %s" % (revision, error))
            failed = True
            continue
        if status == "PASS":
            print("PASS %s: mode never 3 from reset, base case and induction passed (%.1f s)"
                  % (revision, seconds))
        else:
            print("FAIL %s: proof ended in %s (base case %s, induction %s; %s)"
                  % (revision, status, engines.get("basecase", "none"), engines.get("induction", "none"),
                     os.path.join(build, revision)))
            failed = True

        if not args.self_test:
            continue

        # Mode 3 assigned on acceptance must give a trace from reset
        work = os.path.join(build, revision + "_mode3")
        try:
            mutated = dict(sources, **{"dsc_chip_writer.sv": mutate(sources["dsc_chip_writer.sv"],
                                                                    os.path.join(build, "mutated", revision))})
            status, engines, step, seconds = run_proof(repo, work, mutated, args.timeout)
        except CheckError as error:
            print("FAIL %s self-test: %s" % (revision, error))
            failed = True
            continue
        if status == "FAIL" and engines.get("basecase") == "FAIL" and step is not None:
            print("PASS %s self-test: mode 3 on acceptance fails the proof, trace from reset to step %d "
                  "(%.1f s)" % (revision, step, seconds))
        else:
            print("FAIL %s self-test: the proof with mode 3 on acceptance ended in %s (base case %s; %s)"
                  % (revision, status, engines.get("basecase", "none"), work))
            failed = True

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
