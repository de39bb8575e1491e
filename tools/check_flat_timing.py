#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : flat timing of the top and its six slices
# ============================================================================
"""Times the top's final netlist with every slice linked from the slice's own
final netlist, with each level's extracted parasitics, in sta: func and shift
at SS (setup and hold), TT and FF (hold), one corner a session. Fails on any
negative slack, and on hold across the slice edge under the 6 ps margin that
the top keeps there. At each corner it also reads the clock slew at every
pin of the clock network, the slices' own trees included, and fails on one
over the 60 ps limit.

Each slice's port nets must meet the top's nets at the slice pins as one
parasitic network. sta gives no warning where they do not, and times the
loads inside the slice with no wire delay, so the check fails on any driver
whose network misses some of its loads. It also fails on a driver with loads
that has no parasitics. Drivers with no load at all (clock-tree dummy loads,
unread inputs) are counted and passed.

Bad inputs in tests/cases/flat_timing are patches of the sign-off SPEFs of
run route-2 of the top and route-1 of the slice, applied with --spef-patch:
  slice_port_apart.patch  renames the port node of reg_addr[4] in the slice's
                          SPEF, so that no copy meets the top's net; fails on
                          _14076_/Y with six loads missing.
  top_net_missing.patch   leaves out the top's net _04429_; fails on its
                          driver, which has two loads."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

SESSIONS = [("func", "SS"), ("shift", "SS"), ("func", "TT"), ("shift", "TT"), ("func", "FF"), ("shift", "FF")]
CORNERS = ("SS", "TT", "FF")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP|FILLERxp5)\w*_ASAP7_75t_")
CLOCK_SLEW_LIMIT = 60.0
# Hold kept on paths across the slice edge, in both directions: the slice's
# own margin (specification, section 8.2).
EDGE_HOLD_MARGIN = 6.0
ESTIMATE_NOTE = "ESTIMATE: placed netlists, no parasitics, ideal clocks; not a sign-off figure"


class CheckError(Exception):
    pass


def session(root, work, mode, corner, inputs, paths, timeout):
    """One sta run; returns {key: value} from its results file."""
    folder = os.path.join(work, "%s_%s" % (mode, corner))
    os.makedirs(folder, exist_ok=True)
    results = os.path.join(folder, "results.txt")
    if os.path.exists(results):
        os.remove(results)
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_WORK=folder, FLAT_RESULTS=results,
               FLAT_PATHS=str(paths), FLAT_CLOCK_SLEW_LIMIT=str(CLOCK_SLEW_LIMIT), FLAT_TOP_NETLIST=inputs["top_netlist"],
               FLAT_SLICE_NETLIST=inputs["slice_netlist"], FLAT_SDC=inputs["sdc"],
               FLAT_TOP_SPEF=inputs["top_spef"].get(corner, ""),
               FLAT_SLICE_SPEF=inputs["slice_spef"].get(corner, ""))
    log = os.path.join(folder, "sta.log")
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
               os.path.join(root, "flow", "scripts", "flat_timing.tcl")]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=root, env=env)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError("%s %s: sta did not finish: %s" % (mode, corner, error))
    text = done.stdout + done.stderr
    with open(log, "w") as handle:
        handle.write(text)
    if done.returncode != 0 or "FLAT_TIMING_DONE" not in text:
        tail = [line for line in text.splitlines() if line.startswith("Error")] or text.splitlines()[-5:]
        raise CheckError("%s %s: sta failed (see %s): %s" % (mode, corner, log, " | ".join(tail[:3])))

    # A black box other than a physical cell, or a parasitic that names
    # nothing, means the levels do not fit together.
    for found in re.finditer(r"module (\S+) not found\. Creating black box", text):
        if not PHYSICAL.match(found.group(1)):
            raise CheckError("%s %s: no definition of %s (see %s)" % (mode, corner, found.group(1), log))
    lost = re.search(r"^Warning.*\.spef line \d+, .* not found.*$", text, re.M)
    if lost:
        raise CheckError("%s %s: %s" % (mode, corner, lost.group(0)))

    figures = {}
    try:
        with open(results) as handle:
            for line in handle:
                key, _, value = line.strip().partition(" ")
                figures[key] = value
    except OSError as error:
        raise CheckError("%s %s: no results: %s" % (mode, corner, error))
    if figures.get("estimate") == "0":
        coverage(figures, folder, mode, corner)
    return figures


def coverage(figures, folder, mode, corner):
    """Fails on a driver with loads but no parasitics, and on a driver whose
    network misses some of its loads."""
    counts = {}
    for key in ("parasitics_loaded", "parasitics_unloaded", "parasitics_partial"):
        try:
            counts[key] = int(figures[key])
        except (KeyError, ValueError):
            raise CheckError("%s %s: the results have no count %s" % (mode, corner, key))
    listing = os.path.join(folder, "parasitics.txt")
    try:
        with open(listing) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError("%s %s: no parasitic listing: %s" % (mode, corner, error))
    loaded = [line.split()[1] for line in lines if line.startswith("unannotated ") and " loads " in line]
    partial = [line.split(" missing ") for line in lines if line.startswith("partial ")]
    if len(loaded) != counts["parasitics_loaded"] or len(partial) != counts["parasitics_partial"]:
        raise CheckError("%s %s: %s does not match the counts in the results" % (mode, corner, listing))
    if loaded:
        raise CheckError("%s %s: drivers with loads but no parasitics: %d, such as %s (see %s)"
                         % (mode, corner, len(loaded), ", ".join(loaded[:3]), listing))
    if partial:
        driver, missing = partial[0]
        raise CheckError("%s %s: drivers whose parasitics miss some of their loads: %d, such as %s"
                         " without %s (see %s)" % (mode, corner, len(partial), driver.split()[1],
                                                   ", ".join(missing.split()[:3]), listing))


def escaped_spef(path, out):
    """A copy of a SPEF whose divider is not '/', rewritten to the divider '/'
    that the netlists use. The final netlists are flat, so a '/' in a name
    (from a module that synthesis kept, such as u_req_sync/net3379) is part
    of the name: sta matches it to the netlist's escaped name only as '\\/'
    under the divider '/'. The old divider, unescaped, becomes '/'."""
    divider = None
    body = False
    with open(path) as source, open(out, "w") as target:
        for line in source:
            if not body:
                found = re.match(r"\*DIVIDER\s+(\S)", line)
                if found:
                    divider = found.group(1)
                    line = "*DIVIDER /\n"
                if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                    if divider is None:
                        raise CheckError("%s has no *DIVIDER line ahead of its names" % path)
                    body = True
            elif divider != "/":
                line = re.sub(r"(?<!\\)/", r"\\/", line)
                line = re.sub(r"(?<!\\)" + re.escape(divider), "/", line)
            target.write(line)
    if not body:
        raise CheckError("%s has no names (no *NAME_MAP, *PORTS or *D_NET)" % path)
    return out


def patched_spefs(sources, fault, folder):
    """Copies of the levels' SPEFs as top.spef and slice.spef, with the
    fault applied."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copies = {}
    for level, source in sources.items():
        copies[level] = os.path.join(folder, level + ".spef")
        shutil.copy(source, copies[level])
    patched = subprocess.run(["patch", "-p1", "-d", folder, "-i", fault], capture_output=True, text=True)
    if patched.returncode != 0:
        raise CheckError("the SPEF fault does not apply: " + (patched.stdout + patched.stderr).strip())
    return copies


def slack(figures, key, mode, corner):
    value = figures.get(key)
    if value is None:
        raise CheckError("%s %s: the results have no %s" % (mode, corner, key))
    if value == "none":
        return None
    try:
        return float(value)
    except ValueError:
        raise CheckError("%s %s: unparsed %s value %r" % (mode, corner, key, value))


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-out", default=os.path.join(root, "build", "signoff", "dsc_top"),
                        help="the top's sign-off run folder")
    parser.add_argument("--slice-out", default=os.path.join(root, "build", "signoff", "dsc_slice"),
                        help="the slice's sign-off run folder")
    parser.add_argument("--top-netlist", help="default TOP_OUT/layout/final.v")
    parser.add_argument("--slice-netlist", help="default SLICE_OUT/layout/final.v")
    parser.add_argument("--top-spef-dir", help="default TOP_OUT/parasitics, holding CORNER.spef")
    parser.add_argument("--slice-spef-dir", help="default SLICE_OUT/parasitics, holding CORNER.spef")
    parser.add_argument("--estimate", action="store_true",
                        help="time without parasitics and with ideal clocks (never a sign-off figure)")
    parser.add_argument("--sdc", default=os.path.join(root, "flow", "sdc", "dsc_top.sdc"))
    parser.add_argument("--patch", help="fault to apply to a copy of the SDC (patch -p1 from the root)")
    parser.add_argument("--spef-patch", help="fault to apply to copies of each corner's SPEFs"
                        " (patch -p1 on top.spef and slice.spef)")
    parser.add_argument("--build", default=os.path.join(root, "build", "checks", "flat_timing"))
    parser.add_argument("--paths", type=int, default=10, help="edge paths listed in each log")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()

    start = time.time()
    work = os.path.abspath(args.build)
    os.makedirs(work, exist_ok=True)
    inputs = {
        "top_netlist": os.path.abspath(args.top_netlist or os.path.join(args.top_out, "layout", "final.v")),
        "slice_netlist": os.path.abspath(args.slice_netlist or os.path.join(args.slice_out, "layout", "final.v")),
        "sdc": os.path.abspath(args.sdc), "top_spef": {}, "slice_spef": {},
    }
    try:
        if shutil.which("sta") is None:
            raise CheckError("sta is not on PATH")
        for key in ("top_netlist", "slice_netlist", "sdc"):
            if not os.path.isfile(inputs[key]):
                raise CheckError("missing %s %s" % (key.replace("_", " "), inputs[key]))
        if args.spef_patch and args.estimate:
            raise CheckError("--spef-patch needs parasitics, not --estimate")
        if not args.estimate:
            folders = {"top": args.top_spef_dir or os.path.join(args.top_out, "parasitics"),
                       "slice": args.slice_spef_dir or os.path.join(args.slice_out, "parasitics")}
            os.makedirs(os.path.join(work, "spef"), exist_ok=True)
            for corner in CORNERS:
                sources = {}
                for level, folder in folders.items():
                    sources[level] = os.path.abspath(os.path.join(folder, corner + ".spef"))
                    if not os.path.isfile(sources[level]):
                        raise CheckError("missing %s parasitics %s (use --estimate before sign-off)"
                                         % (level, sources[level]))
                if args.spef_patch:
                    sources = patched_spefs(sources, os.path.abspath(args.spef_patch),
                                            os.path.join(work, "spef", "patched_" + corner))
                for level, source in sources.items():
                    inputs[level + "_spef"][corner] = escaped_spef(
                        source, os.path.join(work, "spef", "%s_%s.spef" % (level, corner)))
            if args.spef_patch:
                print("NOTE fault applied to copies of the SPEFs: %s" % args.spef_patch)
        if args.patch:
            copy = os.path.join(work, "patched")
            shutil.rmtree(copy, ignore_errors=True)
            relative = os.path.relpath(inputs["sdc"], root)
            os.makedirs(os.path.dirname(os.path.join(copy, relative)), exist_ok=True)
            shutil.copy(inputs["sdc"], os.path.join(copy, relative))
            patched = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(args.patch)],
                                     capture_output=True, text=True)
            if patched.returncode != 0:
                raise CheckError("the fault does not apply: " + (patched.stdout + patched.stderr).strip())
            inputs["sdc"] = os.path.join(copy, relative)
            print("NOTE fault applied to a copy of the SDC: %s" % args.patch)

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {pool.submit(session, root, work, mode, corner, inputs, args.paths, args.timeout):
                       (mode, corner) for mode, corner in SESSIONS}
            found = {}
            errors = []
            for future in concurrent.futures.as_completed(futures):
                try:
                    found[futures[future]] = future.result()
                except CheckError as error:
                    errors.append(str(error))
        if errors:
            raise CheckError("; ".join(errors))

        slews = []
        if not args.estimate:
            for mode, corner in SESSIONS:
                figures = found[(mode, corner)]
                try:
                    root = figures["slice_root_slew"].split()
                    clock = figures["clock_pin_slew"].split()
                    tree = figures["clock_tree_slew"].split()
                    slews.append((mode, corner, float(root[0]), root[1], float(clock[0]), clock[1], int(clock[2]),
                                  float(tree[0]), tree[1], int(tree[2])))
                except (KeyError, ValueError, IndexError):
                    raise CheckError("%s %s: the results have no clock slew figures" % (mode, corner))
                if slews[-1][6] == 0 or slews[-1][9] == 0:
                    raise CheckError("%s %s: no register clock pin or clock network pin was found" % (mode, corner))

        rows = []
        for mode, corner in SESSIONS:
            figures = found[(mode, corner)]
            if figures.get("estimate") != ("1" if args.estimate else "0"):
                raise CheckError("%s %s: the session did not run as asked" % (mode, corner))
            checks = ["setup", "hold"] if corner == "SS" else ["hold"]
            for check in checks:
                rows.append((mode, corner, check, slack(figures, "worst_" + check, mode, corner),
                             slack(figures, "edge_%s_into" % check, mode, corner),
                             slack(figures, "edge_%s_out_of" % check, mode, corner)))
    except CheckError as error:
        print("FAIL %s" % error)
        return 1

    if args.estimate:
        print(ESTIMATE_NOTE)
    print("instances %s, slice edge pins %s" % (found[SESSIONS[0]]["instances"], found[SESSIONS[0]]["edge_pins"]))
    if not args.estimate:
        print("drivers without parasitics, none with loads: %s (listed in %s/MODE_CORNER/parasitics.txt)"
              % (", ".join("%s %s %s" % (mode, corner, found[(mode, corner)]["parasitics_unloaded"])
                           for mode, corner in SESSIONS), work))
    print("%-6s %-6s %-6s %12s %14s %14s" % ("mode", "corner", "check", "worst (ps)", "into slice", "out of slice"))

    def shown(value):
        return "none" if value is None else "%.1f" % value

    misses = []
    suffix = "_estimate" if args.estimate else ""
    for mode, corner, check, worst, into, out_of in rows:
        print("%-6s %-6s %-6s %12s %14s %14s" % (mode, corner, check, shown(worst), shown(into), shown(out_of)))
        print("FIGURE flat_%s_%s_%s_ps%s %s" % (check, mode, corner, suffix, shown(worst)))
        edge = [value for value in (into, out_of) if value is not None]
        if edge:
            print("FIGURE flat_edge_%s_%s_%s_ps%s %.1f" % (check, mode, corner, suffix, min(edge)))
        if worst is not None and worst < 0:
            misses.append("negative slack %s %s %s %.1f ps" % (mode, corner, check, worst))
        if check == "hold" and not args.estimate:
            if not edge:
                misses.append("no hold path across the slice edge %s %s" % (mode, corner))
            elif min(edge) < EDGE_HOLD_MARGIN:
                misses.append("hold across the slice edge %s %s %.1f ps under the %.0f ps margin"
                              % (mode, corner, min(edge), EDGE_HOLD_MARGIN))
    for mode, corner, root, root_pin, clock, clock_pin, count, tree, tree_pin, tree_count in slews:
        print("%s %s clock slew: %.1f ps at slice root buffer %s, worst of %d register clock pins"
              " %.1f ps at %s, worst of %d clock network pins %.1f ps at %s"
              % (mode, corner, root, root_pin, count, clock, clock_pin, tree_count, tree, tree_pin))
        print("FIGURE flat_slice_root_slew_%s_%s_ps %.1f" % (mode, corner, root))
        print("FIGURE flat_clock_pin_slew_%s_%s_ps %.1f" % (mode, corner, clock))
        print("FIGURE flat_clock_tree_slew_%s_%s_ps %.1f" % (mode, corner, tree))
        if max(clock, tree) > CLOCK_SLEW_LIMIT:
            misses.append("%s %s clock slew %.1f ps over %.0f ps at %s"
                          % (mode, corner, tree, CLOCK_SLEW_LIMIT, tree_pin))
    print("logs and edge paths in %s/MODE_CORNER/sta.log" % work)
    print("runtime %.0f s" % (time.time() - start))
    label = " (%s)" % ESTIMATE_NOTE if args.estimate else ""
    if misses:
        print("FAIL %s%s" % (", ".join(misses), label))
        return 1
    if args.estimate:
        print("PASS flat timing: no negative slack in %d sessions%s" % (len(SESSIONS), label))
    else:
        print("PASS flat timing: no negative slack, hold across the slice edge at least %.0f ps, and no"
              " clock network pin over %.0f ps in %d sessions"
              % (EDGE_HOLD_MARGIN, CLOCK_SLEW_LIMIT, len(SESSIONS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
