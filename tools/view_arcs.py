#!/usr/bin/env python3
# ============================================================================
# view_arcs.py : early clock-to-output arcs of a timing view, and its check
# ============================================================================
"""Add early arcs to a block's timing model, and compare the model with the
block's own timing.

OpenSTA's write_timing_model gives each output one clock-to-output arc per
launching clock, taken from the latest path at the port, and a top reads
that arc for hold as well as for setup. flow/scripts/abstract.tcl and
flow/scripts/handoff.tcl write, beside each model, the block's own timing at
its ports (LEVEL_CORNER.ports.tsv): the earliest and latest arrival at each
output and each input's setup and hold requirement, with no derate and no
clock uncertainty, as the model takes them. A file with a clock column gives
each row's clock pin; one without it belongs to a model with one clock pin.

  add    gives every clock-to-output timing group a twin whose delays are
         lowered by the block's own spread between the latest and the
         earliest arrival at that port from that clock. The twin carries the
         condition 'when : "CLOCK"' on the group's related clock pin:
         OpenSTA keeps only one of two timing groups with the same pins,
         edge and condition, and no case analysis holds a clock pin, so both
         arcs stay active, and a timer takes the later for setup and the
         earlier for hold.
  check  reads the finished model in sta, in a wrapper that clocks it at
         each clock pin with no latency, each clock with its own period and
         the clocks asynchronous to each other, constrains each data port to
         the clocks of its timing groups, and loads each output as the
         block's SDC does. It compares each output's earliest and latest
         arrival and each input's setup and hold requirement, clock by
         clock, with the block's own. It fails on a difference over the
         tolerance, on a port or clock that either side lacks, and on any
         sta error.
"""

import argparse
import json
import math
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# Differences allowed between a view and the block's own timing, in ps. The
# model's tables are sampled at the driver's load axis and taken at the
# port's load by interpolation, and its input slew is the ideal one.
DEFAULT_TOLERANCE_PS = 3.0

# Period of a model's only clock pin when no other source names it, in ps.
DEFAULT_PERIOD_PS = 1111.0

PORT_KINDS = ("setup", "hold", "late", "early")


class ViewError(Exception):
    pass


def read_ports(path):
    """({(port, kind, clock): (rise, fall)}, clocked) from a ports.tsv.

    '-' gives None, and so does the clock of a file without a clock column.
    """
    table = {}
    lines = Path(path).read_text().splitlines()
    header = lines[1].split("\t") if len(lines) > 1 else []
    if (len(lines) < 3 or not lines[0].startswith("#")
            or header not in (["port", "kind", "rise", "fall"], ["port", "kind", "clock", "rise", "fall"])):
        raise ViewError(f"{path}: no header")
    clocked = len(header) == 5
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(header) or fields[1] not in PORT_KINDS or (clocked and not fields[2]):
            raise ViewError(f"{path}:{number}: unparsed line: {line!r}")
        values = []
        for field in fields[-2:]:
            if field == "-":
                values.append(None)
            else:
                try:
                    values.append(float(field))
                except ValueError:
                    raise ViewError(f"{path}:{number}: unparsed value {field!r}") from None
        table[(fields[0], fields[1], fields[2] if clocked else None)] = tuple(values)
    if not table:
        raise ViewError(f"{path}: no ports")
    return table, clocked


def own_timing(path, clocks):
    """The block's own timing, each row on a clock pin of the model."""
    table, clocked = read_ports(path)
    if clocked:
        return table, clocked
    if len(clocks) != 1:
        raise ViewError(f"{path} names no clock, and the model has clock pins {clocks}")
    return {(port, kind, clocks[0]): values for (port, kind, _), values in table.items()}, clocked


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ViewError("unbalanced braces")


def pin_groups(text):
    """(name, start, end) of every pin group."""
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        yield match.group(1), match.start(), group_end(text, match.start())


def timing_groups(pin_text):
    """(start, end) of every timing group of a pin group."""
    for match in re.finditer(r'\btiming\s*\(\s*\)\s*\{', pin_text):
        yield match.start(), group_end(pin_text, match.start())


def clock_pins(text):
    pins = [name for name, start, end in pin_groups(text)
            if re.search(r"\bclock\s*:\s*true\b", text[start:end])]
    if not pins:
        raise ViewError("no clock pin")
    return pins


def related_pin(group, pin):
    match = re.search(r'\brelated_pin\s*:\s*"?([^";\s]+)"?\s*;', group)
    if not match:
        raise ViewError(f"{pin}: timing group without related_pin")
    return match.group(1)


def related_clocks(text, clocks):
    """{data pin: [clock pins of its timing groups]}."""
    related = {}
    for name, start, end in pin_groups(text):
        if name in clocks:
            continue
        for timing_start, timing_end in timing_groups(text[start:end]):
            group = text[start:end][timing_start:timing_end]
            clock = related_pin(group, name)
            if clock not in clocks:
                raise ViewError(f"{name}: timing group related to {clock}, which is no clock pin")
            if clock not in related.setdefault(name, []):
                related[name].append(clock)
    return related


def combinational_arcs(text):
    """(pin, related pin) of every timing group without a clock."""
    arcs = []
    for name, start, end in pin_groups(text):
        pin_text = text[start:end]
        for timing_start, timing_end in timing_groups(pin_text):
            group = pin_text[timing_start:timing_end]
            timing_type = re.search(r'timing_type\s*:\s*(\w+)\s*;', group)
            if timing_type is None or timing_type.group(1).startswith("combinational"):
                arcs.append((name, related_pin(group, name)))
    return arcs


def clock_periods(clocks, settings, design):
    """{clock pin: period in ps} from --period settings and the design description."""
    periods = {}
    if design:
        for clock in json.loads(Path(design).read_text()).get("clocks", []):
            periods[clock["port"]] = round(float(clock["period_ns"]) * 1000.0, 3)
    bare = None
    for setting in settings:
        name, separator, value = setting.rpartition("=")
        try:
            number = float(value)
        except ValueError:
            raise ViewError(f"unparsed period {setting!r}") from None
        if separator:
            periods[name] = number
        else:
            bare = number
    if bare is not None:
        if len(clocks) != 1:
            raise ViewError(f"a period without a clock pin, and the model has clock pins {clocks}")
        periods[clocks[0]] = bare
    if len(clocks) == 1:
        periods.setdefault(clocks[0], DEFAULT_PERIOD_PS)
    missing = [clock for clock in clocks if clock not in periods]
    if missing:
        raise ViewError(f"no period for clock pins {missing}")
    return {clock: periods[clock] for clock in clocks}


def shift_values(group, table, offset):
    """Lower every value of the named table of a timing group by offset."""
    pattern = re.compile(table + r'\s*\([^)]*\)\s*\{(.*?)\}', re.S)
    match = pattern.search(group)
    if not match:
        raise ViewError(f"timing group without {table}")
    body = match.group(1)
    values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', body)
    if not values:
        raise ViewError(f"{table} without values")
    numbers = [float(value) - offset for value in values.group(1).split(",")]
    new_values = 'values("' + ",".join(f"{value:.5f}" for value in numbers) + '")'
    start = match.start(1) + values.start(0)
    return group[:start] + new_values + group[match.start(1) + values.end(0):]


def add_early(lib_path, ports_path, out_path, periods, design, load):
    text = Path(lib_path).read_text()
    clocks = clock_pins(text)
    own, _ = own_timing(ports_path, clocks)
    if re.search(r'\bwhen\s*:', text):
        raise ViewError(f"{lib_path} already has conditional arcs")
    # A combinational arc has one delay, from the latest path, and no clock
    # pin to hold a twin on, so a model with one fails here.
    feedthroughs = combinational_arcs(text)
    if feedthroughs:
        raise ViewError("combinational arcs, which take no early twin: "
                        + ", ".join(f"{source} to {pin}" for pin, source in feedthroughs))
    # The model as written is read in sta first. Its arc adds to the clock
    # pin's min_ or max_clock_tree_path, and the sum need not equal the
    # block's own arrival: the late arc is moved onto the block's latest
    # arrival, and its twin onto the earliest.
    with tempfile.TemporaryDirectory() as workdir:
        raw = view_timing(str(Path(lib_path).resolve()), clock_periods(clocks, periods, design), load, workdir)
    pieces = []
    last = 0
    added = 0
    for name, start, end in pin_groups(text):
        pin_text = text[start:end]
        edits = []
        for timing_start, timing_end in timing_groups(pin_text):
            group = pin_text[timing_start:timing_end]
            if not re.search(r'timing_type\s*:\s*(rising|falling)_edge\s*;', group):
                continue
            clock = related_pin(group, name)
            if any(edit[3] == clock for edit in edits):
                raise ViewError(f"{name}: more than one clock-to-output arc from {clock}")
            late, early = own.get((name, "late", clock)), own.get((name, "early", clock))
            raw_late, raw_early = raw.get((name, "late", clock)), raw.get((name, "early", clock))
            if None in (late, early, raw_late, raw_early):
                raise ViewError(f"{name}: clock-to-output arc from {clock} without early and late arrivals on both sides")
            late_group, twin = group, group
            for table, rf in (("cell_rise", 0), ("cell_fall", 1)):
                if None in (late[rf], early[rf], raw_late[rf], raw_early[rf]):
                    raise ViewError(f"{name}: no {('rise', 'fall')[rf]} arrival from {clock} on one side")
                late_group = shift_values(late_group, table, raw_late[rf] - late[rf])
                twin = shift_values(twin, table, raw_early[rf] - early[rf])
            twin = re.sub(r'(timing\s*\(\s*\)\s*\{)',
                          f'\\1\n        when : "{clock}" ;', twin, count=1)
            edits.append((timing_start, timing_end, late_group + "\n      " + twin, clock))
            added += 1
        if edits:
            for timing_start, timing_end, replacement, _ in reversed(edits):
                pin_text = pin_text[:timing_start] + replacement + pin_text[timing_end:]
            pieces.append(text[last:start])
            pieces.append(pin_text)
            last = end
    pieces.append(text[last:])
    if not added:
        raise ViewError(f"{lib_path}: no clock-to-output arc")
    Path(out_path).write_text("".join(pieces))
    print(f"view_arcs: {added} clock-to-output arcs set to the block's latest arrival, "
          f"each with an early twin, in {out_path}")


# Each data port is constrained on the clocks of its timing groups, and the
# clocks are asynchronous, so every path is timed against its own clock.
STA_SCRIPT = r"""
read_liberty {lib}
read_verilog {netlist}
link_design view_wrapper
{clocks}
set_propagated_clock [all_clocks]
{groups}
set_load {load} [all_outputs]
set period [dict create {periods}]
set related [dict create {related}]
set data_inputs {{}}
foreach port [all_inputs] {{
  if {{[dict exists $related [get_full_name $port]]}} {{
    lappend data_inputs $port
    foreach clock [dict get $related [get_full_name $port]] {{
      set_input_delay 0 -clock $clock -add_delay $port
    }}
  }}
}}
set data_outputs {{}}
foreach port [all_outputs] {{
  if {{[dict exists $related [get_full_name $port]]}} {{
    lappend data_outputs $port
    foreach clock [dict get $related [get_full_name $port]] {{
      set_output_delay 0 -clock $clock -add_delay $port
    }}
  }}
}}
set out [open {result} w]
foreach port $data_inputs {{
  foreach clock [dict get $related [get_full_name $port]] {{
    foreach side {{max min}} kind {{setup hold}} {{
      set row [list [get_full_name $port] $kind $clock]
      foreach rf {{rise fall}} {{
        set end [lindex [find_timing_paths -path_delay $side -${{rf}}_from $port -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] 0]
        if {{$end eq "" || [$end is_unconstrained]}} {{
          lappend row -
        }} elseif {{$side eq "max"}} {{
          lappend row [format %.3f [expr {{[dict get $period $clock] - [sta::time_sta_ui [$end slack]]}}]]
        }} else {{
          lappend row [format %.3f [expr {{-[sta::time_sta_ui [$end slack]]}}]]
        }}
      }}
      puts $out [join $row \t]
    }}
  }}
}}
foreach port $data_outputs {{
  foreach clock [dict get $related [get_full_name $port]] {{
    foreach side {{max min}} kind {{late early}} {{
      set row [list [get_full_name $port] $kind $clock]
      foreach rf {{rise fall}} {{
        set end [lindex [find_timing_paths -path_delay $side -from [get_clocks $clock] -${{rf}}_to $port -group_path_count 1 -endpoint_path_count 1] 0]
        if {{$end eq "" || [$end is_unconstrained]}} {{
          lappend row -
        }} else {{
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          with_output_to_variable report [list report_checks -path_delay $side -from [get_clocks $clock] -${{rf}}_to $port -format full -digits 3]
          if {{![regexp {{\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock \S+ \((rise|fall) edge\)}} $report -> edge]}} {{
            error "no launching edge in the path to [get_full_name $port]"
          }}
          lappend row [format %.3f [expr {{$arrival - $edge}}]]
        }}
      }}
      puts $out [join $row \t]
    }}
  }}
}}
close $out
puts "view_arcs: done"
"""


def port_list(text, cell):
    """[(name, direction, width or None)] of the model's ports, buses whole."""
    ports = []
    for match in re.finditer(r'\b(bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        kind, name = match.group(1), match.group(2)
        end = group_end(text, match.start())
        body = text[match.start():end]
        if kind == "pin" and "[" in name:
            continue
        direction = re.search(r'direction\s*:\s*(\w+)', body)
        if not direction:
            raise ViewError(f"{cell}: port {name} without direction")
        width = None
        if kind == "bus":
            members = re.findall(r'\bpin\s*\(\s*"?' + re.escape(name) + r'\[(\d+)\]', body)
            if not members:
                raise ViewError(f"{cell}: bus {name} without members")
            width = (max(int(m) for m in members), min(int(m) for m in members))
        ports.append((name, direction.group(1), width))
    return ports


def tcl_word(text):
    return "{" + text + "}"


def view_timing(lib_path, periods, load, workdir):
    """The model's timing in a wrapper, {(port, kind, clock): (rise, fall)}."""
    text = Path(lib_path).read_text()
    cells = re.findall(r'\bcell\s*\(\s*"?([^")]+)"?\s*\)', text)
    if len(cells) != 1:
        raise ViewError(f"{lib_path}: expected one cell, found {cells}")
    cell = cells[0]
    clocks = clock_pins(text)
    related = related_clocks(text, clocks)
    ports = port_list(text, cell)
    decls, conns = [], []
    for name, direction, width in ports:
        span = f"[{width[0]}:{width[1]}] " if width else ""
        decls.append(f"  {direction} {span}{name};")
        conns.append(f".{name}({name})")
    netlist = Path(workdir) / "wrapper.v"
    netlist.write_text(
        "module view_wrapper(" + ", ".join(name for name, _, _ in ports) + ");\n"
        + "\n".join(decls) + "\n  " + cell + " u_view (" + ", ".join(conns) + ");\nendmodule\n")
    result = Path(workdir) / "view.tsv"
    script = Path(workdir) / "view.tcl"
    create = [f"create_clock -name {clock} -period {periods[clock]} [get_ports {clock}]" for clock in clocks]
    groups = ""
    if len(clocks) > 1:
        groups = "set_clock_groups -asynchronous " + " ".join(f"-group {clock}" for clock in clocks)
    script.write_text(STA_SCRIPT.format(
        lib=lib_path, netlist=netlist, clocks="\n".join(create), groups=groups, load=load, result=result,
        periods=" ".join(f"{clock} {periods[clock]}" for clock in clocks),
        related=" ".join(f"{tcl_word(name)} {tcl_word(' '.join(pins))}" for name, pins in related.items())))
    if shutil.which("sta") is None:
        raise ViewError("sta is not on PATH")
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                             capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise ViewError("sta timed out") from None
    output = run.stdout + run.stderr
    errors = [line for line in output.splitlines() if line.startswith(("Error", "[ERROR"))]
    if run.returncode != 0 or errors or "view_arcs: done" not in output:
        raise ViewError("sta failed: " + " | ".join((errors or output.splitlines()[-3:])[:3]))
    lines = result.read_text().splitlines()
    return read_ports_lines(lines, result)


def read_ports_lines(lines, name):
    table = {}
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ViewError(f"{name}:{number}: unparsed line {line!r}")
        table[(fields[0], fields[1], fields[2])] = tuple(None if f == "-" else float(f) for f in fields[3:])
    return table


def compare(own, view, tolerance):
    """Rows of (port, kind, clock, edge, own, view, difference, verdict)."""
    rows = []
    failures = 0
    for key in sorted(set(own) | set(view)):
        own_values = own.get(key)
        view_values = view.get(key)
        for index, edge in enumerate(("rise", "fall")):
            a = own_values[index] if own_values else None
            b = view_values[index] if view_values else None
            if a is None and b is None:
                continue
            if a is None or b is None:
                verdict = "FAIL (missing on one side)"
                difference = math.nan
            else:
                difference = b - a
                verdict = "ok" if abs(difference) <= tolerance else "FAIL"
            if verdict != "ok":
                failures += 1
            rows.append((key[0], key[1], key[2], edge, a, b, difference, verdict))
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    add = sub.add_parser("add")
    check = sub.add_parser("check")
    for command in (add, check):
        command.add_argument("lib")
        command.add_argument("ports")
        command.add_argument("--period", action="append", default=[], metavar="[PIN=]PS",
                             help="clock period of the wrapper, ps, for the named clock pin or for the "
                                  f"model's only one; over --design, and {DEFAULT_PERIOD_PS:g} for a lone "
                                  "clock pin that neither names")
        command.add_argument("--design", help="design description (JSON) whose clocks give the periods")
        command.add_argument("--load", type=float, default=4.0, help="output load, fF, as the block's SDC sets it")
    add.add_argument("--out")
    check.add_argument("--tolerance", type=float, default=DEFAULT_TOLERANCE_PS)
    check.add_argument("--report")
    args = parser.parse_args()
    try:
        if args.command == "add":
            add_early(args.lib, args.ports, args.out or args.lib, args.period, args.design, args.load)
            return 0
        clocks = clock_pins(Path(args.lib).read_text())
        own, clocked = own_timing(args.ports, clocks)
        periods = clock_periods(clocks, args.period, args.design)
        with tempfile.TemporaryDirectory() as workdir:
            view = view_timing(str(Path(args.lib).resolve()), periods, args.load, workdir)
        rows, failures = compare(own, view, args.tolerance)
    except (ViewError, OSError, ValueError, KeyError) as error:
        print(f"view_arcs: FAIL: {error}")
        return 1

    # A file without a clock column gets the report it always had.
    lines = [f"# view_arcs.py check: {args.lib} against {args.ports}, tolerance {args.tolerance} ps",
             "port\tkind\tclock\tedge\town_ps\tview_ps\tdiff_ps\tverdict" if clocked
             else "port\tkind\tedge\town_ps\tview_ps\tdiff_ps\tverdict"]
    for port, kind, clock, edge, a, b, difference, verdict in rows:
        lines.append("\t".join([port, kind] + ([clock] if clocked else [])
                               + [edge, "-" if a is None else f"{a:.1f}", "-" if b is None else f"{b:.1f}",
                                  f"{difference:+.1f}", verdict]))
    worst = {}
    for port, kind, clock, edge, a, b, difference, verdict in rows:
        if not math.isnan(difference):
            worst[kind] = max(worst.get(kind, 0.0), abs(difference))
    summary = ", ".join(f"{kind} {value:.1f}" for kind, value in sorted(worst.items()))
    lines.append(f"# {len(rows)} arcs, {failures} over tolerance; worst |difference| by kind (ps): {summary}")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        if not line.endswith("\tok"):
            print(line)
    print(f"view_arcs: {'FAIL' if failures else 'PASS'}: {args.lib}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
