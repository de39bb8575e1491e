#!/usr/bin/env python3
# ============================================================================
# view_arcs.py : early clock-to-output arcs of a timing view, and its check
# ============================================================================
"""Add early arcs to a block's timing model, and compare the model with the
block's own timing.

OpenSTA's write_timing_model gives each output one clock-to-output arc,
taken from the latest path at the port, and a top reads that arc for hold as
well as for setup. flow/scripts/abstract.tcl writes, beside each model, the
block's own timing at its ports (LEVEL_CORNER.ports.tsv): the earliest and
latest arrival at each output and each input's setup and hold requirement,
with no derate and no clock uncertainty, as the model takes them.

  add    gives every clock-to-output timing group a twin whose delays are
         lowered by the block's own spread between the latest and the
         earliest arrival at that port. The twin carries the condition
         'when : "CLOCK"' on the block's clock pin: OpenSTA keeps only one of
         two timing groups with the same pin, edge and condition, and no
         case analysis holds a clock pin, so both arcs stay active, and a
         timer takes the later for setup and the earlier for hold.
  check  reads the finished model in sta, in a wrapper that clocks it at its
         clock pin with no latency and loads each output as the block's SDC
         does, and compares each output's earliest and latest arrival and
         each input's setup and hold requirement with the block's own. It
         fails on a difference over the tolerance, on a port that either
         side lacks, and on any sta error.
"""

import argparse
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


class ViewError(Exception):
    pass


def read_ports(path):
    """{(port, kind): (rise, fall)} from a ports.tsv; '-' gives None."""
    table = {}
    lines = Path(path).read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("#") or lines[1].split("\t") != ["port", "kind", "rise", "fall"]:
        raise ViewError(f"{path}: no header")
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("setup", "hold", "late", "early"):
            raise ViewError(f"{path}:{number}: unparsed line: {line!r}")
        values = []
        for field in fields[2:]:
            if field == "-":
                values.append(None)
            else:
                try:
                    values.append(float(field))
                except ValueError:
                    raise ViewError(f"{path}:{number}: unparsed value {field!r}") from None
        table[(fields[0], fields[1])] = tuple(values)
    if not table:
        raise ViewError(f"{path}: no ports")
    return table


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


def clock_pin(text):
    pins = [name for name, start, end in pin_groups(text)
            if re.search(r"\bclock\s*:\s*true\b", text[start:end])]
    if len(pins) != 1:
        raise ViewError(f"expected one clock pin, found {pins}")
    return pins[0]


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


def add_early(lib_path, ports_path, out_path, period, load):
    text = Path(lib_path).read_text()
    own = read_ports(ports_path)
    clock = clock_pin(text)
    if re.search(r'\bwhen\s*:', text):
        raise ViewError(f"{lib_path} already has conditional arcs")
    # The model as written is read in sta first. Its arc adds to the clock
    # pin's min_ or max_clock_tree_path, and the sum need not equal the
    # block's own arrival: the late arc is moved onto the block's latest
    # arrival, and its twin onto the earliest.
    with tempfile.TemporaryDirectory() as workdir:
        raw = view_timing(str(Path(lib_path).resolve()), period, load, workdir)
    pieces = []
    last = 0
    added = 0
    for name, start, end in pin_groups(text):
        pin_text = text[start:end]
        timings = [m.start() for m in re.finditer(r'\btiming\s*\(\s*\)\s*\{', pin_text)]
        edits = []
        for timing_start in timings:
            timing_end = group_end(pin_text, timing_start)
            group = pin_text[timing_start:timing_end]
            if not re.search(r'timing_type\s*:\s*(rising|falling)_edge\s*;', group):
                continue
            late, early = own.get((name, "late")), own.get((name, "early"))
            raw_late, raw_early = raw.get((name, "late")), raw.get((name, "early"))
            if None in (late, early, raw_late, raw_early):
                raise ViewError(f"{name}: clock-to-output arc without early and late arrivals on both sides")
            late_group, twin = group, group
            for table, rf in (("cell_rise", 0), ("cell_fall", 1)):
                if None in (late[rf], early[rf], raw_late[rf], raw_early[rf]):
                    raise ViewError(f"{name}: no {('rise', 'fall')[rf]} arrival on one side")
                late_group = shift_values(late_group, table, raw_late[rf] - late[rf])
                twin = shift_values(twin, table, raw_early[rf] - early[rf])
            twin = re.sub(r'(timing\s*\(\s*\)\s*\{)',
                          f'\\1\n        when : "{clock}" ;', twin, count=1)
            edits.append((timing_start, timing_end, late_group + "\n      " + twin))
            added += 1
        if len(edits) > 1:
            raise ViewError(f"{name}: more than one clock-to-output arc")
        if edits:
            timing_start, timing_end, replacement = edits[0]
            pieces.append(text[last:start])
            pieces.append(pin_text[:timing_start] + replacement + pin_text[timing_end:])
            last = end
    pieces.append(text[last:])
    if not added:
        raise ViewError(f"{lib_path}: no clock-to-output arc")
    Path(out_path).write_text("".join(pieces))
    print(f"view_arcs: {added} clock-to-output arcs set to the block's latest arrival, "
          f"each with an early twin, in {out_path}")


STA_SCRIPT = r"""
read_liberty {lib}
read_verilog {netlist}
link_design view_wrapper
create_clock -name clk -period {period} [get_ports {clock}]
set_propagated_clock [all_clocks]
set_load {load} [all_outputs]
set data_inputs {{}}
foreach port [all_inputs] {{
  if {{[get_full_name $port] ne "{clock}"}} {{ lappend data_inputs $port }}
}}
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set out [open {result} w]
foreach port $data_inputs {{
  foreach side {{max min}} kind {{setup hold}} {{
    set row [list [get_full_name $port] $kind]
    foreach rf {{rise fall}} {{
      set end [lindex [find_timing_paths -path_delay $side -${{rf}}_from $port -group_path_count 1 -endpoint_path_count 1] 0]
      if {{$end eq "" || [$end is_unconstrained]}} {{
        lappend row -
      }} elseif {{$side eq "max"}} {{
        lappend row [format %.3f [expr {{{period} - [sta::time_sta_ui [$end slack]]}}]]
      }} else {{
        lappend row [format %.3f [expr {{-[sta::time_sta_ui [$end slack]]}}]]
      }}
    }}
    puts $out [join $row \t]
  }}
}}
foreach port [all_outputs] {{
  foreach side {{max min}} kind {{late early}} {{
    set row [list [get_full_name $port] $kind]
    foreach rf {{rise fall}} {{
      set end [lindex [find_timing_paths -path_delay $side -${{rf}}_to $port -group_path_count 1 -endpoint_path_count 1] 0]
      if {{$end eq "" || [$end is_unconstrained]}} {{
        lappend row -
      }} else {{
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        with_output_to_variable report [list report_checks -path_delay $side -${{rf}}_to $port -format full -digits 3]
        if {{![regexp {{\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock \S+ \((rise|fall) edge\)}} $report -> edge]}} {{
          error "no launching edge in the path to [get_full_name $port]"
        }}
        lappend row [format %.3f [expr {{$arrival - $edge}}]]
      }}
    }}
    puts $out [join $row \t]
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


def view_timing(lib_path, period, load, workdir):
    text = Path(lib_path).read_text()
    cells = re.findall(r'\bcell\s*\(\s*"?([^")]+)"?\s*\)', text)
    if len(cells) != 1:
        raise ViewError(f"{lib_path}: expected one cell, found {cells}")
    cell = cells[0]
    clock = clock_pin(text)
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
    script.write_text(STA_SCRIPT.format(lib=lib_path, netlist=netlist, period=period, clock=clock,
                                        load=load, result=result))
    if shutil.which("sta") is None:
        raise ViewError("sta is not on PATH")
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                             capture_output=True, text=True, timeout=600)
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
        if len(fields) != 4:
            raise ViewError(f"{name}:{number}: unparsed line {line!r}")
        table[(fields[0], fields[1])] = tuple(None if f == "-" else float(f) for f in fields[2:])
    return table


def compare(own, view, tolerance):
    """Rows of (port, kind, edge, own, view, difference, verdict)."""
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
            rows.append((key[0], key[1], edge, a, b, difference, verdict))
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    add = sub.add_parser("add")
    check = sub.add_parser("check")
    for command in (add, check):
        command.add_argument("lib")
        command.add_argument("ports")
        command.add_argument("--period", type=float, default=1111.0, help="clock period of the wrapper, ps")
        command.add_argument("--load", type=float, default=4.0, help="output load, fF, as the block's SDC sets it")
    add.add_argument("--out")
    check.add_argument("--tolerance", type=float, default=DEFAULT_TOLERANCE_PS)
    check.add_argument("--report")
    args = parser.parse_args()
    try:
        if args.command == "add":
            add_early(args.lib, args.ports, args.out or args.lib, args.period, args.load)
            return 0
        own = read_ports(args.ports)
        with tempfile.TemporaryDirectory() as workdir:
            view = view_timing(str(Path(args.lib).resolve()), args.period, args.load, workdir)
        rows, failures = compare(own, view, args.tolerance)
    except (ViewError, OSError) as error:
        print(f"view_arcs: FAIL: {error}")
        return 1
    lines = [f"# view_arcs.py check: {args.lib} against {args.ports}, tolerance {args.tolerance} ps",
             "port\tkind\tedge\town_ps\tview_ps\tdiff_ps\tverdict"]
    for port, kind, edge, a, b, difference, verdict in rows:
        lines.append("\t".join([port, kind, edge, "-" if a is None else f"{a:.1f}",
                                "-" if b is None else f"{b:.1f}", f"{difference:+.1f}", verdict]))
    worst = {}
    for port, kind, edge, a, b, difference, verdict in rows:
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
