#!/usr/bin/env python3
# ============================================================================
# check_loop_bound.py : residual-phase loop delay at full rate
# ============================================================================
"""Builds the loop-bound probe bench with Verilator, runs it and checks the
delay from the last chip of a symbol at the derotator to its correction."""

import argparse
import json
import os
import re
import subprocess
import sys

LIMIT_CYCLES = 14
CHIP_RULE_CYCLES = 11

DESIGN_FILE = os.path.join("designs", "dsc_slice.json")


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=os.path.dirname(here), help="repository to check")
    parser.add_argument("--build", default=None, help="build folder")
    parser.add_argument("--design", default=DESIGN_FILE, help="design description, relative to the root")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for build and run")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    build = os.path.abspath(args.build or os.path.join(root, "build", "loop_bound"))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    # Kit models read in place. The SRAM model ORs writes into old data,
    # which changes chip values but not the loop timing measured here.
    models = [
        os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v"),
        os.path.join(platform, "verilog", "fakeram_256x64.v"),
    ]
    # The RTL list is the design's own, so the probe builds what the bench builds.
    try:
        with open(os.path.join(root, args.design)) as handle:
            rtl_files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        fail("cannot read the RTL list from %s: %s" % (args.design, error))
    sources = [os.path.join(root, f) for f in rtl_files]
    sources.append(os.path.join(root, "tests", "loop_bound", "loop_bound_tb.sv"))
    for path in sources + models:
        if not os.path.isfile(path):
            fail("missing file " + path)

    os.makedirs(build, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "4", "--top-module", "loop_bound_tb", "-Mdir", build,
               "-o", "loop_bound_sim"] + sources + models
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("build did not finish: %s" % error)
    if built.returncode != 0:
        sys.stdout.write(built.stdout[-4000:] + built.stderr[-4000:])
        fail("build failed")

    try:
        ran = subprocess.run([os.path.join(build, "loop_bound_sim")], capture_output=True,
                             text=True, timeout=args.timeout, cwd=build)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("simulation did not finish: %s" % error)
    if ran.returncode != 0:
        sys.stdout.write(ran.stdout[-4000:] + ran.stderr[-4000:])
        fail("simulation failed")

    lines = ran.stdout.splitlines()
    errors = [line for line in lines if line.startswith("LOOP_ERROR")]
    delays = [int(m.group(1)) for m in (re.match(r"LOOP (\d+)$", line) for line in lines) if m]
    summary = [line for line in lines if line.startswith("LOOP_SUMMARY")]
    if errors:
        fail(errors[0])
    if not summary:
        fail("no summary from the bench")
    if not delays:
        fail("no correction was measured at full rate")

    worst = max(delays)
    print(summary[0])
    print("FIGURE loop_cycles %d" % worst)
    if worst > LIMIT_CYCLES:
        fail("loop delay %d cycles is over the bound of %d" % (worst, LIMIT_CYCLES))
    if worst > CHIP_RULE_CYCLES:
        fail("loop delay %d cycles is over %d, so the correction misses chip s + 11"
             % (worst, CHIP_RULE_CYCLES))
    print("PASS loop delay %d cycles over %d symbols" % (worst, len(delays)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
