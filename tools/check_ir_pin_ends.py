#!/usr/bin/env python3
# ============================================================================
# check_ir_pin_ends.py : top IR drop along the slice supply pins
# ============================================================================
"""Static IR drop of the top's grid at every crossing of a top M7 strap with
a slice's M6 supply pin, with each slice's current drawn along its pins.

Sign-off's solver at the top draws a slice's whole current at one node, tied
to the middle of every supply pin, and the slice's own run takes its pins
as ideal sources. Neither sees the drop at the far ends of the pins. Here
OpenROAD extracts the top's grid from the final database (write_pg_spice),
fed at the bump points of tools/bump_sources.py, and the network is solved
with tools/pg_solve.cpp (Eigen, built into the run folder). Every top cell
draws the power that the top's sign-off run gave it (power/instances.tsv:
OpenSTA at TT with the workload's activity), and a slice the power of its
own sign-off run, in two ways:
  profile  where the slice's own sign-off run draws it from its pins (the
           current through each M5 to M6 via), shared between the two
           crossings on either side of each via;
  even     shared evenly over all the crossings on its pins.
Each figure is the worse of the two.

The layer resistances are the platform's (setRC.tcl per um, times the
layer's minimum width), with M8 and M9 from the extraction rules, since the
platform gives them none. The network is also solved with the slice current
at the middle node, once with sign-off's own layer resistances, against
sign-off's figures, and once as extracted, against OpenROAD's own solve in
the same session.

The figures go to RUN/pin_ends.json, which tools/check_ir_total.py adds to
the slice's own drop. The check fails on a crossing over the top's 2% share
(specification, section 8.3), on a cross-check out of tolerance, and on any
input, tool or figure that is missing.
"""

import argparse
import bisect
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources

SUPPLY_V = 0.7
TOP_SHARE_PCT = 2.0
RAILS = ("VDD", "VSS")
RULE_LAYERS = ("M8", "M9")
# Sign-off's voltage files give 1 uV, and with its layer resistance the
# network is the one that it solved.
TOLERANCE_MV = 0.02
THREADS = 4


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))


def read_report(path, level):
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise CheckError("%s is not JSON: %s" % (path, error))
    if not isinstance(report, dict) or report.get("top") != level:
        raise CheckError("%s is not a sign-off report of %s" % (path, level))
    if report.get("early"):
        raise CheckError("%s is an early run" % path)
    return report


def layer_resistance(platform):
    """Ohms a square for metals and ohms a cut for vias."""
    rc = read_text(os.path.join(platform, "setRC.tcl"))
    lef = read_text(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    rules = read_text(os.path.join(platform, "rcx_patterns.rules"))

    widths = {}
    for block in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(2), re.M)
        if width and "TYPE ROUTING" in block.group(2):
            widths[block.group(1)] = float(width.group(1))

    ohms = {}
    for kind, layer, value in re.findall(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", rc):
        kilohms = float(value)
        if kind == "via":
            ohms[layer] = kilohms * 1000
        else:
            if layer not in widths:
                raise CheckError("the technology LEF gives %s no width" % layer)
            ohms[layer] = kilohms * 1000 * widths[layer]

    for layer in RULE_LAYERS:
        found = re.search(r"^Metal %s RESOVER 0\s*\nDIST count \d+ width ([\d.]+)\s*\n\S+ \S+ \S+ (\S+)"
                          % layer[1:], rules, re.M)
        if not found:
            raise CheckError("the extraction rules give %s no resistance" % layer)
        ohms[layer] = float(found.group(2)) * 1000 * float(found.group(1))

    wanted = ["M%d" % level for level in range(1, 10)] + ["V%d" % level for level in range(1, 9)]
    missing = [layer for layer in wanted if layer not in ohms]
    if missing:
        raise CheckError("no resistance for %s" % ", ".join(missing))
    return {layer: ohms[layer] for layer in wanted}


def signoff_resistance(ir_folder):
    script = read_text(os.path.join(ir_folder, "VDD.tcl"))
    found = re.search(r"^set ::so::ohms \[list ([^\]]*)\]", script, re.M)
    if not found:
        raise CheckError("%s/VDD.tcl sets no layer resistance" % ir_folder)
    words = re.findall(r'"([^"]*)"', found.group(1))
    try:
        return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    except (IndexError, ValueError):
        raise CheckError("unparsed layer resistance in %s/VDD.tcl" % ir_folder)


def instance_power(path, slice_master, slice_watts):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in lines[0].split("\t"):
        raise CheckError("%s has no instance power table" % path)
    column = lines[0].split("\t").index("total_w")
    watts = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            value = float(fields[column])
        except (IndexError, ValueError):
            raise CheckError("%s line %d: unparsed power" % (path, number))
        watts[fields[0]] = slice_watts if fields[1] == slice_master else value
    return watts


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 22), b""):
                digest.update(chunk)
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

EXTRACT_TCL = r"""
read_db $::env(PIN_ENDS_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Layer resistance
set table [open layers.tsv]
foreach line [split [string trim [read $table]] \n] {
  lassign $line layer ohms
  [$tech findLayer $layer] setResistance $ohms
}
close $table

# Supplies
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(PIN_ENDS_VOLTS) }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# Instance power
set table [open watts.tsv]
set watts [dict create]
foreach line [split [string trim [read $table]] \n] {
  dict set watts {*}[split $line \t]
}
close $table
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr powered
  }
}
puts "PIN_ENDS powered $powered of [dict size $watts]"

# Slices and their M6 supply pins
set table [open slices.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pins 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M6"} {
          incr pins
        }
      }
    }
    puts $table [join [list [$inst getName] [$master getName] [$inst getOrient] [[$iterm getNet] getName] \
      $pins [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  }
}
close $table

# Bump points as the only sources
# The solver feeds a net over all of its pins, so the M9 pins become plain
# wires and the bump points become the pins.
foreach rail {VDD VSS} {
  set net  [$block findNet $rail]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net pin_ends_source]
  }
  set pin [odb::dbBPin_create $port]
  set table [open sources_$rail.tsv]
  foreach line [split [string trim [read $table]] \n] {
    lassign $line layer x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  close $table
  $pin setPlacementStatus FIRM
}

# Solve and write
# write_pg_spice takes its sink currents from a solution, so OpenROAD's own
# solve comes first, and its voltages serve as a cross-check.
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -voltage_file $rail.voltage.csv
  write_pg_spice -net $rail $rail.sp
}
puts "PIN_ENDS_DONE"
"""


def extract(args, folder, ohms, watts, sources):
    with open(os.path.join(folder, "layers.tsv"), "w") as handle:
        for layer, value in ohms.items():
            handle.write("%s %.6g\n" % (layer, value))
    with open(os.path.join(folder, "watts.tsv"), "w") as handle:
        for name, value in watts.items():
            handle.write("%s\t%r\n" % (name, value))
    for rail in RAILS:
        with open(os.path.join(folder, "sources_%s.tsv" % rail), "w") as handle:
            for layer, x, y, half in sources[rail]:
                handle.write("%s %d %d %d %d\n" % (layer, round((x - half) * 1000), round((y - half) * 1000),
                                                   round((x + half) * 1000), round((y + half) * 1000)))
    script = os.path.join(folder, "extract.tcl")
    with open(script, "w") as handle:
        handle.write(EXTRACT_TCL)
    for rail in RAILS:
        for name in ("%s.sp" % rail, "%s.voltage.csv" % rail):
            if os.path.exists(os.path.join(folder, name)):
                os.remove(os.path.join(folder, name))

    env = dict(os.environ, PIN_ENDS_ODB=os.path.abspath(args.odb), PIN_ENDS_VOLTS=str(SUPPLY_V))
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit", script]
    log = os.path.join(folder, "extract.log")
    try:
        with open(log, "w") as handle:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder, env=env,
                                  timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError("openroad did not finish: %s" % error)
    text = read_text(log)
    if done.returncode != 0 or "PIN_ENDS_DONE" not in text:
        errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
        raise CheckError("openroad failed (see %s): %s" % (log, " | ".join(errors[:3]) or "no error line"))
    powered = re.search(r"^PIN_ENDS powered (\d+) of (\d+)", text, re.M)
    if not powered or powered.group(1) != powered.group(2):
        raise CheckError("not every instance of the power table is in the database (see %s)" % log)


def read_slices(folder):
    slices = {}
    for line in read_text(os.path.join(folder, "slices.tsv")).splitlines():
        name, master, orient, net, pins, *box = line.split("\t")
        entry = slices.setdefault(name, {"master": master, "orient": orient, "box": [int(v) / 1000 for v in box],
                                         "pins": {}})
        entry["pins"][net] = int(pins)
    if not slices:
        raise CheckError("the database holds no hardened block")
    return slices


def slice_profile(slice_out, rail):
    """Current into each M5 to M6 via of the slice's own sign-off run, which
    holds the M6 pins at the supply: (x, y) of the M6 end in the slice, amps."""
    path = os.path.join(slice_out, "ir", "%s.current.csv" % rail)
    profile = []
    for line in read_text(path).splitlines()[1:]:
        fields = line.split(",")
        if len(fields) != 7:
            raise CheckError("%s: unparsed line %s" % (path, line))
        if sorted((fields[0], fields[3])) != ["M5", "M6"]:
            continue
        end = 1 if fields[0] == "M6" else 4
        try:
            profile.append((float(fields[end]), float(fields[end + 1]), float(fields[6])))
        except ValueError:
            raise CheckError("%s: unparsed line %s" % (path, line))
    if not profile:
        raise CheckError("%s has no current from the M6 pins" % path)
    return profile


def placed(point, entry):
    """A point of the slice's own layout at its place in the top."""
    x, y = point
    west, south, east, north = entry["box"]
    flips = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}
    if entry["orient"] not in flips:
        raise CheckError("a slice placed %s is not handled" % entry["orient"])
    flip_x, flip_y = flips[entry["orient"]]
    return (east - x if flip_x else west + x), (north - y if flip_y else south + y)


# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------

NODE = re.compile(r"^(\w*?)Node_(M\d)_(-?\d+)_(-?\d+)$")


class Network:
    """One rail of write_pg_spice: resistors, sinks and sources."""

    def __init__(self, path):
        self.names = []
        self.index = {}
        first, second, ohms = [], [], []
        self.sinks = {}
        self.sink_terms = {}
        self.sources = []
        term = None
        node = self.node
        with open(path) as handle:
            for line in handle:
                head = line[:1]
                if head == "R":
                    fields = line.split()
                    first.append(node(fields[1]))
                    second.append(node(fields[2]))
                    ohms.append(float(fields[3][2:]))
                elif head == "I":
                    fields = line.split()
                    target = node(fields[1])
                    self.sinks[target] = self.sinks.get(target, 0.0) + float(fields[4])
                    if term:
                        self.sink_terms[term] = (target, float(fields[4]))
                    term = None
                elif head == "V":
                    self.sources.append(node(line.split()[1]))
                elif line.startswith("* Sink for "):
                    term = line[11:].strip()
        if not first or not self.sources:
            raise CheckError("%s holds no network or no sources" % path)
        self.first = numpy.array(first, dtype=numpy.int64)
        self.second = numpy.array(second, dtype=numpy.int64)
        self.ohms = numpy.array(ohms)
        self.layer = []
        self.kind = []
        self.x = numpy.zeros(len(self.names))
        self.y = numpy.zeros(len(self.names))
        for number, name in enumerate(self.names):
            found = NODE.match(name)
            if not found:
                raise CheckError("%s: unparsed node name %s" % (path, name))
            self.kind.append(found.group(1) or "Grid")
            self.layer.append(found.group(2))
            self.x[number] = int(found.group(3)) / 1000
            self.y[number] = int(found.group(4)) / 1000

    def node(self, name):
        number = self.index.get(name)
        if number is None:
            number = self.index[name] = len(self.names)
            self.names.append(name)
        return number

    def scaled(self, factors):
        """Resistances with each layer's resistors scaled by factors[layer]."""
        layer = numpy.array([int(name[1:]) for name in self.layer])
        low = numpy.minimum(layer[self.first], layer[self.second])
        high = numpy.maximum(layer[self.first], layer[self.second])
        tie = numpy.array([kind != "Grid" for kind in self.kind])
        tied = tie[self.first] | tie[self.second]
        ohms = self.ohms.copy()
        for name, factor in factors.items():
            level = int(name[1:])
            if name.startswith("M"):
                chosen = (low == level) & (high == level) & ~tied
            else:
                chosen = (low == level) & (high == level + 1) & ~tied
            ohms[chosen] *= factor
        return ohms


def solve(folder, network, ohms, currents, dropped, tag):
    """Drops (V) at every node; sources at 0, dropped edges left out."""
    keep = ~dropped
    first, second, conductance = network.first[keep], network.second[keep], 1.0 / ohms[keep]
    count = len(network.names)
    source = numpy.zeros(count, dtype=bool)
    source[network.sources] = True
    used = numpy.zeros(count, dtype=bool)
    used[first] = True
    used[second] = True
    unknown = used & ~source
    number = numpy.full(count, -1, dtype=numpy.int64)
    number[unknown] = numpy.arange(unknown.sum())
    size = int(unknown.sum())
    if numpy.any(currents[~unknown & (currents != 0)]):
        raise CheckError("%s: current drawn at a source or an unconnected node" % tag)

    both = unknown[first] & unknown[second]
    diagonal = numpy.zeros(size)
    for end in (first, second):
        inside = unknown[end]
        diagonal += numpy.bincount(number[end[inside]], weights=conductance[inside], minlength=size)
    anchors = numpy.unique(numpy.concatenate([number[first[unknown[first] & source[second]]],
                                              number[second[unknown[second] & source[first]]]]))
    rows = numpy.concatenate([number[first[both]], number[second[both]], numpy.arange(size)])
    columns = numpy.concatenate([number[second[both]], number[first[both]], numpy.arange(size)])
    values = numpy.concatenate([-conductance[both], -conductance[both], diagonal])

    system = os.path.join(folder, "%s.system" % tag)
    solution = os.path.join(folder, "%s.solution" % tag)
    with open(system, "wb") as handle:
        numpy.array([size, len(rows)], dtype=numpy.int64).tofile(handle)
        rows.astype(numpy.int32).tofile(handle)
        columns.astype(numpy.int32).tofile(handle)
        values.astype(numpy.float64).tofile(handle)
        numpy.array([len(anchors)], dtype=numpy.int64).tofile(handle)
        anchors.astype(numpy.int32).tofile(handle)
        numpy.array([1], dtype=numpy.int64).tofile(handle)
        currents[unknown].astype(numpy.float64).tofile(handle)
    log = os.path.join(folder, "%s.solve.log" % tag)
    try:
        with open(log, "w") as handle:
            done = subprocess.run([os.path.join(folder, "pg_solve"), system, solution], stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError("%s: pg_solve did not finish: %s" % (tag, error))
    if done.returncode != 0:
        raise CheckError("%s: pg_solve failed: %s" % (tag, read_text(log).strip().splitlines()[-1:]))
    drops = numpy.zeros(count)
    drops[unknown] = numpy.fromfile(solution, dtype=numpy.float64)
    os.remove(system)
    os.remove(solution)
    return drops


def build_solver(folder):
    source = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pg_solve.cpp")
    binary = os.path.join(folder, "pg_solve")
    command = ["g++", "-O2", "-std=c++17", "-I/usr/include/eigen3", "-o", binary, source]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError("cannot build pg_solve: %s" % error)
    if done.returncode != 0:
        raise CheckError("cannot build pg_solve: %s" % done.stderr.strip()[-500:])


# ----------------------------------------------------------------------------
# Slice pins
# ----------------------------------------------------------------------------

def pin_crossings(network, slices, rail):
    """For each slice: its middle node, and for each M6 supply pin the nodes
    where a top M7 strap comes down, west to east."""
    m6_next = {}
    is_m6 = numpy.array([layer == "M6" for layer in network.layer])
    is_m7 = numpy.array([layer == "M7" for layer in network.layer])
    flat = is_m6[network.first] & is_m6[network.second]
    for a, b in zip(network.first[flat].tolist(), network.second[flat].tolist()):
        m6_next.setdefault(a, []).append(b)
        m6_next.setdefault(b, []).append(a)
    crossing = set(network.first[is_m6[network.first] & is_m7[network.second]].tolist())
    crossing |= set(network.second[is_m6[network.second] & is_m7[network.first]].tolist())

    found = {}
    for name, entry in slices.items():
        term = "%s/%s" % (name, rail)
        if term not in network.sink_terms:
            raise CheckError("%s: no sink for %s" % (rail, term))
        middle, current = network.sink_terms[term]
        west, south, east, north = entry["box"]
        pins = []
        tied = set(network.second[network.first == middle].tolist()) | set(network.first[network.second == middle].tolist())
        for start in sorted(tied, key=lambda n: network.y[n]):
            if network.layer[start] != "M6":
                raise CheckError("%s: %s is tied to %s, not to an M6 pin" % (rail, term, network.names[start]))
            chain, todo = {start}, [start]
            while todo:
                for other in m6_next.get(todo.pop(), ()):
                    if other not in chain:
                        chain.add(other)
                        todo.append(other)
            outside = [n for n in chain if not (west <= network.x[n] <= east and south <= network.y[n] <= north)]
            if outside:
                raise CheckError("%s: the pin of %s at y %.3f runs out of the slice to %s"
                                 % (rail, term, network.y[start], network.names[outside[0]]))
            nodes = sorted((n for n in chain if n in crossing), key=lambda n: network.x[n])
            if not nodes:
                raise CheckError("%s: the pin of %s at y %.3f meets no M7 strap" % (rail, term, network.y[start]))
            centre = min(nodes, key=lambda n: abs(network.x[n] - network.x[start]))
            pins.append({"y": network.y[start], "crossings": nodes, "x": [network.x[n] for n in nodes],
                         "middle": centre})
        if len(pins) != entry["pins"].get(rail):
            raise CheckError("%s: %s has %d M6 pin shapes, and the network ties %d"
                             % (rail, term, entry["pins"].get(rail, 0), len(pins)))
        found[name] = {"node": middle, "current": current, "pins": pins}
    return found


def even_loads(found):
    """Each slice's current shared evenly over its crossings."""
    loads = {}
    for entry in found.values():
        nodes = [n for pin in entry["pins"] for n in pin["crossings"]]
        for node in nodes:
            loads[node] = loads.get(node, 0.0) + entry["current"] / len(nodes)
    return loads


def profile_loads(found, slices, profile, rail):
    """Each slice's current where its own run draws it from the pins. A via
    between two crossings of its pin is shared between them in proportion to
    its distance from each, as on a uniform wire."""
    loads = {}
    for name, entry in found.items():
        shares = {}
        for x, y, current in profile:
            top_x, top_y = placed((x, y), slices[name])
            pin = min(entry["pins"], key=lambda one: abs(one["y"] - top_y))
            if abs(pin["y"] - top_y) > 0.01:
                raise CheckError("%s: %s has no pin at y %.3f, where its own run has a via" % (rail, name, top_y))
            place = bisect.bisect_left(pin["x"], top_x)
            if place == 0 or place == len(pin["x"]):
                end = pin["crossings"][min(place, len(pin["x"]) - 1)]
                shares[end] = shares.get(end, 0.0) + current
                continue
            west, east = pin["x"][place - 1], pin["x"][place]
            weight = (top_x - west) / (east - west)
            for node, part in ((pin["crossings"][place - 1], 1 - weight), (pin["crossings"][place], weight)):
                shares[node] = shares.get(node, 0.0) + current * part
        total = sum(shares.values())
        if abs(total - entry["current"]) > 0.005 * entry["current"]:
            raise CheckError("%s: the slice's own run draws %.3f mA from its pins, and the top %.3f mA for %s"
                             % (rail, total * 1000, entry["current"] * 1000, name))
        for node, current in shares.items():
            loads[node] = loads.get(node, 0.0) + current * entry["current"] / total
    return loads


def pin_figures(pins, drops, network):
    middle = max(drops[pin["middle"]] for pin in pins)
    west = max(drops[pin["crossings"][0]] for pin in pins)
    east = max(drops[pin["crossings"][-1]] for pin in pins)
    worst = max((n for pin in pins for n in pin["crossings"]), key=lambda n: drops[n])
    figures = {}
    for place, volts in (("middle", middle), ("west", west), ("east", east), ("far_end", max(west, east)),
                         ("worst_crossing", drops[worst])):
        figures[place + "_mv"] = round(volts * 1000, 4)
        figures[place + "_pct"] = round(pct(volts), 4)
    figures["worst_crossing_at"] = [round(network.x[worst], 3), round(network.y[worst], 3)]
    return figures


# ----------------------------------------------------------------------------
# Cross-check against sign-off
# ----------------------------------------------------------------------------

def signoff_figures(ir_folder, report, rail):
    item = [i for i in report.get("checks", {}).get("ir", {}).get("items", []) if i.get("name") == "drop/" + rail]
    found = re.match(r"([\d.]+) %", item[0].get("text", "")) if item else None
    if not found:
        raise CheckError("the top's sign-off report has no drop/%s figure" % rail)
    instances = {}
    path = os.path.join(ir_folder, "%s.voltage.csv" % rail)
    lines = read_text(path).splitlines()
    worst = None
    for line in lines[1:]:
        fields = line.split(",")
        try:
            volts = float(fields[5])
        except (IndexError, ValueError):
            raise CheckError("%s: unparsed line %s" % (path, line))
        drop = SUPPLY_V - volts if rail == "VDD" else volts
        instances[fields[0]] = drop
        worst = drop if worst is None else max(worst, drop)
    return float(found.group(1)), worst, instances


def psm_drops(path, rail, network):
    """OpenROAD's own instance-node drops of this session, by node."""
    drops = {}
    lines = read_text(path).splitlines()
    for line in lines[1:]:
        fields = line.split(",")
        try:
            name = "ITermNode_%s_%d_%d" % (fields[2], round(float(fields[3]) * 1000), round(float(fields[4]) * 1000))
            volts = float(fields[5])
        except (IndexError, ValueError):
            raise CheckError("%s: unparsed line %s" % (path, line))
        if name not in network.index:
            raise CheckError("%s: %s is not in the extracted network" % (path, name))
        drops[network.index[name]] = SUPPLY_V - volts if rail == "VDD" else volts
    return drops


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def pct(volts):
    return 100.0 * volts / SUPPLY_V


def main():
    started = time.time()
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)
    signoff_top = os.path.join(root, "build", "signoff", "dsc_top")
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", default=os.path.join(signoff_top, "layout", "final.odb"))
    parser.add_argument("--top-out", default=signoff_top, help="the top's sign-off run folder")
    parser.add_argument("--slice-out", default=os.path.join(root, "build", "signoff", "dsc_slice"),
                        help="the slice's sign-off run folder")
    parser.add_argument("--settings", default=os.path.join(root, bump_sources.SETTINGS))
    parser.add_argument("--bumps", default=os.path.join(root, bump_sources.OUTPUT))
    parser.add_argument("--run", default=os.path.join(root, "build", "checks", "ir_pin_ends"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the OpenROAD session")
    args = parser.parse_args()

    results = os.path.join(args.run, "pin_ends.json")
    if os.path.exists(results):
        os.remove(results)
    try:
        result = run(args)
    except CheckError as error:
        print("FAIL " + str(error))
        return 1
    result["seconds"] = round(time.time() - started, 1)
    with open(results, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")

    titles = {"profile": "Top drop at the slice pin crossings, mV (% of 0.7 V), each slice drawing its"
                         " current where its own sign-off run draws it",
              "even": "Top drop at the slice pin crossings, mV (% of 0.7 V), each slice's current shared"
                      " evenly over its crossings"}
    for model, title in titles.items():
        print(title)
        print("%-10s %-4s %15s %15s %15s %15s" % ("slice", "rail", "middle", "west end", "east end", "worst"))
        for name, rails in result["slices"].items():
            for rail, figures in rails.items():
                cells = ["%6.3f (%5.3f)" % (figures[model][place + "_mv"], figures[model][place + "_pct"])
                         for place in ("middle", "west", "east", "worst_crossing")]
                print("%-10s %-4s %15s %15s %15s %15s" % (name, rail, *cells))
    worst_end = max(figures["far_end_pct"] for rails in result["slices"].values() for figures in rails.values())
    for line in result["cross_check"]["lines"]:
        print(line)
    print("FIGURE ir_top_pin_end_pct %.3f" % worst_end)
    print("FIGURE ir_top_pin_worst_pct %.3f" % result["worst_crossing_pct"])
    print("run time %.0f s (extraction %.0f s), results in %s" % (result["seconds"], result["extract_seconds"], results))
    failures = result["failures"]
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("PASS top drop at every slice pin crossing %.3f %% (at most %.1f %%)"
          % (result["worst_crossing_pct"], TOP_SHARE_PCT))
    return 0


def run(args):
    os.makedirs(args.run, exist_ok=True)
    top_report = read_report(os.path.join(args.top_out, "report.json"), "dsc_top")
    slice_report = read_report(os.path.join(args.slice_out, "report.json"), "dsc_slice")
    profiles = {rail: slice_profile(args.slice_out, rail) for rail in RAILS}
    ir_folder = os.path.join(args.top_out, "ir")

    # Bump points
    try:
        values = bump_sources.read_settings(args.settings)
        if read_text(args.bumps) != bump_sources.render(values):
            raise CheckError("%s differs from what %s gives" % (args.bumps, args.settings))
        sources = {}
        for rail in RAILS:
            half = values["pdn_m9_width"] / 2
            sources[rail] = [("M9", x, y, half) for x, y in bump_sources.pad_points(values, rail)[1]]
    except (bump_sources.BumpError, OSError) as error:
        raise CheckError(str(error))

    # Power and resistance
    slice_mw = slice_report.get("figures", {}).get("power_mw")
    if not isinstance(slice_mw, (int, float)) or isinstance(slice_mw, bool) or slice_mw <= 0:
        raise CheckError("the slice's sign-off report gives no figure power_mw")
    watts = instance_power(os.path.join(args.top_out, "power", "instances.tsv"), "dsc_slice", slice_mw / 1000)
    total_mw = sum(watts.values()) * 1000
    top_mw = top_report.get("figures", {}).get("power_mw")
    if not isinstance(top_mw, (int, float)) or abs(total_mw - top_mw) > 1e-3 * top_mw:
        raise CheckError("the power table sums to %.3f mW, and the top's sign-off gives %s mW" % (total_mw, top_mw))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    ohms = layer_resistance(platform)
    theirs = signoff_resistance(ir_folder)

    odb_hash = sha256(args.odb)
    judged = [key for key, value in top_report.get("inputs", {}).items() if value == odb_hash]

    # Extract and solve
    build_solver(args.run)
    started = time.time()
    extract(args, args.run, ohms, watts, sources)
    slices = read_slices(args.run)

    result = {"level": "dsc_top", "tool": "check_ir_pin_ends.py", "odb": os.path.abspath(args.odb),
              "odb_sha256": odb_hash, "supply_v": SUPPLY_V,
              "power_mw": {"total": round(total_mw, 4), "slice": slice_mw, "top_cells": round(total_mw - len(slices) * slice_mw, 4)},
              "resistance_ohm": {layer: round(value, 5) for layer, value in ohms.items()},
              "extract_seconds": round(time.time() - started, 1),
              "slices": {name: {} for name in sorted(slices)}, "cross_check": {"lines": []}}
    lines = result["cross_check"]["lines"]
    mismatches = []
    over = []
    worst_crossing = 0.0
    ours_pct = 0.0
    for rail in RAILS:
        network = Network(os.path.join(args.run, "%s.sp" % rail))
        found = pin_crossings(network, slices, rail)
        # OpenROAD holds every M9 node under a bump point's box at the supply.
        points = numpy.array([(x, y) for _, x, y, _ in sources[rail]])
        half = sources[rail][0][3] + 0.0005
        fed = numpy.array([(network.x[n], network.y[n]) for n in network.sources])
        under = (numpy.abs(fed[:, None, 0] - points[None, :, 0]) <= half) & \
                (numpy.abs(fed[:, None, 1] - points[None, :, 1]) <= half)
        if not under.any(axis=1).all() or not under.any(axis=0).all():
            raise CheckError("%s: the %d extracted sources do not match the %d bump points"
                             % (rail, len(fed), len(points)))

        sinks = numpy.zeros(len(network.names))
        for target, current in network.sinks.items():
            sinks[target] += current
        total_a = sinks.sum()
        expected_a = total_mw / 1000 / SUPPLY_V
        if abs(total_a - expected_a) > 1e-3 * expected_a:
            raise CheckError("%s: the sinks draw %.4f A, and the power table %.4f A" % (rail, total_a, expected_a))

        # Slice current at the middle node, sign-off's resistances
        factors = {layer: theirs[layer] / ohms[layer] for layer in ohms if layer in theirs}
        missing = [layer for layer in ohms if layer not in theirs]
        if missing:
            raise CheckError("sign-off's layer resistance has no %s" % ", ".join(missing))
        no_edge = numpy.zeros(len(network.ohms), dtype=bool)
        as_signoff = solve(args.run, network, network.scaled(factors), sinks, no_edge, rail + "_signoff")
        # Slice current at the middle node, extraction rules on M8 and M9
        at_middle = solve(args.run, network, network.ohms, sinks, no_edge, rail + "_middle")
        # Slice current along the pin crossings
        cut = numpy.zeros(len(network.names), dtype=bool)
        for entry in found.values():
            cut[entry["node"]] = True
        if numpy.any(numpy.abs(sinks[cut] - [entry["current"] for entry in found.values()]) > 1e-15):
            raise CheckError("%s: a slice node draws current besides the slice" % rail)
        loads = {"even": even_loads(found), "profile": profile_loads(found, slices, profiles[rail], rail)}
        drops = {}
        for model, load in loads.items():
            model_sinks = sinks.copy()
            model_sinks[cut] = 0.0
            for node, current in load.items():
                model_sinks[node] += current
            drops[model] = solve(args.run, network, network.ohms, model_sinks, cut[network.first] | cut[network.second],
                                 "%s_%s" % (rail, model))

        # Figures per slice
        for name, entry in found.items():
            figures = {model: pin_figures(entry["pins"], drops[model], network) for model in drops}
            both = {key: max(figures[model][key] for model in figures)
                    for key in figures["even"] if key.endswith(("_mv", "_pct"))}
            worst_model = max(figures, key=lambda model: figures[model]["worst_crossing_pct"])
            both["worst_crossing_at"] = figures[worst_model]["worst_crossing_at"]
            both.update(figures, pins=len(entry["pins"]), crossings=sum(len(pin["crossings"]) for pin in entry["pins"]),
                        current_ma=round(entry["current"] * 1000, 4),
                        middle_node_mv={"signoff_resistance": round(as_signoff[entry["node"]] * 1000, 4),
                                        "rule_resistance": round(at_middle[entry["node"]] * 1000, 4)})
            result["slices"][name][rail] = both
            worst_crossing = max(worst_crossing, both["worst_crossing_pct"])
            if both["worst_crossing_pct"] > TOP_SHARE_PCT:
                over.append("%s %s: %.3f %% at (%.3f, %.3f) is over the top's %.1f %%"
                                % (name, rail, both["worst_crossing_pct"], *both["worst_crossing_at"], TOP_SHARE_PCT))

        # Cross-checks
        instance_nodes = numpy.array([kind == "ITerm" for kind in network.kind])
        psm = psm_drops(os.path.join(args.run, "%s.voltage.csv" % rail), rail, network)
        nodes = numpy.array(list(psm.keys()))
        psm_gap = numpy.max(numpy.abs(at_middle[nodes] - numpy.array(list(psm.values())))) * 1000
        lines.append("cross-check %s: OpenROAD's own solve of the same network, largest gap %.4f mV over %d instance nodes"
                     % (rail, psm_gap, len(nodes)))
        if psm_gap > TOLERANCE_MV:
            mismatches.append("%s: our solve and OpenROAD's differ by %.4f mV" % (rail, psm_gap))
        if not judged:
            continue

        rail_pct, csv_worst, instances = signoff_figures(ir_folder, top_report, rail)
        ours_worst = numpy.max(as_signoff[instance_nodes])
        ours_pct = max(ours_pct, pct(ours_worst))
        rule_worst = numpy.max(at_middle[instance_nodes])
        lines.append("cross-check %s: worst drop %.4f mV against sign-off's %.4f mV (%.4f %% against %.4f %%);"
                     " with the rules' M8 and M9 %.4f mV"
                     % (rail, ours_worst * 1000, csv_worst * 1000, pct(ours_worst), rail_pct, rule_worst * 1000))
        result["cross_check"][rail] = {"worst_mv": round(ours_worst * 1000, 4),
                                       "signoff_worst_mv": round(csv_worst * 1000, 4),
                                       "signoff_pct": rail_pct, "rule_worst_mv": round(rule_worst * 1000, 4),
                                       "openroad_gap_mv": round(psm_gap, 5), "slices": {}}
        gaps = [abs(ours_worst - csv_worst) * 1000, abs(pct(ours_worst) - rail_pct) * SUPPLY_V * 10]
        for name, entry in found.items():
            if name not in instances:
                raise CheckError("%s: sign-off's voltage file has no row for %s" % (rail, name))
            ours = as_signoff[entry["node"]]
            gaps.append(abs(ours - instances[name]) * 1000)
            result["cross_check"][rail]["slices"][name] = {"ours_mv": round(ours * 1000, 4),
                                                           "signoff_mv": round(instances[name] * 1000, 4)}
            if name == "u_slice_0":
                lines.append("cross-check %s: u_slice_0 middle node %.4f mV against sign-off's %.4f mV"
                             % (rail, ours * 1000, instances[name] * 1000))
        if max(gaps) > TOLERANCE_MV:
            mismatches.append("%s: our solve with the slice current at the middle node differs from sign-off's"
                            " by %.4f mV" % (rail, max(gaps)))
    if judged:
        theirs_pct = top_report.get("figures", {}).get("ir_drop_pct")
        if not isinstance(theirs_pct, (int, float)):
            raise CheckError("the top's sign-off report gives no figure ir_drop_pct")
        lines.append("cross-check: figure ir_drop_pct %.4f %% against sign-off's %.4f %%" % (ours_pct, theirs_pct))
        if abs(ours_pct - theirs_pct) * SUPPLY_V * 10 > TOLERANCE_MV:
            mismatches.append("our ir_drop_pct %.4f %% differs from sign-off's %.4f %%" % (ours_pct, theirs_pct))
    else:
        lines.append("cross-check: none against sign-off, whose report judged another database")
        mismatches.append("%s is not the database of the top's sign-off report" % args.odb)
    result["cross_check"]["passed"] = not mismatches
    result["failures"] = mismatches + over
    result["worst_crossing_pct"] = round(worst_crossing, 4)
    return result


if __name__ == "__main__":
    sys.exit(main())
