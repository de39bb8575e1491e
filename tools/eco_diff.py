#!/usr/bin/env python3
# ============================================================================
# eco_diff.py : changed logic of two netlists, as a layout patch
# ============================================================================
"""Compare two gate-level netlists of one level endpoint by endpoint, and
write the patch that turns a routed database of the first into the second.

  pair OLD.v NEW.v                        whether endpoints and sources pair
  compare OLD.v NEW.v                     changed endpoints
  patch OLD.v NEW.v --def ROUTED.def      the same, and the patch for ROUTED
  verify NEW.v --def PATCHED.def          every endpoint of NEW in PATCHED
  share OLD.def NEW.def                   instances and wire left as they were
  record OLD.def NEW.def --build DIR      the ECO's record from DIR's reports
"""

import argparse
import glob
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PATTERNS = 4096
SEED = "eco_diff"

# Scan pins and ports, and the chains' lockup latches, exist only in the
# layout.
SCAN_ONLY = [r"pin:.*/(SI|SE)", r"port:scan_out\[\d+\]", r"pin:scan_lockup.*"]


class EcoError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

def parse_function(text):
    """Liberty function to a tree: ('var', name), ('const', 0|1), ('not', x),
    ('and'|'or'|'xor', a, b). Inversion binds first, then XOR, AND and OR."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise EcoError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise EcoError(f"unexpected {token!r} in function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1")
                                                                or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise EcoError(f"trailing tokens in function {text!r}")
    return tree


def tree_text(node, style):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        if style == "python":
            return "M" if node[1] else "0"
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        inner = tree_text(node[1], style)
        return f"(M ^ {inner})" if style == "python" else f"(~{inner})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_text(node[1], style)} {operator} {tree_text(node[2], style)})"


def tree_inputs(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            tree_inputs(child, found)
    return found


class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.evaluators = {}

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "INPUT")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction != "INPUT")

    def combinational(self):
        outputs = self.outputs()
        return (not self.sequential and outputs
                and all(pin in self.functions for pin in outputs))

    def evaluator(self, pin):
        if pin not in self.evaluators:
            tree = self.functions[pin]
            names = sorted(tree_inputs(tree))
            source = f"lambda M, {', '.join(names)}: {tree_text(tree, 'python')}" if names \
                else f"lambda M: {tree_text(tree, 'python')}"
            self.evaluators[pin] = (names, eval(source))
        return self.evaluators[pin]

    def label(self, pin):
        """Function of an output, the same for every size and flavour."""
        return f"{pin}={tree_text(self.functions[pin], 'verilog')}"


def read_library(lefs, liberties):
    masters = {}
    for path in lefs:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
                pin = None
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                master.directions[pin] = words[1].rstrip(";")
            elif master and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                master.directions.pop(pin, None)
                pin = None
            elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for path in liberties:
        opener = gzip.open if str(path).endswith(".gz") else open
        master = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    master = masters.get(match.group(1))
                    pin = None
                    continue
                if master is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) \
                        or re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    master.sequential = True
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    master.functions[pin] = parse_function(match.group(1))
    # A function that reads a state variable (IQ, IQN) belongs to a register.
    for master in masters.values():
        for pin, tree in list(master.functions.items()):
            if not tree_inputs(tree) <= set(master.directions):
                master.sequential = True
    return masters


def kit_views():
    lefs = sorted(glob.glob(str(PLATFORM / "lef" / "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(str(PLATFORM / "lef" / "fakeram_256x64.lef"))
    liberties = sorted(glob.glob(str(PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not lefs[:-1] or not liberties:
        raise EcoError(f"no cell views under {PLATFORM}")
    return lefs, liberties


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def plain(name):
    """A name as the synthesized netlist spells it, without DEF escapes."""
    return name.replace("\\", "")


def register(name):
    """An instance name without the cell-type suffix that synthesis adds."""
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", plain(name))


class Netlist:
    """Cells with their pin connections, and ports with their nets. Net and
    instance names are kept as the file spells them (DEF escapes included)."""

    def __init__(self, origin):
        self.origin = origin
        self.cells = {}
        self.ports = {}
        self.port_nets = {}
        self.locations = {}

    def connect(self, instance, pin, net):
        self.cells[instance][1][pin] = net


def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]", text)
    netlist = Netlist(path)
    widths = {}
    position = 0
    modules = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise EcoError(f"{path}: expected {expected!r}, found {token!r}")
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits(token_name, low_high=None):
        name = name_of(token_name)
        if low_high is not None:
            high, low = low_high
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def expression():
        token = take()
        if token == "{":
            result = []
            while True:
                result.extend(expression())
                token = take()
                if token == "}":
                    return result
                if token != ",":
                    raise EcoError(f"{path}: bad concatenation near {token!r}")
        match = re.match(r"(\d+)'([bhdoBHDO])([0-9a-fA-F_xXzZ]+)", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
            return [f"<const{(value >> i) & 1}>" for i in range(width - 1, -1, -1)]
        if tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                return bits(token, (high, low))
            take("]")
            return [f"{name_of(token)}[{high}]"]
        return bits(token)

    while position < len(tokens):
        token = take()
        if token != "module":
            continue
        modules += 1
        if modules > 1:
            raise EcoError(f"{path}: more than one module; the netlist must be flat")
        take()
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                names = []
                while True:
                    names.append(name_of(take()))
                    if take() == ";":
                        break
                for name in names:
                    if width:
                        widths[name] = width
                    if token != "wire":
                        for bit in bits(name):
                            netlist.ports[bit] = "INPUT" if token == "input" else "OUTPUT"
                            netlist.port_nets[bit] = bit
                continue
            if token == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise EcoError(f"{path}: assign of unequal widths")
                for target, value in zip(left, right):
                    instance = f"<assign>{target}"
                    netlist.cells[instance] = ("<buffer>", {"A": value, "Y": target})
                continue
            master = token
            instance = name_of(take())
            take("(")
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                take_pin = take() if token == "." else None
                if take_pin is None:
                    raise EcoError(f"{path}: positional connection on {instance}")
                take("(")
                if tokens[position] == ")":
                    take(")")
                    continue
                value = expression()
                take(")")
                if len(value) == 1:
                    pins[name_of(take_pin)] = value[0]
                else:
                    for index, net in enumerate(value):
                        pins[f"{name_of(take_pin)}[{len(value) - 1 - index}]"] = net
            take(";")
            netlist.cells[instance] = (master, pins)
    if not modules:
        raise EcoError(f"{path}: no module")
    return netlist


def def_statements(lines):
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    """Components with places, nets with pins and routing text, and pins."""
    netlist = Netlist(path)
    netlist.routing = {}
    netlist.placement = {}
    section = None
    body = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                    body = []
                elif words[0] == "UNITS":
                    netlist.dbu = int(words[3])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "COMPONENTS":
                    for statement in def_statements(body):
                        parts = statement.split()
                        name, master = parts[1], parts[2]
                        netlist.cells[name] = (master, {})
                        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", statement)
                        if match and match.group(2):
                            netlist.locations[name] = (int(match.group(2)), int(match.group(3)))
                        netlist.placement[name] = statement[statement.find("+"):] if "+" in statement else ""
                elif section == "PINS":
                    for statement in def_statements(body):
                        parts = statement.split()
                        name = parts[1]
                        if re.search(r"\+ USE (POWER|GROUND)\b", statement):
                            continue
                        net = parts[parts.index("NET") + 1] if "NET" in parts else None
                        direction = parts[parts.index("DIRECTION") + 1] if "DIRECTION" in parts else "INPUT"
                        netlist.ports[name] = direction
                        if net:
                            netlist.port_nets[name] = net
                elif section == "NETS":
                    for statement in def_statements(body):
                        parts = statement.split()
                        name = parts[1]
                        index = 2
                        while index < len(parts) and parts[index] == "(":
                            owner, pin = parts[index + 1], parts[index + 2]
                            if owner != "PIN":
                                if owner not in netlist.cells:
                                    raise EcoError(f"{path}: net {name} names unknown component {owner}")
                                netlist.cells[owner][1][pin] = name
                            index += 4
                        netlist.routing[name] = " ".join(parts[index:])
                section = None
                continue
            body.append(line)
    if not hasattr(netlist, "dbu"):
        raise EcoError(f"{path}: no UNITS line")
    return netlist


# ----------------------------------------------------------------------------
# Logic graph: sources, endpoints and combinational cells
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, masters, keep_unknown=False):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.endpoints = {}
        self.comb = []
        unknown = set()
        for instance, (master_name, pins) in netlist.cells.items():
            if master_name == "<buffer>":
                master = BUFFER
            else:
                master = masters.get(master_name)
            if master is None:
                unknown.add(master_name)
                continue
            signal = [pin for pin in pins if pin in master.directions or master is BUFFER]
            if not signal:
                continue
            if master.combinational():
                self.comb.append(instance)
                for pin, net in pins.items():
                    if master.directions.get(pin) == "INPUT":
                        self.loads.setdefault(net, []).append((instance, pin))
                    elif pin in master.directions:
                        self.set_driver(net, (instance, pin))
            else:
                key_instance = register(instance)
                for pin, net in pins.items():
                    direction = master.directions.get(pin)
                    if direction is None:
                        continue
                    key = f"pin:{key_instance}/{pin}"
                    if direction == "INPUT":
                        self.loads.setdefault(net, []).append((instance, pin))
                        self.add_key(self.endpoints, key, net)
                    else:
                        self.set_driver(net, (instance, pin))
                        self.add_key(self.sources, key, net)
        if unknown and not keep_unknown:
            raise EcoError(f"{netlist.origin}: cells without a view: {', '.join(sorted(unknown))}")
        for port, direction in netlist.ports.items():
            net = netlist.port_nets.get(port)
            if net is None:
                continue
            key = f"port:{port}"
            if direction == "INPUT":
                self.set_driver(net, ("<port>", port))
                self.add_key(self.sources, key, net)
            else:
                self.loads.setdefault(net, []).append(("<port>", port))
                self.add_key(self.endpoints, key, net)
        self.order = self.topological()

    def add_key(self, table, key, net):
        if key in table:
            raise EcoError(f"{self.netlist.origin}: {key} appears twice once register suffixes are dropped")
        table[key] = net

    def set_driver(self, net, driver):
        if net.startswith("<const"):
            raise EcoError(f"{self.netlist.origin}: {driver[0]}/{driver[1]} drives a constant")
        if net in self.driver and self.driver[net] != driver:
            raise EcoError(f"{self.netlist.origin}: net {net} has two drivers")
        self.driver[net] = driver

    def cell_master(self, instance):
        name = self.netlist.cells[instance][0]
        return BUFFER if name == "<buffer>" else self.masters[name]

    def cell_inputs(self, instance):
        master = self.cell_master(instance)
        pins = self.netlist.cells[instance][1]
        return {pin: net for pin, net in pins.items() if master.directions.get(pin) == "INPUT"}

    def cell_outputs(self, instance):
        master = self.cell_master(instance)
        pins = self.netlist.cells[instance][1]
        return {pin: net for pin, net in pins.items()
                if pin in master.directions and master.directions[pin] != "INPUT"}

    def topological(self):
        waiting = {}
        ready = []
        consumers = {}
        for instance in self.comb:
            count = 0
            for net in self.cell_inputs(instance).values():
                driver = self.driver.get(net)
                if driver and driver[0] != "<port>" and driver[0] in self.comb_set():
                    count += 1
                    consumers.setdefault(driver[0], []).append(instance)
            waiting[instance] = count
            if not count:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for consumer in consumers.get(instance, []):
                waiting[consumer] -= 1
                if not waiting[consumer]:
                    ready.append(consumer)
        if len(order) != len(self.comb):
            stuck = sorted(instance for instance, count in waiting.items() if count)[:5]
            raise EcoError(f"{self.netlist.origin}: combinational loop through {', '.join(stuck)}")
        return order

    def comb_set(self):
        if not hasattr(self, "_comb_set"):
            self._comb_set = set(self.comb)
        return self._comb_set

    def floating(self):
        """Nets read by a cell or port and driven by nothing."""
        return sorted(net for net in self.loads if net not in self.driver and not net.startswith("<const"))

    def cone(self, nets):
        """Combinational cells in the fan-in of the nets."""
        cells = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver and driver[0] in self.comb_set() and driver[0] not in cells:
                cells.add(driver[0])
                pending.extend(self.cell_inputs(driver[0]).values())
        return cells


BUFFER = Master("<buffer>")
BUFFER.directions = {"A": "INPUT", "Y": "OUTPUT"}
BUFFER.functions = {"Y": ("var", "A")}


def source_pattern(key):
    return random.Random(f"{SEED}:{key}").getrandbits(PATTERNS)


def simulate(graph, extra=None):
    """Random patterns on every source, the same for a key in any netlist."""
    mask = (1 << PATTERNS) - 1
    values = {"<const0>": 0, "<const1>": mask}
    for key, net in graph.sources.items():
        values[net] = source_pattern(key)
    for net in graph.floating():
        values[net] = source_pattern(f"floating:{graph.netlist.origin}:{net}")
    for instance in graph.order:
        master = graph.cell_master(instance)
        inputs = graph.cell_inputs(instance)
        for pin, net in graph.cell_outputs(instance).items():
            names, function = master.evaluator(pin)
            values[net] = function(mask, *[values[inputs[name]] for name in names]) & mask
    return values


def structure(graph):
    """A hash of each net's cone as a tree of cell functions over sources,
    with buffers left out."""
    hashes = {"<const0>": "const0", "<const1>": "const1"}
    for key, net in graph.sources.items():
        hashes[net] = key
    for net in graph.floating():
        hashes[net] = f"floating:{net}"
    for instance in graph.order:
        master = graph.cell_master(instance)
        inputs = graph.cell_inputs(instance)
        for pin, net in graph.cell_outputs(instance).items():
            tree = master.functions[pin]
            if tree[0] == "var":
                hashes[net] = hashes[inputs[tree[1]]]
                continue
            text = master.label(pin) + "|" + "|".join(f"{name}:{hashes[inputs[name]]}"
                                                       for name in sorted(tree_inputs(tree)))
            hashes[net] = hashlib.blake2b(text.encode(), digest_size=16).hexdigest()
    return hashes


# ----------------------------------------------------------------------------
# Proof with ABC
# ----------------------------------------------------------------------------

def cone_blif(name, graph, nets, inputs):
    """The cones of the nets as a BLIF model with outputs o0, o1, ... over
    the named inputs (source keys to input names)."""
    ids = {}
    source_nets = {net: key for key, net in graph.sources.items()}
    floating = set(graph.floating())
    lines = [f".model {name}", ".inputs " + " ".join(inputs[key] for key in sorted(inputs)),
             ".outputs " + " ".join(f"o{index}" for index in range(len(nets)))]
    counter = [0]

    def temporary():
        counter[0] += 1
        return f"t{counter[0]}"

    def ident(net):
        if net in ids:
            return ids[net]
        if net in ("<const0>", "<const1>"):
            ids[net] = temporary()
            lines.append(f".names {ids[net]}" + ("\n1" if net == "<const1>" else ""))
        elif net in source_nets:
            ids[net] = inputs[source_nets[net]]
        elif net in floating:
            ids[net] = inputs[f"floating:{net}"]
        else:
            ids[net] = temporary()
        return ids[net]

    def emit(node, variables):
        kind = node[0]
        if kind == "var":
            return variables[node[1]]
        if kind == "const":
            out = temporary()
            lines.append(f".names {out}" + ("\n1" if node[1] else ""))
            return out
        if kind == "not":
            inner = emit(node[1], variables)
            out = temporary()
            lines.append(f".names {inner} {out}\n0 1")
            return out
        left, right = emit(node[1], variables), emit(node[2], variables)
        out = temporary()
        cover = {"and": "11 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1"}[kind]
        lines.append(f".names {left} {right} {out}\n{cover}")
        return out

    cone = graph.cone(nets)
    for instance in [cell for cell in graph.order if cell in cone]:
        master = graph.cell_master(instance)
        pins = graph.cell_inputs(instance)
        for pin, net in graph.cell_outputs(instance).items():
            tree = master.functions[pin]
            variables = {variable: ident(pins[variable]) for variable in tree_inputs(tree)}
            result = emit(tree, variables)
            lines.append(f".names {result} {ident(net)}\n1 1")
    for index, net in enumerate(nets):
        lines.append(f".names {ident(net)} o{index}\n1 1")
    lines.append(".end")
    return "\n".join(lines) + "\n"


def prove(pairs, timeout=1800):
    """Each pair (graph, net, graph, net) is proven equal or not by ABC's
    equivalence checker. Returns a list of True (equal), False (not equal)
    or None (undecided)."""
    verdicts = [None] * len(pairs)
    if not pairs:
        return verdicts
    gold, gate = pairs[0][0], pairs[0][2]
    if any(pair[0] is not gold or pair[2] is not gate for pair in pairs):
        raise EcoError("one proof compares one pair of netlists")
    keys = set(gold.sources) | set(gate.sources)
    keys |= {f"floating:{net}" for net in gold.floating()} | {f"floating:{net}" for net in gate.floating()}
    inputs = {key: f"s{index}" for index, key in enumerate(sorted(keys))}
    pending = list(range(len(pairs)))
    with tempfile.TemporaryDirectory(prefix="eco_diff_") as work:
        while pending:
            files = []
            for name, graph, side in (("gold", gold, 1), ("gate", gate, 3)):
                path = Path(work) / f"{name}.blif"
                path.write_text(cone_blif(name, graph, [pairs[index][side] for index in pending], inputs))
                files.append(str(path))
            try:
                run = subprocess.run(["yosys-abc", "-c", f"cec -T {timeout} -C 1000000 {files[0]} {files[1]}"],
                                     capture_output=True, text=True, timeout=timeout + 120)
            except subprocess.TimeoutExpired:
                return verdicts
            log = run.stdout + run.stderr
            if "Networks are equivalent" in log:
                for index in pending:
                    verdicts[index] = True
                return verdicts
            match = re.search(r"NOT EQUIVALENT.*?[Oo]utput\s+\S*?\(?o(\d+)\)?", log, re.S) \
                or re.search(r"[Oo]utput\s+o(\d+)", log)
            if "NOT EQUIVALENT" in log and match:
                index = pending[int(match.group(1))]
                verdicts[index] = False
                pending.remove(index)
                continue
            if "UNDECIDED" in log.upper() or "timed out" in log or "resource" in log:
                return verdicts
            raise EcoError("ABC gave neither a proof nor a counterexample:\n" + log[-2000:])
    return verdicts


def evaluate_point(graph, key_values):
    values = {"<const0>": 0, "<const1>": 1}
    for key, net in graph.sources.items():
        values[net] = key_values.get(key, 0)
    for net in graph.floating():
        values[net] = key_values.get(f"floating:{net}", 0)
    for instance in graph.order:
        master = graph.cell_master(instance)
        inputs = graph.cell_inputs(instance)
        for pin, net in graph.cell_outputs(instance).items():
            names, function = master.evaluator(pin)
            values[net] = function(1, *[values[inputs[name]] for name in names]) & 1
    return values


# ----------------------------------------------------------------------------
# Endpoint comparison
# ----------------------------------------------------------------------------

def pairing(old, new, ignore=(), strict=True):
    """Endpoints of OLD, after raising EcoError where the two graphs'
    endpoints (and, when strict, loaded sources) do not pair by name."""
    def ignored(key):
        return any(re.fullmatch(pattern, key) for pattern in ignore)

    problems = []
    old_ends = {key for key in old.endpoints if not ignored(key)}
    new_ends = {key for key in new.endpoints if not ignored(key)}
    for key in sorted(old_ends - new_ends):
        problems.append(f"endpoint {key} is only in {old.netlist.origin}")
    for key in sorted(new_ends - old_ends):
        problems.append(f"endpoint {key} is only in {new.netlist.origin}")
    if strict:
        for graph, other in ((old, new), (new, old)):
            for key, net in graph.sources.items():
                if key not in other.sources and graph.loads.get(net) and not ignored(key):
                    problems.append(f"source {key} is only in {graph.netlist.origin}")
    if problems:
        raise EcoError("the netlists do not pair:\n  " + "\n  ".join(problems[:40])
                       + (f"\n  ... {len(problems) - 40} more" if len(problems) > 40 else ""))
    return old_ends


def compare(old, new, ignore=(), strict=True):
    """Changed endpoints of two graphs, each decided by a counterexample or a
    proof. Endpoints and sources must pair by name."""
    old_ends = pairing(old, new, ignore, strict)
    old_values = simulate(old)
    new_values = simulate(new)
    old_hash = structure(old)
    new_hash = structure(new)
    changed = {}
    same = {}
    unproven = []
    for key in sorted(old_ends):
        old_net, new_net = old.endpoints[key], new.endpoints[key]
        difference = old_values[old_net] ^ new_values[new_net]
        if difference:
            changed[key] = "simulation"
        elif old_hash[old_net] == new_hash[new_net]:
            same[key] = "structure"
        else:
            unproven.append(key)
    if unproven:
        verdicts = prove([(old, old.endpoints[key], new, new.endpoints[key]) for key in unproven])
        undecided = []
        for key, verdict in zip(unproven, verdicts):
            if verdict is True:
                same[key] = "proof"
            elif verdict is False:
                changed[key] = "counterexample"
            else:
                undecided.append(key)
        if undecided:
            raise EcoError("endpoints neither proven equal nor separated:\n  " + "\n  ".join(undecided))
    return changed, same, (old_values, new_values)


# ----------------------------------------------------------------------------
# Patch of the routed database
# ----------------------------------------------------------------------------

def routed_pin(routed, key):
    """The routed database's instance and pin (or port) of an endpoint key."""
    kind, name = key.split(":", 1)
    if kind == "port":
        return ("<port>", name)
    instance_key, pin = name.rsplit("/", 1)
    return (routed.key_instances[instance_key], pin)


def make_patch(old, new, routed, changed, new_values):
    routed.key_instances = {}
    for instance in routed.netlist.cells:
        routed.key_instances.setdefault(register(instance), instance)
    routed_values = simulate(routed)

    # Endpoints of the routed database: every changed one must be there.
    missing = [key for key in changed if key not in routed.endpoints]
    if missing:
        raise EcoError("changed endpoints missing from the routed database: " + ", ".join(missing))
    missing = [key for key in new.sources if new.loads.get(new.sources[key]) and key not in routed.sources]
    if missing:
        raise EcoError("sources of the new netlist missing from the routed database: " + ", ".join(missing[:20]))

    # The routed database implements the old netlist at every endpoint that
    # the change leaves alone (by simulation; a difference stops the patch).
    disagree = [key for key in old.endpoints
                if key in routed.endpoints and key not in changed
                and not any(re.fullmatch(pattern, key) for pattern in SCAN_ONLY)
                and routed_values[routed.endpoints[key]] != new_values[new.endpoints[key]]]
    if disagree:
        raise EcoError(f"{len(disagree)} unchanged endpoints differ between the routed database and "
                       f"the new netlist, e.g. {', '.join(disagree[:5])}")

    # Logic that feeds only changed endpoints
    ends = {routed_pin(routed, key) for key in changed}
    end_nets = {routed.endpoints[key] for key in changed}
    candidates = routed.cone(end_nets)
    removable = set(candidates)
    while True:
        dropped = set()
        for instance in removable:
            for net in routed.cell_outputs(instance).values():
                for load in routed.loads.get(net, []):
                    if load[0] not in removable and load not in ends:
                        dropped.add(instance)
        if not dropped:
            break
        removable -= dropped
    removable_nets = {net for instance in removable for net in routed.cell_outputs(instance).values()}

    # Routed nets by value, to pair new nets with existing ones
    by_value = {}
    for net, value in routed_values.items():
        if net in routed.driver or net.startswith("<const"):
            by_value.setdefault(value, []).append(net)
    locations = routed.netlist.locations

    def place_of(pin):
        return locations.get(pin[0]) if pin[0] != "<port>" else None

    def distance(net, near):
        driver = routed.driver.get(net)
        where = locations.get(driver[0]) if driver and driver[0] != "<port>" else None
        if where is None or near is None:
            return 1 << 40
        return abs(where[0] - near[0]) + abs(where[1] - near[1])

    source_nets = {net: key for key, net in new.sources.items()}
    refused = set()
    proven = set()
    while True:
        mapping = {}
        added = {}
        kept = set()
        boundary = {}

        def realize(net, near):
            if net in mapping:
                return mapping[net]
            if net.startswith("<const"):
                mapping[net] = net
                return net
            if net in source_nets:
                mapping[net] = routed.sources[source_nets[net]]
                return mapping[net]
            options = [candidate for candidate in by_value.get(new_values[net], [])
                       if (net, candidate) not in refused and not candidate.startswith("<const")]
            if options:
                options.sort(key=lambda candidate: (distance(candidate, near), candidate))
                mapping[net] = options[0]
                boundary[net] = options[0]
                return options[0]
            driver = new.driver.get(net)
            if driver is None or driver[0] == "<port>":
                raise EcoError(f"new net {net} has no driver to copy")
            instance = driver[0]
            mapping[net] = f"<new>{net}"
            inputs = {pin: realize(source, near) for pin, source in new.cell_inputs(instance).items()}
            added[instance] = inputs
            return mapping[net]

        connections = {}
        for key in sorted(changed):
            pin = routed_pin(routed, key)
            connections[pin] = realize(new.endpoints[key], place_of(pin))

        # Existing nets reused from the removable logic keep their cones.
        pending = [net for net in boundary.values() if net in removable_nets]
        while pending:
            net = pending.pop()
            driver = routed.driver.get(net)
            if not driver or driver[0] not in removable or driver[0] in kept:
                continue
            kept.add(driver[0])
            pending.extend(routed.cell_inputs(driver[0]).values())

        unchecked = [(net, existing) for net, existing in boundary.items() if (net, existing) not in proven]
        if not unchecked:
            break
        verdicts = prove([(new, net, routed, existing) for net, existing in unchecked])
        for (net, existing), verdict in zip(unchecked, verdicts):
            if verdict is True:
                proven.add((net, existing))
            else:
                refused.add((net, existing))

    removed = sorted(removable - kept)
    return {
        "changed": changed,
        "connections": connections,
        "added": added,
        "mapping": mapping,
        "removed": removed,
        "boundary": boundary,
    }


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise EcoError(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def write_patch(path, patch, old, new, routed):
    """The patch as Tcl lists, one command a line, for eco_function.tcl."""
    graph = routed
    names = {}
    lines = [f"# {Path(path).name}: written by tools/eco_diff.py, read by flow/scripts/eco_function.tcl",
             f"# old netlist {old.netlist.origin}",
             f"# new netlist {new.netlist.origin}",
             f"# routed database {routed.netlist.origin}"]
    for key, how in sorted(patch["changed"].items()):
        lines.append(f"# changed {key} ({how})")
    for instance in patch["removed"]:
        lines.append(f"remove {tcl_word(instance)}")
    new_nets = sorted({net for net in patch["mapping"].values() if net.startswith("<new>")})
    for index, net in enumerate(new_nets):
        names[net] = f"eco11_net_{index}"
        lines.append(f"net {tcl_word(names[net])} {tcl_word(plain(net[5:]))}")

    def net_name(net):
        if net.startswith("<new>"):
            return names[net]
        if net.startswith("<const"):
            raise EcoError("a constant reaches a new cell; the patch takes tie nets only")
        return net

    for index, (instance, inputs) in enumerate(sorted(patch["added"].items())):
        master = new.netlist.cells[instance][0]
        cell = f"eco11_cell_{index}"
        lines.append(f"cell {tcl_word(cell)} {tcl_word(master)} {tcl_word(plain(instance))}")
        for pin, net in sorted(inputs.items()):
            lines.append(f"connect {tcl_word(cell)} {tcl_word(pin)} {tcl_word(net_name(net))}")
        for pin, net in sorted(new.cell_outputs(instance).items()):
            lines.append(f"connect {tcl_word(cell)} {tcl_word(pin)} {tcl_word(net_name(patch['mapping'][net]))}")
    for (instance, pin), net in sorted(patch["connections"].items()):
        if instance == "<port>":
            lines.append(f"port {tcl_word(pin)} {tcl_word(net_name(net))}")
        else:
            lines.append(f"connect {tcl_word(instance)} {tcl_word(pin)} {tcl_word(net_name(net))}")
    Path(path).write_text("\n".join(lines) + "\n")


def apply_patch(routed_netlist, patch, new):
    """The routed netlist with the patch applied, for the patch's own check."""
    netlist = Netlist(routed_netlist.origin + " (patched)")
    netlist.ports = dict(routed_netlist.ports)
    netlist.port_nets = dict(routed_netlist.port_nets)
    removed = set(patch["removed"])
    for instance, (master, pins) in routed_netlist.cells.items():
        if instance not in removed:
            netlist.cells[instance] = (master, dict(pins))

    def net_name(net):
        return "eco11:" + net[5:] if net.startswith("<new>") else net

    for instance, inputs in patch["added"].items():
        pins = {pin: net_name(net) for pin, net in inputs.items()}
        for pin, net in new.cell_outputs(instance).items():
            pins[pin] = net_name(patch["mapping"][net])
        netlist.cells["eco11:" + instance] = (new.netlist.cells[instance][0], pins)
    for (instance, pin), net in patch["connections"].items():
        if instance == "<port>":
            netlist.port_nets[pin] = net_name(net)
        else:
            netlist.cells[instance][1][pin] = net_name(net)
    # Nets left without loads are dropped with their removed drivers.
    return netlist


# ----------------------------------------------------------------------------
# Layout comparison
# ----------------------------------------------------------------------------

def wire_length(routing):
    """Routed length of a net in DEF units, from its path points."""
    total = 0
    for path in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b|\+ NOSHIELD\b", routing):
        previous = None
        for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            x, y = match.group(1), match.group(2)
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total


def layout_share(old, new, fill=r"^(FILLER|DECAP|TAPCELL)"):
    def logic(netlist):
        return {name: (master, netlist.placement.get(name, "")) for name, (master, _) in netlist.cells.items()
                if not re.match(fill, master)}

    old_cells, new_cells = logic(old), logic(new)
    same_cells = sum(1 for name, item in old_cells.items() if new_cells.get(name) == item)
    moved = sum(1 for name, item in old_cells.items() if name in new_cells and new_cells[name][1] != item[1])
    swapped = sum(1 for name, item in old_cells.items()
                  if name in new_cells and new_cells[name][1] == item[1] and new_cells[name][0] != item[0])
    old_total = sum(wire_length(text) for text in old.routing.values())
    new_total = sum(wire_length(text) for text in new.routing.values())
    same_wire = sum(wire_length(text) for name, text in old.routing.items() if new.routing.get(name) == text)
    nets_changed = sum(1 for name, text in old.routing.items() if new.routing.get(name) != text)
    return {
        "cells_before": len(old_cells),
        "cells_after": len(new_cells),
        "cells_unchanged": same_cells,
        "cells_removed": sum(1 for name in old_cells if name not in new_cells),
        "cells_added": sum(1 for name in new_cells if name not in old_cells),
        "cells_moved": moved,
        "cells_swapped": swapped,
        "nets_before": len(old.routing),
        "nets_after": len(new.routing),
        "nets_rerouted_or_removed": nets_changed,
        "nets_added": sum(1 for name in new.routing if name not in old.routing),
        "wire_before_um": old_total / old.dbu,
        "wire_after_um": new_total / new.dbu,
        "wire_unchanged_um": same_wire / old.dbu,
    }


def write_record(old_def, new_def, build, out):
    """One record of a slice's ECO: method, changes, layout kept, timing."""
    reports = Path(build) / "reports"
    lines = [f"# {Path(out).name}: written by tools/eco_diff.py record from {reports}",
             f"# layouts compared: {old_def} (release 1.0) and {new_def} (release 1.1)", ""]
    fallback = reports / "6_function_fallback.txt"
    if fallback.exists():
        lines.append("method: implemented again from the 1.0 floorplan")
        lines.extend("  " + line for line in fallback.read_text().splitlines())
    else:
        lines.append("method: functional ECO of the 1.0 routed database")
        diff = json.loads((reports / "6_function_diff.json").read_text())
        lines.append(f"  endpoints compared {diff['endpoints']}, changed {len(diff['changed'])}, "
                     f"equal by structure {diff['same']['structure']}, by proof {diff['same']['proof']}")
        for key in sorted(diff["changed"]):
            lines.append(f"  changed {key}")
        lines.append("")
        changes = (reports / "6_function_changes.txt").read_text().splitlines()
        lines.extend(line for line in changes[1:] if line and not re.match(r"(endpoint|removed|added) ", line))
    lines.append("")
    share = layout_share(read_def(old_def), read_def(new_def))

    def percent(part, whole):
        return 100.0 * part / whole if whole else 0.0

    lines.append("layout left as it was (fill, taps and decaps left out)")
    lines.append(f"  {'cells unchanged (name, master, place)':40s} {share['cells_unchanged']:8d} of "
                 f"{share['cells_before']:6d}  {percent(share['cells_unchanged'], share['cells_before']):6.2f} %")
    lines.append(f"  {'cells removed / added':40s} {share['cells_removed']:8d} / {share['cells_added']}")
    lines.append(f"  {'cells moved / flavour or size changed':40s} {share['cells_moved']:8d} / {share['cells_swapped']}")
    lines.append(f"  {'nets with unchanged wiring':40s} {share['nets_before'] - share['nets_rerouted_or_removed']:8d} of "
                 f"{share['nets_before']:6d}  "
                 f"{percent(share['nets_before'] - share['nets_rerouted_or_removed'], share['nets_before']):6.2f} %")
    lines.append(f"  {'wire unchanged (um)':40s} {share['wire_unchanged_um']:8.1f} of "
                 f"{share['wire_before_um']:8.1f}  {percent(share['wire_unchanged_um'], share['wire_before_um']):6.2f} %")
    lines.append(f"  {'wire after (um)':40s} {share['wire_after_um']:8.1f}")
    lines.append("")
    lines.append("timing with extracted parasitics (ps)     1.0 WNS   1.1 WNS   1.0 TNS   1.1 TNS")
    tables = []
    for release in ("1_0", "1_1"):
        table = {}
        for line in (reports / f"7_eco_{release}_slack.txt").read_text().splitlines():
            check, corner, wns, tns = line.split()
            table[(check, corner)] = (float(wns), float(tns))
        tables.append(table)
    for check, corner in (("setup", "SS"), ("hold", "SS"), ("setup", "FF"), ("hold", "FF")):
        before, after = tables[0][(check, corner)], tables[1][(check, corner)]
        lines.append(f"  {check + ' at ' + corner:38s} {before[0]:9.1f} {after[0]:9.1f} {before[1]:9.1f} {after[1]:9.1f}")
    swaps = reports / "7_eco_changes.txt"
    if swaps.exists():
        lines.append("")
        lines.append("repair stage (flow/scripts/eco.tcl) on the patched layout")
        lines.extend("  " + line for line in swaps.read_text().splitlines())
    verify = json.loads((reports / "7_function_verify.json").read_text())
    lines.append("")
    lines.append(f"function: {verify['endpoints']} endpoints of the 1.1 netlist compared with the finished layout, "
                 f"{len(verify['differ'])} differ ({verify['same']['structure']} equal by structure, "
                 f"{verify['same']['proof']} by proof)")
    Path(out).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def load(paths, masters):
    graphs = []
    for path in paths:
        netlist = read_def(path) if str(path).endswith(".def") else read_verilog(path)
        graphs.append(Graph(netlist, masters))
    return graphs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["pair", "compare", "patch", "verify", "share", "record"])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--def", dest="routed", help="routed database as DEF")
    parser.add_argument("--out", help="patch file (patch)")
    parser.add_argument("--report", help="summary as JSON")
    parser.add_argument("--build", help="build folder whose reports make the record (record)")
    parser.add_argument("--ignore", action="append", default=[],
                        help="endpoint or source keys to leave out (regular expression)")
    args = parser.parse_args()
    summary = {"command": args.command, "files": args.files}
    try:
        if args.command == "record":
            if len(args.files) != 2 or not args.build or not args.out:
                raise EcoError("record takes two DEF files, --build and --out")
            write_record(args.files[0], args.files[1], args.build, args.out)
        elif args.command == "share":
            if len(args.files) != 2:
                raise EcoError("share takes two DEF files")
            summary.update(layout_share(read_def(args.files[0]), read_def(args.files[1])))
            for key, value in summary.items():
                if key not in ("command", "files"):
                    print(f"{key:28s} {value:.1f}" if isinstance(value, float) else f"{key:28s} {value}")
        else:
            masters = read_library(*kit_views())
            if args.command == "pair":
                if len(args.files) != 2:
                    raise EcoError("pair takes the old and the new netlist")
                old, new = load(args.files, masters)
                ends = pairing(old, new, args.ignore)
                summary["endpoints"] = len(ends)
                print(f"eco_diff: the netlists pair ({len(ends)} endpoints)")
            elif args.command == "verify":
                if len(args.files) != 1 or not args.routed:
                    raise EcoError("verify takes the new netlist and --def")
                new, = load(args.files, masters)
                routed, = load([args.routed], masters)
                ignore = args.ignore + SCAN_ONLY
                changed, same, _ = compare(new, routed, ignore, strict=False)
                summary.update({"endpoints": len(changed) + len(same), "differ": sorted(changed),
                                "same": {how: sum(1 for value in same.values() if value == how)
                                         for how in ("structure", "proof")}})
                print(f"eco_diff: {len(same)} endpoints of {args.files[0]} equal in {args.routed} "
                      f"({summary['same']['structure']} by structure, {summary['same']['proof']} by proof)")
                if changed:
                    for key in sorted(changed):
                        print(f"eco_diff: differs {key}")
                    raise EcoError(f"{len(changed)} endpoints differ")
            else:
                if len(args.files) != 2:
                    raise EcoError(f"{args.command} takes the old and the new netlist")
                old, new = load(args.files, masters)
                changed, same, (old_values, new_values) = compare(old, new, args.ignore)
                summary.update({"endpoints": len(changed) + len(same), "changed": changed,
                                "same": {how: sum(1 for value in same.values() if value == how)
                                         for how in ("structure", "proof")}})
                print(f"eco_diff: {len(changed)} of {len(changed) + len(same)} endpoints changed "
                      f"({summary['same']['structure']} equal by structure, {summary['same']['proof']} by proof)")
                for key, how in sorted(changed.items()):
                    print(f"eco_diff: changed {key} ({how})")
                if not changed:
                    raise EcoError("no endpoint changed")
                if args.command == "patch":
                    if not args.routed or not args.out:
                        raise EcoError("patch takes --def and --out")
                    routed_netlist = read_def(args.routed)
                    routed = Graph(routed_netlist, masters)
                    patch = make_patch(old, new, routed, changed, new_values)
                    # The patched netlist must equal the new one at every
                    # changed endpoint.
                    patched = Graph(apply_patch(routed_netlist, patch, new), masters)
                    verdicts = prove([(new, new.endpoints[key], patched, patched.endpoints[key])
                                      for key in sorted(changed)])
                    failed = [key for key, verdict in zip(sorted(changed), verdicts) if verdict is not True]
                    if failed:
                        raise EcoError("the patch does not give the new logic at " + ", ".join(failed))
                    write_patch(args.out, patch, old, new, routed)
                    summary.update({
                        "removed": len(patch["removed"]),
                        "added": len(patch["added"]),
                        "new_nets": len({net for net in patch["mapping"].values() if net.startswith("<new>")}),
                        "boundary_nets": len(set(patch["boundary"].values())),
                        "reused_from_old_cone": len(set(patch["boundary"].values()) & {
                            net for instance in routed.cone({routed.endpoints[key] for key in changed})
                            for net in routed.cell_outputs(instance).values()}),
                    })
                    print(f"eco_diff: patch {args.out}: {summary['removed']} cells removed, "
                          f"{summary['added']} added, {summary['new_nets']} new nets, "
                          f"{summary['boundary_nets']} existing nets at the boundary")
    except (EcoError, OSError) as error:
        print(f"eco_diff: FAIL: {error}", file=sys.stderr)
        summary["error"] = str(error)
        if args.report:
            Path(args.report).write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")
        return 1
    if args.report:
        Path(args.report).write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
