#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed level against its floorplan and scan targets
# ============================================================================
"""Hold a placed level and the flow settings to the floorplan targets.

The database is read through 'openroad -python', which this script starts
on itself when it is run by plain Python. Every failed target is listed and
the exit status is 1.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Targets of the specification, independent of the flow settings
ASPECT = 1.5
HEIGHT_GRID_UM = 8.64
WIDTH_GRID_UM = 1.728
TOP_LAYER = {"dsc_slice": "M6", "dsc_top": "M7"}
BANK_ORIENTS = ["MY", "R0", "MY", "R0"]
BANK_CHANNEL_UM = (10.0, 14.0)
PIN_LAYER = "M5"
SUPPLY_PIN_LAYER = "M6"
BAND_COUNT = 3
OUTLINE_STEPS = range(2, 9)

# The final revision keeps the base's outline, and its drop's logic raises
# the planned utilization there to about 54 %.
FINAL_UTILIZATION_PLAN = 54.0

SETTINGS = {
    "dsc_slice": [
        "die_width", "die_height", "core_margin", "utilization_plan", "utilization_tolerance",
        "utilization_placed_max", "bank_master", "macro_halo", "band_layer_name",
        "signal_layers", "scan_keep", "pin_groups",
    ],
    "dsc_top": [
        "die_width", "die_height", "macro_halo", "slice_master", "slice_rows", "pin_edges",
        "signal_layers", "scan_keep",
    ],
}
SLICE_CHANNEL_MAX_UM = 12.0
SLICE_X_GRID_UM = 0.432
SLICE_Y_GRID_UM = 8.64


def read_settings(level):
    """Source the flow settings in tclsh and return the values used here."""
    script = "source flow/settings/asap7.tcl\nsource flow/settings/%s.tcl\n" % level
    for name in SETTINGS[level]:
        script += 'puts "%s\\t[set %s]"\n' % (name, name)
    if level == "dsc_slice":
        script += 'puts "bands\\t[reserved_bands $die_height]"\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError("settings do not read: " + result.stderr.strip())
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def tcl_list(text):
    """Split a flat or once-nested Tcl list of plain words."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                items.append(word)
                word = ""
                continue
        if char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


class Check:
    def __init__(self):
        self.faults = []
        self.passed = []

    def expect(self, condition, target, detail=""):
        if condition:
            self.passed.append(target)
        else:
            self.faults.append(f"{target}: {detail}" if detail else target)
        return condition


def multiple(value_dbu, grid_um, dbu):
    return value_dbu % round(grid_um * dbu) == 0


def cell_area(block, dbu):
    """Standard-cell area in um2, without taps, and the macros' area."""
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.getType() != "CORE_WELLTAP":
            cells += area
    return cells, macros


def box_area(box, dbu):
    return box.dx() * box.dy() / dbu / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wire_shapes(net):
    import odb

    wire = net.getWire()
    if not wire:
        return
    shapes = odb.dbWireShapeItr()
    shapes.begin(wire)
    shape = odb.dbShape()
    while shapes.next(shape):
        yield shape


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_outline(check, settings, block, dbu):
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    check.expect(abs(width / height - ASPECT) < 1e-9, "outline 3:2",
                 f"{width / dbu} x {height / dbu} um")
    check.expect(multiple(height, HEIGHT_GRID_UM, dbu), "height on the 8.64 um grid", f"{height / dbu} um")
    check.expect(multiple(width, WIDTH_GRID_UM, dbu), "width on the 1.728 um grid", f"{width / dbu} um")
    check.expect(abs(width / dbu - float(settings["die_width"])) < 1e-6 and
                 abs(height / dbu - float(settings["die_height"])) < 1e-6,
                 "outline as in the settings")


def check_utilization(check, settings, floorplan, placed, dbu, revision):
    margin = float(settings["core_margin"])
    plan = float(settings["utilization_plan"])
    if revision == "final":
        plan = FINAL_UTILIZATION_PLAN
    tolerance = float(settings["utilization_tolerance"])
    cells, macros = cell_area(floorplan, dbu)
    core = box_area(floorplan.getCoreArea(), dbu)
    planned = 100.0 * cells / (core - macros)
    check.expect(abs(planned - plan) <= tolerance, "utilization after synthesis and scan",
                 f"{planned:.1f} %, plan {plan:.0f} +- {tolerance:.0f} %")

    # The outline must be the 3:2 candidate nearest the plan. The final
    # revision's outline is the base's, held by the settings check alone.
    def candidate(step):
        height = step * 2 * HEIGHT_GRID_UM
        width = height * ASPECT
        return 100.0 * cells / ((width - 2 * margin) * (height - 2 * margin) - macros)

    if revision == "base":
        fitting = [step for step in OUTLINE_STEPS if candidate(step) > 0]
        nearest = min(fitting, key=lambda step: abs(candidate(step) - plan))
        chosen_height = nearest * 2 * HEIGHT_GRID_UM
        check.expect(abs(chosen_height - floorplan.getDieArea().dy() / dbu) < 1e-6,
                     "outline nearest the planned utilization",
                     f"{chosen_height * ASPECT:.3f} x {chosen_height:.3f} um would give {candidate(nearest):.1f} %")

    placed_cells, placed_macros = cell_area(placed, dbu)
    final = 100.0 * placed_cells / (box_area(placed.getCoreArea(), dbu) - placed_macros)
    limit = float(settings["utilization_placed_max"])
    check.expect(final <= limit, "utilization after repair", f"{final:.1f} %, limit {limit:.0f} %")
    return planned, final


def check_banks(check, settings, block, dbu):
    master = settings["bank_master"]
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                   key=lambda inst: inst.getBBox().xMin())
    if not check.expect(len(banks) == len(BANK_ORIENTS), "four banks", f"{len(banks)} found"):
        return
    orients = [str(inst.getOrient()) for inst in banks]
    check.expect(orients == BANK_ORIENTS, "bank orientations MY R0 MY R0 from west", " ".join(orients))
    lows = {inst.getBBox().yMin() for inst in banks}
    check.expect(len(lows) == 1, "banks in one row")

    core = block.getCoreArea()
    row_pitch = 8 * 0.27 * dbu
    tops = [core.yMax() - inst.getBBox().yMax() for inst in banks]
    check.expect(all(0 <= gap < row_pitch for gap in tops), "banks on the north edge",
                 f"{[gap / dbu for gap in tops]} um below the core top")

    # Pins of each pair face the channel between its two banks.
    for left, right in ((banks[0], banks[1]), (banks[2], banks[3])):
        channel = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
        check.expect(BANK_CHANNEL_UM[0] <= channel <= BANK_CHANNEL_UM[1],
                     "shared channel of about 12 um", f"{channel:.3f} um")
        left_pin = left.findITerm("clk").getBBox()
        right_pin = right.findITerm("clk").getBBox()
        check.expect(left_pin.xMax() == left.getBBox().xMax() and right_pin.xMin() == right.getBBox().xMin(),
                     "bank pins face the shared channel", f"{left.getName()} and {right.getName()}")

    # Keep-outs: a blockage over each bank and its halo, and no row inside it.
    halo_x, halo_y = (round(float(value) * dbu) for value in tcl_list(settings["macro_halo"]))
    blockages = [box_tuple(blockage.getBBox()) for blockage in block.getBlockages()]
    rows = [box_tuple(row.getBBox()) for row in block.getRows()]
    for inst in banks:
        box = inst.getBBox()
        keep = (max(box.xMin() - halo_x, core.xMin()), max(box.yMin() - halo_y, core.yMin()),
                min(box.xMax() + halo_x, core.xMax()), min(box.yMax() + halo_y, core.yMax()))
        covered = any(b[0] <= keep[0] and b[1] <= keep[1] and b[2] >= keep[2] and b[3] >= keep[3]
                      for b in blockages)
        check.expect(covered, "placement blockage over each bank and halo", inst.getName())
        inside = [row for row in rows if overlaps(row, keep)]
        check.expect(not inside, "no rows in a bank keep-out", f"{len(inside)} rows at {inst.getName()}")
        cells = [other.getName() for other in block.getInsts()
                 if not other.getMaster().isBlock() and overlaps(box_tuple(other.getBBox()), keep)]
        check.expect(not cells, "no cells in a bank keep-out", ", ".join(cells[:5]))


def check_pins(check, settings, block, dbu):
    die = block.getDieArea()
    groups = tcl_list(settings["pin_groups"])
    order = []
    for index in range(1, len(groups), 2):
        order.append(tcl_list(groups[index]))
    spans = [[] for _ in order]
    wrong = []
    for bterm in block.getBTerms():
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            check.expect(layers == {SUPPLY_PIN_LAYER}, "supply pins are M6 straps", f"{name} on {sorted(layers)}")
            continue
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        box = boxes[0]
        if box.getTechLayer().getName() != PIN_LAYER or box.yMin() != die.yMin():
            wrong.append(f"{name} on {box.getTechLayer().getName()} at y {box.yMin() / dbu}")
        base = re.sub(r"\[\d+\]$", "", name)
        for index, ports in enumerate(order):
            if base in ports:
                spans[index].append(box.xMin())
    check.expect(not wrong, "every signal pin on the south edge on M5", ", ".join(wrong[:8]))
    ranges = [(min(xs), max(xs)) for xs in spans if xs]
    ordered = all(ranges[i][1] < ranges[i + 1][0] for i in range(len(ranges) - 1))
    check.expect(len(ranges) == len(order) and ordered, "pin groups in data-flow order from west")


def check_bands(check, settings, block, dbu):
    layer = settings["band_layer_name"]
    bands = [tuple(float(value) for value in tcl_list(band)) for band in tcl_list(settings["bands"])]
    die = block.getDieArea()
    check.expect(len(bands) == BAND_COUNT, "three reserved M6 bands")
    for low, high in bands:
        check.expect(abs((high - low) - die.dy() / dbu / 9) < 1e-6, "band a ninth of the height",
                     f"{low} to {high} um")
    obstructions = [box_tuple(obstruction.getBBox()) for obstruction in block.getObstructions()
                    if obstruction.getBBox().getTechLayer().getName() == layer]
    band_boxes = [(die.xMin(), round(low * dbu), die.xMax(), round(high * dbu)) for low, high in bands]
    for band in band_boxes:
        covered = any(o[0] <= band[0] and o[1] <= band[1] and o[2] >= band[2] and o[3] >= band[3]
                      for o in obstructions)
        check.expect(covered, "M6 routing blockage over each band", f"y {band[1] / dbu} to {band[3] / dbu} um")

    intruders = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() != layer:
                    continue
                if any(overlaps(box_tuple(shape), band) for band in band_boxes):
                    intruders.append(net.getName())
        for shape in wire_shapes(net):
            if not shape.isVia() and shape.getTechLayer().getName() == layer:
                if any(overlaps(box_tuple(shape.getBox()), band) for band in band_boxes):
                    intruders.append(net.getName())
    check.expect(not intruders, "M6 bands free of slice wiring and power", ", ".join(sorted(set(intruders))[:8]))


def check_layers(check, settings, level, block):
    layers = tcl_list(settings["signal_layers"])
    expected = TOP_LAYER[level]
    check.expect(layers and layers[-1] == expected, f"routing layers up to {expected}",
                 f"settings give {' to '.join(layers)}")
    tech = block.getTech()
    top = tech.findLayer(expected).getRoutingLevel()
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for shape in wire_shapes(net):
            if not shape.isVia() and shape.getTechLayer().getRoutingLevel() > top:
                high.append(net.getName())
    check.expect(not high, f"no signal wire above {expected}", ", ".join(sorted(set(high))[:8]))


def scan_enable_nets(block):
    """Names of the nets that scan_en reaches through buffers."""
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        return set()
    found = set()
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def check_scan(check, settings, block):
    keep = tcl_list(settings["scan_keep"])
    plain, scan, unhooked = [], 0, []
    enable_nets = scan_enable_nets(block)
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            scan += 1
            net = inst.findITerm("SE").getNet()
            if net is None or net.getName() not in enable_nets:
                unhooked.append(inst.getName())
        elif master.startswith("DFFHQN"):
            name = inst.getName()
            if not any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in keep):
                plain.append(name)
    check.expect(scan > 0, "scan flops present", "none found")
    check.expect(not plain, "every flop scan-replaced but the synchronizers",
                 f"{len(plain)} plain, e.g. {', '.join(plain[:4])}")
    check.expect(not unhooked, "scan enable on every scan flop", f"{len(unhooked)} without it")


def check_top_outline(check, settings, block, dbu):
    die = block.getDieArea()
    check.expect(multiple(die.dy(), HEIGHT_GRID_UM, dbu), "height on the 8.64 um grid", f"{die.dy() / dbu} um")
    check.expect(multiple(die.dx(), WIDTH_GRID_UM, dbu), "width on the 1.728 um grid", f"{die.dx() / dbu} um")
    check.expect(abs(die.dx() / dbu - float(settings["die_width"])) < 1e-6 and
                 abs(die.dy() / dbu - float(settings["die_height"])) < 1e-6,
                 "outline as in the settings")


def check_slices(check, settings, block, dbu):
    master = settings["slice_master"]
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    if not check.expect(len(slices) == 6, "six slices", f"{len(slices)} found"):
        return
    rows = {}
    for inst in slices:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    if not check.expect(len(rows) == 2 and all(len(row) == 3 for row in rows.values()),
                        "two rows of three slices"):
        return
    lower, upper = (sorted(rows[y], key=lambda inst: inst.getBBox().xMin()) for y in sorted(rows))
    check.expect([str(inst.getOrient()) for inst in upper] == ["R0"] * 3, "upper row R0")
    check.expect([str(inst.getOrient()) for inst in lower] == ["MX"] * 3, "lower row MX")

    spine_low, spine_high = lower[0].getBBox().yMax(), upper[0].getBBox().yMin()
    for inst in upper + lower:
        pin = inst.findITerm("clk").getBBox()
        facing = pin.yMin() == spine_high if inst in upper else pin.yMax() == spine_low
        check.expect(facing, "slice pins face the spine", inst.getName())
        check.expect(multiple(inst.getBBox().xMin(), SLICE_X_GRID_UM, dbu) and
                     multiple(inst.getBBox().yMin(), SLICE_Y_GRID_UM, dbu),
                     "slice origins on the row and track grid", inst.getName())
    for row in (upper, lower):
        for left, right in zip(row, row[1:]):
            channel = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
            check.expect(0 < channel <= SLICE_CHANNEL_MAX_UM, "channels between slices at most 12 um",
                         f"{channel:.3f} um")

    halo_x, halo_y = (round(float(value) * dbu) for value in tcl_list(settings["macro_halo"]))
    core = block.getCoreArea()
    blockages = [box_tuple(blockage.getBBox()) for blockage in block.getBlockages()]
    rows_boxes = [box_tuple(row.getBBox()) for row in block.getRows()]
    for inst in slices:
        box = inst.getBBox()
        keep = (max(box.xMin() - halo_x, core.xMin()), max(box.yMin() - halo_y, core.yMin()),
                min(box.xMax() + halo_x, core.xMax()), min(box.yMax() + halo_y, core.yMax()))
        covered = any(b[0] <= keep[0] and b[1] <= keep[1] and b[2] >= keep[2] and b[3] >= keep[3]
                      for b in blockages)
        check.expect(covered, "placement blockage over each slice and halo", inst.getName())
        inside = [row for row in rows_boxes if overlaps(row, keep)]
        check.expect(not inside, "no rows in a slice keep-out", f"{len(inside)} rows at {inst.getName()}")

    # The top's own M6 straps stay off the slices, whose M6 belongs to the bands.
    boxes = [box_tuple(inst.getBBox()) for inst in slices]
    straps = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "M6":
                    if any(overlaps(box_tuple(shape), box) for box in boxes):
                        straps.append(net.getName())
    check.expect(not straps, "no top M6 power over the slices", ", ".join(sorted(set(straps))))
    return upper


def check_top_pins(check, settings, block, dbu, upper):
    die = block.getDieArea()
    edges = tcl_list(settings["pin_edges"])
    wrong = []
    placed = {}
    for index in range(0, len(edges), 3):
        edge, layer, ports = edges[index], edges[index + 1], tcl_list(edges[index + 2])
        for port in ports:
            placed[port] = (edge, layer)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = re.sub(r"\[\d+\]$", "", name)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if base not in placed or not boxes:
            wrong.append(f"{name} unplaced")
            continue
        edge, layer = placed[base]
        box = boxes[0]
        on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                   "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}[edge]
        if not on_edge or box.getTechLayer().getName() != layer:
            wrong.append(f"{name} not on the {edge} edge on {layer}")
        if edge == "north" and upper:
            channels = [(left.getBBox().xMax(), right.getBBox().xMin()) for left, right in zip(upper, upper[1:])]
            if not any(low <= box.xMin() and box.xMax() <= high for low, high in channels):
                wrong.append(f"{name} not above a channel between upper slices")
    check.expect(not wrong, "pins on their edges, AHB above a channel", ", ".join(wrong[:8]))


def run(args):
    import odb

    settings = read_settings(args.level)
    final = args.revision == "final"
    if final and args.level != "dsc_slice":
        print(f"check_floorplan: FAIL, {args.level} has no final revision")
        return 1
    build = Path(args.build or f"build/{'final/' if final else ''}{args.level}")

    # The final revision's floorplan stage writes the power grid database.
    floorplan_path = Path(args.floorplan or build / ("3_pdn.odb" if final else "2_floorplan.odb"))
    placed_path = Path(args.placed or build / "4_place.odb")
    for path in (floorplan_path, placed_path):
        if not path.is_file():
            print(f"check_floorplan: {path} is missing")
            return 1

    databases = []
    for path in (floorplan_path, placed_path):
        database = odb.dbDatabase.create()
        odb.read_db(database, str(path))
        databases.append(database.getChip().getBlock())
    floorplan, placed = databases
    dbu = placed.getDbUnitsPerMicron()

    check = Check()
    if args.level == "dsc_slice":
        check_outline(check, settings, placed, dbu)
        planned, repaired = check_utilization(check, settings, floorplan, placed, dbu, args.revision)
        check_banks(check, settings, placed, dbu)
        check_pins(check, settings, placed, dbu)
        check_bands(check, settings, placed, dbu)
        print(f"check_floorplan: {args.revision} revision, utilization {planned:.1f} % planned, "
              f"{repaired:.1f} % placed")
    else:
        check_top_outline(check, settings, placed, dbu)
        upper = check_slices(check, settings, placed, dbu)
        check_top_pins(check, settings, placed, dbu, upper)
    check_layers(check, settings, args.level, placed)
    check_scan(check, settings, placed)

    for fault in check.faults:
        print(f"check_floorplan: FAIL {fault}")
    if check.faults:
        print(f"check_floorplan: {len(check.faults)} failed, {len(check.passed)} passed")
        return 1
    print(f"check_floorplan: PASS, {len(check.passed)} targets met")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="dsc_slice", choices=sorted(TOP_LAYER))
    parser.add_argument("--revision", default="base", choices=["base", "final"])
    parser.add_argument("--build", help="build folder, default build/LEVEL, or build/final/LEVEL for the final revision")
    parser.add_argument("--floorplan",
                        help="floorplan database, default BUILD/2_floorplan.odb, or BUILD/3_pdn.odb for the final revision")
    parser.add_argument("--placed", help="placed database, default BUILD/4_place.odb")
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:]
        return subprocess.run(command, env=dict(os.environ, PYTHONUNBUFFERED="1")).returncode
    try:
        return run(args)
    except Exception as error:  # a check that cannot run fails
        print(f"check_floorplan: FAIL, the check could not run: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
