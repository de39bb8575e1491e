#!/usr/bin/env python3
# ============================================================================
# check_four_state.py : unknown control outputs after reset, Icarus
# ============================================================================
"""Simulates the RTL of each level in Icarus Verilog, four-state, from an
unknown start through resets of the specified length, idle cycles and
traffic, and fails if a checked output is ever unknown after the first reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

LEVELS = {
    "slice": {"design": os.path.join("designs", "dsc_slice.json"), "top": "dsc_slice",
              "bench": "four_state_slice_tb"},
    "top": {"design": "design.json", "top": "dsc_top", "bench": "four_state_top_tb"},
}
MODELS = ["fakeram_256x64.v", "icg_model.v"]

SUMMARY = re.compile(r"FOUR_STATE level=(\w+)((?: \w+=\d+)+)$")
PROBLEM = re.compile(r"FOUR_STATE_(X|NONZERO|HANG) ")
HARMLESS = re.compile(r"^(VCD info: .*|\S+: \$finish called at \d+ \(\w+\))$")


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    """Runs one tool, keeps its output in log and raises on a failure."""
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError("%s did not finish: %s" % (command[0], error))
    with open(log, "w") as handle:
        handle.write(done.stdout + done.stderr)
    if done.returncode != 0:
        tail = (done.stdout + done.stderr).strip().splitlines()[-15:]
        raise CheckError("%s failed (see %s):\n  %s" % (command[0], log, "\n  ".join(tail)))
    return done.stdout


def rtl_sources(root, level, work, patch, timeout):
    """The level's RTL list, copied and patched when a fault is given."""
    design_file = os.path.join(root, LEVELS[level]["design"])
    try:
        with open(design_file) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError("cannot read the RTL list from %s: %s" % (design_file, error))
    for name in files:
        if not os.path.isfile(os.path.join(root, name)):
            raise CheckError("missing RTL file " + name)
    if not patch:
        return [os.path.join(root, name) for name in files]

    # Faults are applied to a copy, never to the checkout.
    copy = os.path.join(work, "patched")
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.dirname(os.path.join(copy, name)), exist_ok=True)
        shutil.copy(os.path.join(root, name), os.path.join(copy, name))
    run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(patch)],
        os.path.join(work, "patch.log"), timeout)
    return [os.path.join(copy, name) for name in files]


def check_level(root, level, build, patch, timeout):
    settings = LEVELS[level]
    work = os.path.join(build, level)
    os.makedirs(work, exist_ok=True)
    bench_dir = os.path.join(root, "tests", "four_state")
    models = [os.path.join(bench_dir, name) for name in MODELS]
    bench = os.path.join(bench_dir, settings["bench"] + ".sv")
    for path in models + [bench]:
        if not os.path.isfile(path):
            raise CheckError("missing file " + path)
    for tool in ("yosys", "iverilog", "vvp", "patch"):
        if shutil.which(tool) is None:
            raise CheckError("%s is not on PATH" % tool)

    sources = rtl_sources(root, level, work, patch, timeout)

    # Icarus cannot read the unpacked array parameters of the tables package,
    # so slang elaborates the RTL into plain Verilog first. Only proc and the
    # passes that write_verilog needs run, so registers and reset values stay
    # as written.
    elaborated = os.path.join(work, settings["top"] + "_rtl.v")
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write("read_verilog -lib %s\n" % " ".join(models))
        handle.write("read_slang --top %s --ignore-assertions %s\n" % (settings["top"], " ".join(sources)))
        handle.write("hierarchy -check -top %s\n" % settings["top"])
        handle.write("proc\nmemory_collect\nsimplemap t:$bwmux\nopt_clean\n")
        handle.write("write_verilog -noattr %s\n" % elaborated)
    run(["yosys", "-q", "-s", script], os.path.join(work, "elaborate.log"), timeout)

    simulation = os.path.join(work, "four_state.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", settings["bench"], bench, elaborated] + models,
        os.path.join(work, "compile.log"), timeout)
    output = run(["vvp", "-n", simulation], os.path.join(work, "simulate.log"), timeout, cwd=work)

    summary = None
    problems = []
    for line in output.splitlines():
        line = line.strip()
        if not line:
            continue
        found = SUMMARY.match(line)
        if found:
            if found.group(1) != level:
                raise CheckError("the bench reports level %s, expected %s" % (found.group(1), level))
            summary = dict((key, int(value)) for key, value in
                           (item.split("=") for item in found.group(2).split()))
        elif PROBLEM.match(line):
            problems.append(line)
        elif not HARMLESS.match(line):
            raise CheckError("unparsed line from the %s bench: %s" % (level, line))
    if summary is None:
        raise CheckError("the %s bench gave no summary" % level)
    return summary, problems


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["slice", "top", "all"], default="all")
    parser.add_argument("--root", default=os.path.dirname(here), help="repository to check")
    parser.add_argument("--build", default=None, help="work folder")
    parser.add_argument("--patch", default=None, help="fault to apply to a copy of the RTL (patch -p1)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    build = os.path.abspath(args.build or os.path.join(root, "build", "checks", "four_state"))
    levels = ["slice", "top"] if args.level == "all" else [args.level]
    if args.patch:
        print("NOTE fault applied to a copy of the RTL: %s" % args.patch)

    failed = False
    for level in levels:
        start = time.time()
        try:
            summary, problems = check_level(root, level, build, args.patch, args.timeout)
        except CheckError as error:
            print("FAIL %s: %s" % (level, error))
            failed = True
            continue
        seconds = time.time() - start
        for line in problems:
            print("  " + line)
        print("%s: %s (%.0f s)" % (level, " ".join("%s=%d" % item for item in summary.items()), seconds))
        print("FIGURE four_state_unknown_%s %d" % (level, summary.get("unknown", -1)))

        # Traffic must have reached the outputs, or the check proves little.
        misses = []
        if summary.get("unknown", 1) != 0:
            misses.append("%d unknown output samples" % summary.get("unknown", -1))
        if summary.get("nonzero", 0) != 0:
            misses.append("%d idle cycles with data not at 0" % summary["nonzero"])
        if summary.get("hangs", 0) != 0:
            misses.append("%d AHB transfers never ended" % summary["hangs"])
        if summary.get("symbols", 0) == 0:
            misses.append("no symbol reached the outputs")
        if level == "slice" and summary.get("acks", 0) == 0:
            misses.append("no register access was answered")
        if misses:
            print("FAIL %s: %s" % (level, "; ".join(misses)))
            failed = True
        else:
            print("PASS %s: no unknown output over %d cycles after reset" % (level, summary["cycles"]))

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
