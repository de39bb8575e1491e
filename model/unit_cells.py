#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : slice cells per unit, base and final revision
# ============================================================================
"""Synthesizes the base and final slice with the hierarchy kept
(model/unit_cells.tcl) and counts the standard cells of each unit.

Usage: python3 model/unit_cells.py --out DIR [--release 1.0|1.1]
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BANK = "fakeram_256x64"

# Unit of the estimate, top-level instances of dsc_slice
UNITS = [
    ("chip writer", ("u_writer", "u_ring"), 1500),
    ("pilot correlator", ("u_correlator",), 1200),
    ("channel interpolator", ("u_interp",), 8800),
    ("derotator and combiner", ("u_combiner",), 8000),
    ("residual-phase loop", ("u_loop",), 2000),
    ("sequencer and registers", ("u_sequencer", "u_regs", "dsc_slice"), 2500),
    ("rate estimator and rotation", ("u_rate",), 0),
]


# ----------------------------------------------------------------------------
# RTL copies
# ----------------------------------------------------------------------------
def patched_copy(target, patch_sets):
    """rtl/ copied to target with the RTL hunks of each patch set applied,
    with the patch command of tools/final_rtl.sh."""
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(target, "rtl"))
    for folder in patch_sets:
        for name in sorted(os.listdir(os.path.join(ROOT, folder))):
            if not name.endswith(".patch"):
                continue
            path = os.path.join(ROOT, folder, name)
            with open(path) as handle:
                text = handle.read()
            heads = [line[6:] for line in text.splitlines() if line.startswith("+++ b/")]
            if not heads or not heads[0].startswith("rtl/"):
                continue
            subprocess.run(["patch", "--batch", "--forward", "--fuzz=0", "--reject-file=-",
                            "--no-backup-if-mismatch", "--quiet", "-p1", "-d", target],
                           input=text, text=True, check=True)


def rtl_files(copy, final):
    with open(os.path.join(ROOT, "designs", "dsc_slice.json")) as handle:
        files = json.load(handle)["files"]
    if final:
        # The final revision adds its two modules ahead of the combiner.
        at = files.index("rtl/slice/dsc_combiner.sv")
        files = files[:at] + ["rtl/slice/dsc_cordic.sv", "rtl/slice/dsc_rate.sv"] + files[at:]
    return [os.path.join(copy, name) for name in files]


# ----------------------------------------------------------------------------
# Synthesis and counts
# ----------------------------------------------------------------------------
def synthesize(out_dir, files):
    os.makedirs(out_dir, exist_ok=True)
    env = dict(os.environ, OUT_DIR=out_dir, RTL_FILES=" ".join(files), LEVEL="dsc_slice")
    with open(os.path.join(out_dir, "yosys.log"), "w") as log:
        subprocess.run(["yosys", "-c", "model/unit_cells.tcl"], cwd=ROOT, env=env,
                       stdout=log, stderr=subprocess.STDOUT, check=True)
    with open(os.path.join(out_dir, "stat.json")) as handle:
        text = handle.read()
    return json.loads(text[text.index("\n{") + 1:])


def leaf_counts(stat):
    """Standard cells and banks under every module, submodules included."""
    modules = {name.lstrip("\\"): data for name, data in stat["modules"].items()}
    memo = {}

    def count(name):
        if name not in memo:
            cells = banks = 0
            for cell_type, number in modules[name]["num_cells_by_type"].items():
                cell_type = cell_type.lstrip("\\")
                if cell_type in modules:
                    sub_cells, sub_banks = count(cell_type)
                    cells += number * sub_cells
                    banks += number * sub_banks
                elif cell_type == BANK:
                    banks += number
                else:
                    cells += number
            memo[name] = (cells, banks)
        return memo[name]

    return modules, count


def unit_cells(stat):
    modules, count = leaf_counts(stat)
    own = {}
    top = modules["dsc_slice"]["num_cells_by_type"]
    own["dsc_slice"] = sum(n for t, n in top.items() if t.lstrip("\\") not in modules)
    for cell_type in top:
        name = cell_type.lstrip("\\")
        if name in modules:
            own[name.split(".")[-1]] = count(name)[0]
    for name in modules:
        if name.endswith("u_rate.u_cordic"):
            own["u_rate.u_cordic"] = count(name)[0]
    total = count("dsc_slice")[0]
    result = {}
    for unit, instances, _ in UNITS:
        result[unit] = sum(own.get(instance, 0) for instance in instances)
    if sum(result.values()) != total:
        raise RuntimeError(f"units sum to {sum(result.values())}, slice has {total}")
    return result, total, own


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", choices=("1.0", "1.1"), default="1.0")
    args = parser.parse_args()
    out = os.path.abspath(args.out)

    base_sets = []
    final_sets = ["eco"]
    if args.release == "1.1":
        base_sets.append("eco/release_1_1/base")
        final_sets.append("eco/release_1_1/final")
    runs = {}
    for name, sets, final in (("base", base_sets, False), ("final", final_sets, True)):
        copy = os.path.join(out, name + "_rtl")
        patched_copy(copy, sets)
        runs[name] = (os.path.join(out, name), rtl_files(copy, final))

    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {name: pool.submit(synthesize, folder, files)
                for name, (folder, files) in runs.items()}
        stats = {name: job.result() for name, job in jobs.items()}

    base, base_total, base_own = unit_cells(stats["base"])
    final, final_total, final_own = unit_cells(stats["final"])
    print(f"release {args.release}, hierarchical synthesis (model/unit_cells.tcl), standard cells")
    print(f"{'unit':30s} {'estimate':>9s} {'base':>8s} {'final':>8s} {'drop':>7s}")
    for unit, _, estimate in UNITS:
        print(f"{unit:30s} {estimate:9,d} {base[unit]:8,d} {final[unit]:8,d} "
              f"{final[unit] - base[unit]:+7,d}")
    print(f"{'slice':30s} {24000:9,d} {base_total:8,d} {final_total:8,d} "
          f"{final_total - base_total:+7,d}")
    print()
    print(f"{'instance':30s} {'base':>8s} {'final':>8s} {'drop':>7s}")
    for instance in sorted(set(base_own) | set(final_own)):
        before, after = base_own.get(instance, 0), final_own.get(instance, 0)
        print(f"{instance:30s} {before:8,d} {after:8,d} {after - before:+7,d}")
    for name in ("base", "final"):
        area = stats[name]["design"].get("area")
        print(f"{name}: area {area:,.1f} um2 with the banks")
    sys.stdout.flush()


if __name__ == "__main__":
    main()
