import argparse
import fnmatch
import json
import math
import os
import re
import sys
import tomllib

import odb

# TARGETS
UTILIZATION = 54.0                    # percent, (cells + macros) / core
UTILIZATION_BELOW = 0.5               # the outline may not be oversized
UTILIZATION_ABOVE = 6.0               # growth from repair, ties and buffers after the outline is fixed
PIN_CHANNEL_UM = 150.0
MACRO_SPACING_UM = 40.0
NORTH_DESKEWS = 4
POINTER_MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
DESKEW_MACRO = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
PIN_SIDES = {
    "west": ["rx_clk", "rx_rst_n", "rx_data*"],
    "east": ["gfp_*", "lb_*", "sys_clk", "sys_rst_n"],
    "north": ["pclk", "presetn", "paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready",
              "pslverr", "irq"],
    "south": ["test_mode", "scan_*", "mbist_*"],
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


class Results:
    def __init__(self):
        self.failures = 0
        self.unchecked = []

    def report(self, name, passed, detail):
        if not passed:
            self.failures += 1
        print(f"{name:<14} {'pass' if passed else 'FAIL'}  {detail}")

    def skip(self, name, detail):
        self.unchecked.append(name)
        print(f"{name:<14} NOT CHECKED  {detail}")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def macros_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))


# BAD INPUTS
def apply_edits(block, path):
    dbu = block.getDbUnitsPerMicron()
    groups = {"pointer": macros_of(block, POINTER_MACRO), "deskew": macros_of(block, DESKEW_MACRO)}
    with open(path) as handle:
        edits = json.load(handle)
    for edit in edits:
        if "macro" in edit:
            inst = groups[edit["macro"]][edit["index"]]
            status = inst.getPlacementStatus()
            inst.setPlacementStatus("PLACED")
            if "orientation" in edit:
                inst.setOrient(edit["orientation"])
            if "move_um" in edit:
                x, y = inst.getLocation()
                inst.setLocation(x + round(edit["move_um"][0] * dbu), y + round(edit["move_um"][1] * dbu))
            inst.setPlacementStatus(status)
        if "cell_behind" in edit:
            # The first standard cell on a signal pin's net of that pointer macro goes 50 um behind the macro.
            inst = groups["pointer"][edit["cell_behind"]]
            box = inst.getBBox()
            north = "north" in pin_edges(inst, dbu)
            moved = None
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.getSigType() in ("POWER", "GROUND") or net is None:
                    continue
                for other in net.getITerms():
                    far = other.getInst()
                    if not far.getMaster().isBlock() and far.isPlaced():
                        moved = far
                        break
                if moved:
                    break
            x = (box.xMin() + box.xMax()) // 2
            y = box.yMin() - 50 * dbu if north else box.yMax() + 50 * dbu
            moved.setLocation(x, y)
            edit = dict(edit, cell=moved.getName())
        if "port" in edit:
            die = block.getDieArea()
            bterm = block.findBTerm(edit["port"])
            for bpin in bterm.getBPins():
                box = bpin.getBoxes()[0]
                layer = box.getTechLayer()
                width, height = box.getDX(), box.getDY()
                odb.dbBox.destroy(box)
                middle = (die.xMin() + die.xMax()) // 2
                if "at_um" in edit:
                    middle = die.xMin() + round(edit["at_um"] * dbu)
                if edit["side"] == "south":
                    odb.dbBox.create(bpin, layer, middle, die.yMin(), middle + width, die.yMin() + height)
                else:
                    odb.dbBox.create(bpin, layer, middle, die.yMax() - height, middle + width, die.yMax())
        print(f"applied edit {edit}")


# UTILIZATION
def check_utilization(block, results):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or "fill" in master.getName():
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    percent = 100.0 * used / core_area
    low, high = UTILIZATION - UTILIZATION_BELOW, UTILIZATION + UTILIZATION_ABOVE
    results.report("utilization", low <= percent <= high,
                   f"{percent:.1f}% of {core_area / 1e6:.3f} mm2, allowed {low:.1f} to {high:.1f}%")


# MACROS
def pin_edges(inst, dbu):
    x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        px0, py0, px1, py1 = box_um(iterm.getBBox(), dbu)
        distances = {"south": py0 - y0, "north": y1 - py1, "west": px0 - x0, "east": x1 - px1}
        edges.add(min(distances, key=distances.get))
    return edges


def channel_in_front(box, edge, others, core):
    x0, y0, x1, y1 = box
    if edge in ("south", "north"):
        facing = [other for other in others if other[0] < x1 and other[2] > x0]
        if edge == "south":
            return min([y0 - other[3] for other in facing if other[3] <= y0] + [y0 - core[1]])
        return min([other[1] - y1 for other in facing if other[1] >= y1] + [core[3] - y1])
    facing = [other for other in others if other[1] < y1 and other[3] > y0]
    if edge == "west":
        return min([x0 - other[2] for other in facing if other[2] <= x0] + [x0 - core[0]])
    return min([other[0] - x1 for other in facing if other[0] >= x1] + [core[2] - x1])


def check_macros(block, results):
    dbu = block.getDbUnitsPerMicron()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    core = box_um(block.getCoreArea(), dbu)
    pointers = macros_of(block, POINTER_MACRO)
    deskews = macros_of(block, DESKEW_MACRO)
    results.report("macro count", len(pointers) == 4 and len(deskews) == 9,
                   f"{len(pointers)} pointer and {len(deskews)} deskew macros, 4 and 9 expected")
    macros = pointers + deskews
    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in macros}

    problems = []
    for inst in macros:
        x, y = inst.getLocation()
        if x % grid or y % grid:
            problems.append(f"{inst.getName()} off the {grid / dbu} um grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        x0, y0, x1, y1 = boxes[inst.getName()]
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            problems.append(f"{inst.getName()} leaves the core")
        for gap in (x0 - core[0], y0 - core[1], core[2] - x1, core[3] - y1):
            if 0 < gap < MACRO_SPACING_UM - 1e-6:
                problems.append(f"{inst.getName()} stands {gap:.2f} um from a core edge")
    names = list(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            dx = max(a[0], b[0]) - min(a[2], b[2])
            dy = max(a[1], b[1]) - min(a[3], b[3])
            if dx < 0 and dy < 0:
                problems.append(f"{names[first]} overlaps {names[second]}")
                continue
            gap = math.hypot(max(dx, 0.0), max(dy, 0.0))
            if gap < MACRO_SPACING_UM - 1e-6:
                problems.append(f"{names[first]} and {names[second]} are {gap:.2f} um apart")
    results.report("keep-outs", not problems,
                   "; ".join(problems) if problems else
                   f"macros on the grid, inside the core, {MACRO_SPACING_UM:.0f} um apart or flush")

    problems = []
    narrowest = None
    for inst in macros:
        others = [boxes[name] for name in boxes if name != inst.getName()]
        for edge in pin_edges(inst, dbu):
            width = channel_in_front(boxes[inst.getName()], edge, others, core)
            narrowest = width if narrowest is None else min(narrowest, width)
            if width < PIN_CHANNEL_UM - 1e-6:
                problems.append(f"{inst.getName()} {edge} pin edge faces {width:.1f} um")
    results.report("channels", not problems,
                   "; ".join(problems) if problems else f"narrowest channel at a pin edge {narrowest:.1f} um")

    problems = []
    for index, inst in enumerate(pointers):
        expected = "MX" if index in (1, 2) else "R0"
        if inst.getOrient() != expected:
            problems.append(f"pointer {index} is {inst.getOrient()}, {expected} expected")
    for index, inst in enumerate(deskews):
        expected = "R0" if index < NORTH_DESKEWS else "MX"
        if inst.getOrient() != expected:
            problems.append(f"deskew {index} is {inst.getOrient()}, {expected} expected")
    results.report("orientation", not problems,
                   "; ".join(problems) if problems else
                   "pointer 0 and 3 R0, 1 and 2 MX, north deskew row R0, south deskew row MX")

    problems = []
    if len(pointers) == 4 and len(deskews) == 9:
        pointer_boxes = [boxes[inst.getName()] for inst in pointers]
        deskew_boxes = [boxes[inst.getName()] for inst in deskews]
        if max(box[2] for box in pointer_boxes) >= min(box[0] for box in deskew_boxes):
            problems.append("pointer pairs are not west of the deskew rows")
        if min(pointer_boxes[0][1], pointer_boxes[2][1]) <= max(pointer_boxes[1][3], pointer_boxes[3][3]):
            problems.append("pointer macros 0 and 2 are not north of 1 and 3")
        if abs(pointer_boxes[0][3] - core[3]) > 1e-3 or abs(pointer_boxes[1][1] - core[1]) > 1e-3:
            problems.append("pointer macros 0 and 1 are not against the north and south core edges")
        for name, row, edge in (("north", deskew_boxes[:NORTH_DESKEWS], 3), ("south", deskew_boxes[NORTH_DESKEWS:], 1)):
            if any(abs(box[edge] - core[edge]) > 1e-3 for box in row):
                problems.append(f"{name} deskew row is not against the {name} core edge")
            if any(first[0] >= second[0] for first, second in zip(row, row[1:])):
                problems.append(f"{name} deskew row is not in index order west to east")
    results.report("arrangement", not problems, "; ".join(problems) if problems else
                   "pointer pairs west, deskew macros 0 to 3 against the north edge, 4 to 8 against the south edge")


# PIN FRONTS
CLOCK_PINS = {"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}


def check_pin_fronts(block, results):
    """A macro's signal pin whose net reaches a placed cell behind the macro, within the macro's width, takes a
    wire round it: over a macro no signal layer runs north to south. Clock pins are left to the tree, and nets
    of tie cells aside, since the repair step gives each cluster of tied pins its own tie cell beside them."""
    dbu = block.getDbUnitsPerMicron()
    macros = macros_of(block, POINTER_MACRO) + macros_of(block, DESKEW_MACRO)
    if not any(inst.isPlaced() for inst in block.getInsts() if not inst.getMaster().isBlock()
               and inst.getMaster().getType() == "CORE"):
        results.skip("pin fronts", "no standard cell is placed yet")
        return
    # The placed cells on each net, with their centres, found once: a tie net reaches thousands of pins.
    cells = {}

    def far_cells(net):
        key = net.getName()
        if key not in cells:
            found = []
            for other in net.getITerms():
                far = other.getInst()
                if far.getMaster().getName().startswith(("sg13g2_tiehi", "sg13g2_tielo")):
                    found = None
                    break
                if far.isPlaced():
                    x0, y0, x1, y1 = box_um(far.getBBox(), dbu)
                    found.append((far.getName(), (x0 + x1) / 2, (y0 + y1) / 2))
            cells[key] = found
        return cells[key]

    pins = 0
    tied = 0
    behind = []
    for inst in macros:
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName() in CLOCK_PINS:
                continue
            net = iterm.getNet()
            if net is None:
                continue
            found = far_cells(net)
            if found is None:
                tied += 1
                continue
            px0, py0, px1, py1 = box_um(iterm.getBBox(), dbu)
            north = y1 - py1 < py0 - y0
            pins += 1
            for name, fx, fy in found:
                if name != inst.getName() and x0 <= fx <= x1 and (fy < y0 if north else fy > y1):
                    behind.append(f"{inst.getName()}/{iterm.getMTerm().getName()} ({name})")
                    break
    behind.sort(key=natural_key)
    shown = "; ".join(behind[:5]) + (" ..." if len(behind) > 5 else "")
    results.report("pin fronts", not behind,
                   f"{len(behind)} of {pins} macro signal pins reach a cell behind their macro (clock pins and "
                   f"{tied} tied pins aside)" + (f": {shown}" if behind else ""))


# PINS
def check_pins(block, results):
    die = block.getDieArea()
    problems = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = [side for side, patterns in PIN_SIDES.items()
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        sides = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.xMin() <= die.xMin():
                    sides.add("west")
                if box.xMax() >= die.xMax():
                    sides.add("east")
                if box.yMin() <= die.yMin():
                    sides.add("south")
                if box.yMax() >= die.yMax():
                    sides.add("north")
        if len(expected) != 1:
            problems.append(f"{name} has no side in the port table")
        elif sides != {expected[0]}:
            problems.append(f"{name} on {','.join(sorted(sides)) or 'no edge'}, {expected[0]} expected")
    count = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
    results.report("pin sides", not problems,
                   "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
                   if problems else f"{count} signal pins on their sides")


# A pin in front of a macro that stands against the same edge would have to be routed round the macro, so
# every signal pin lies beside the macros of its edge. A macro stands against an edge when its near side is
# closer to the core's edge than the macro spacing.
def check_pin_windows(block, results):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = box_um(block.getCoreArea(), dbu)
    fronts = {"north": [], "south": [], "west": [], "east": []}
    for inst in macros_of(block, POINTER_MACRO) + macros_of(block, DESKEW_MACRO):
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        if core[3] - y1 < MACRO_SPACING_UM:
            fronts["north"].append((inst.getName(), x0, x1))
        if y0 - core[1] < MACRO_SPACING_UM:
            fronts["south"].append((inst.getName(), x0, x1))
        if x0 - core[0] < MACRO_SPACING_UM:
            fronts["west"].append((inst.getName(), y0, y1))
        if core[2] - x1 < MACRO_SPACING_UM:
            fronts["east"].append((inst.getName(), y0, y1))
    problems = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x0, y0, x1, y1 = box_um(box, dbu)
                sides = []
                if box.yMax() >= die.yMax():
                    sides.append(("north", x0, x1))
                if box.yMin() <= die.yMin():
                    sides.append(("south", x0, x1))
                if box.xMin() <= die.xMin():
                    sides.append(("west", y0, y1))
                if box.xMax() >= die.xMax():
                    sides.append(("east", y0, y1))
                for side, low, high in sides:
                    count += 1
                    for name, start, end in fronts[side]:
                        if low < end and high > start:
                            problems.append(f"{bterm.getName()} at {low:.2f} um on the {side} edge, "
                                            f"in front of {name} ({start:.2f} to {end:.2f} um)")
    standing = ", ".join(f"{len(items)} {side}" for side, items in fronts.items() if items)
    results.report("pin windows", not problems,
                   "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
                   if problems else f"{count} signal pin shapes beside the macros against their edges "
                                    f"({standing or 'none'})")


# ROUTING LAYERS
def check_layers(block, settings_path, limits_path, results):
    with open(settings_path) as handle:
        text = handle.read()
    values = dict(re.findall(r"^set (\w+) (\S+)", text, re.M))
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    top = limits["routing"]["top_layer"]
    problems = []
    if values.get("max_routing_layer") != top:
        problems.append(f"max_routing_layer {values.get('max_routing_layer')}, {top} required")
    for key in ("min_routing_layer", "pin_layer_horizontal", "pin_layer_vertical"):
        if values.get(key) not in SIGNAL_LAYERS[:SIGNAL_LAYERS.index(top) + 1]:
            problems.append(f"{key} {values.get(key)} is not a signal layer up to {top}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                    problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
            if not shape.isVia() and shape.getTechLayer().getName() not in SIGNAL_LAYERS:
                problems.append(f"net {net.getName()} routed on {shape.getTechLayer().getName()}")
    detail = (f"signals on {values.get('min_routing_layer')} to {values.get('max_routing_layer')}, "
              f"pins on {values.get('pin_layer_vertical')} and {values.get('pin_layer_horizontal')}")
    if not wired:
        detail += ", no signal wiring yet"
    results.report("layers", not problems, "; ".join(problems) if problems else detail)


# SCAN CHAINS
BUFFER_MASTERS = ("sg13g2_buf", "sg13g2_dlygate")

def clock_root(iterm, limit=64):
    net = iterm.getNet()
    for _ in range(limit):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.getIoType() == "OUTPUT"), None)
        if driver is None:
            return None
        inputs = [term for term in driver.getInst().getITerms()
                  if term.getIoType() == "INPUT" and term.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def source_cell(net, limit=32):
    # Follows repair buffers back to the cell that drives the net.
    for _ in range(limit):
        driver = next((term for term in net.getITerms() if term.getIoType() == "OUTPUT"), None)
        if driver is None:
            return ""
        master = driver.getInst().getMaster().getName()
        if not master.startswith("sg13g2_buf"):
            return master
        net = driver.getInst().findITerm("A").getNet()
        if net is None:
            return ""
    return ""


def scan_fanout(net, limit=100000):
    # Scan inputs and output ports that a net reaches through repair, port and hold buffers. Every net of the
    # buffer tree is searched: a flop that also feeds many loads, such as a memory-test data register, reaches
    # its next scan input only after more than 64 buffer nets. A tree larger than the limit is an error.
    sinks = []
    ports = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current.getId() in visited:
            continue
        visited.add(current.getId())
        if len(visited) > limit:
            raise RuntimeError(f"the buffer tree of {net.getName()} has over {limit} nets")
        ports += [term.getName() for term in current.getBTerms()]
        for term in current.getITerms():
            if term.getIoType() != "INPUT":
                continue
            name = term.getMTerm().getName()
            master = term.getInst().getMaster().getName()
            if name == "SCD":
                sinks.append(term)
            elif name == "A" and master.startswith(BUFFER_MASTERS):
                output = term.getInst().findITerm("X")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return sinks, ports


def check_chains(block, results, require):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    tied = 0
    tie_nets = {}
    for inst in flops:
        net = inst.findITerm("SCD").getNet()
        if net is None:
            tied += 1
            continue
        if net.getId() not in tie_nets:
            tie_nets[net.getId()] = source_cell(net).startswith("sg13g2_tie")
        tied += tie_nets[net.getId()]
    if tied == len(flops):
        message = f"chains are not stitched yet: all {len(flops)} scan flops have SCD tied low"
        if require:
            results.report("scan chains", False, message)
        else:
            results.skip("scan chains", message)
        return
    problems = []
    if tied:
        problems.append(f"{tied} of {len(flops)} scan flops are outside every chain")
    seen = set()
    lengths = []
    for bterm in sorted(block.getBTerms(), key=lambda term: natural_key(term.getName())):
        if not fnmatch.fnmatchcase(bterm.getName(), "scan_in*"):
            continue
        net = bterm.getNet()
        length = 0
        domains = set()
        ports = []
        while net is not None:
            try:
                sinks, ports = scan_fanout(net)
            except RuntimeError as error:
                problems.append(str(error))
                break
            if not sinks:
                break
            if len(sinks) > 1:
                problems.append(f"{net.getName()} feeds {len(sinks)} scan inputs")
            inst = sinks[0].getInst()
            if inst.getName() in seen:
                problems.append(f"{inst.getName()} is on two chains")
                break
            seen.add(inst.getName())
            length += 1
            domains.add(clock_root(inst.findITerm("CLK")))
            net = inst.findITerm("Q").getNet()
        if not any(fnmatch.fnmatchcase(name, "scan_out*") for name in ports):
            problems.append(f"chain from {bterm.getName()} does not end on a scan_out pin")
        if len(domains) > 1:
            problems.append(f"chain from {bterm.getName()} mixes clocks {sorted(map(str, domains))}")
        lengths.append(length)
    if len(seen) != len(flops) - tied:
        problems.append(f"{len(flops) - tied - len(seen)} stitched flops are on no chain from a scan_in pin")
    results.report("scan chains", not problems, "; ".join(problems[:8]) if problems else
                   f"{len(lengths)} chains, {min(lengths)} to {max(lengths)} flops, one clock each")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/rxfp.limits.toml")
    parser.add_argument("--require-chains", action="store_true")
    parser.add_argument("--apply", help="edits to make on the database first, to see the checks fail")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    if arguments.apply:
        apply_edits(block, arguments.apply)

    results = Results()
    check_utilization(block, results)
    check_macros(block, results)
    check_pin_fronts(block, results)
    check_pins(block, results)
    check_pin_windows(block, results)
    check_layers(block, arguments.settings, arguments.limits, results)
    check_chains(block, results, arguments.require_chains)

    summary = f"{results.failures} failed"
    if results.unchecked:
        summary += f", not checked: {', '.join(results.unchecked)}"
    print(("FLOORPLAN CHECK FAIL" if results.failures else "FLOORPLAN CHECK PASS") + f" ({summary})")
    sys.stdout.flush()
    # The interpreter inside openroad reports a SystemExit as an error, so the status is set directly.
    os._exit(1 if results.failures else 0)


main()
