"""Rebuild the obstructions of the block's abstract LEF."""

import argparse
import json
import re
import sys

SIDES = ("west", "east", "south", "north")


def fail(message):
    sys.exit(f"handoff_lef: {message}")


def read_spacings(tech_lef):
    """Least spacing of each routing layer, from SPACING or the first row of its SPACINGTABLE."""
    spacings = {}
    layer = None
    table = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            table = False
        elif layer and words[0] == "END" and words[1:] == [layer]:
            layer = None
        elif layer and words[0] == "SPACING" and len(words) >= 2 and layer not in spacings:
            spacings[layer] = float(words[1])
        elif layer and words[0] == "SPACINGTABLE":
            table = True
        elif layer and table and words[0] == "WIDTH" and layer not in spacings:
            spacings[layer] = float(words[2])
    return spacings


def to_dbu(value):
    return int(round(float(value) * 1000))


def read_abstract(path):
    """Header lines, pin blocks and obstruction boxes by layer of the abstract."""
    lines = open(path).read().splitlines()
    header, pins, obstructions, size = [], [], {}, None
    index = 0
    while index < len(lines) and not lines[index].strip().startswith("PIN "):
        if lines[index].strip().startswith("SIZE"):
            words = lines[index].split()
            size = (to_dbu(words[1]), to_dbu(words[3]))
        header.append(lines[index])
        index += 1
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["PIN"]:
            name = words[1]
            block = []
            while True:
                block.append(lines[index])
                if lines[index].split() == ["END", name]:
                    break
                index += 1
                if index == len(lines):
                    fail(f"pin {name} has no END")
            pins.append({"name": name, "lines": block})
        elif words == ["OBS"]:
            layer = None
            index += 1
            while lines[index].strip() != "END":
                words = lines[index].replace(";", " ").split()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    obstructions.setdefault(layer, []).append(tuple(to_dbu(v) for v in words[1:5]))
                else:
                    fail(f"unexpected obstruction line: {lines[index].strip()}")
                index += 1
        elif words[:1] == ["END"] or not words:
            pass
        else:
            fail(f"unexpected line: {lines[index].strip()}")
        index += 1
    if size is None:
        fail("no SIZE in the abstract")
    return header, pins, obstructions, size


def pin_boxes(pin):
    """Boxes by layer of one pin block."""
    boxes = []
    layer = None
    for line in pin["lines"]:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            boxes.append((layer, tuple(to_dbu(v) for v in words[1:5])))
        elif words[:1] == ["POLYGON"]:
            fail(f"pin {pin['name']} has a polygon, which this script does not cut out")
    return boxes


def move_pin(pin, dx, dy):
    moved = []
    for line in pin["lines"]:
        match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)", line)
        if match:
            x0, y0, x1, y1 = (float(v) for v in match.group(2, 3, 4, 5))
            line = f"{match.group(1)}{x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g}{match.group(6)}"
        moved.append(line)
    pin["lines"] = moved


def nearest_side(box, outline):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - outline[0], "east": outline[2] - x1, "south": y0 - outline[1], "north": outline[3] - y1}
    return min(SIDES, key=lambda side: distances[side])


def subtract(low, high, holes):
    """Intervals of [low, high] outside the hole intervals."""
    pieces = []
    cursor = low
    for hole_low, hole_high in sorted(holes):
        if hole_low > cursor:
            pieces.append((cursor, min(hole_low, high)))
        cursor = max(cursor, hole_high)
        if cursor >= high:
            break
    if cursor < high:
        pieces.append((cursor, high))
    return [(a, b) for a, b in pieces if b > a]


def decompose(area, holes, across):
    """Rectangles covering area minus holes. Slabs run along the axis named by across ('x' or 'y')."""
    if across == "x":
        area = (area[1], area[0], area[3], area[2])
        holes = [(h[1], h[0], h[3], h[2]) for h in holes]
    cuts = sorted({area[1], area[3]} | {v for h in holes for v in (h[1], h[3]) if area[1] < v < area[3]})
    boxes, open_pieces = [], {}
    for low, high in zip(cuts, cuts[1:]):
        spans = [(h[0], h[2]) for h in holes if h[1] <= low and h[3] >= high]
        pieces = set(subtract(area[0], area[2], spans))
        for piece in list(open_pieces):
            if piece not in pieces:
                boxes.append((piece[0], open_pieces.pop(piece), piece[1], low))
        for piece in pieces:
            open_pieces.setdefault(piece, low)
    for piece, start in open_pieces.items():
        boxes.append((piece[0], start, piece[1], cuts[-1]))
    if across == "x":
        boxes = [(b[1], b[0], b[3], b[2]) for b in boxes]
    return boxes


def layer_obstructions(box, notches):
    """Cover box minus notches: one core rectangle and a strip along each side that holds notches."""
    depth = {side: 0 for side in SIDES}
    for side, notch in notches:
        reach = {"west": notch[2] - box[0], "east": box[2] - notch[0],
                 "south": notch[3] - box[1], "north": box[3] - notch[1]}[side]
        depth[side] = max(depth[side], reach)
    core = (box[0] + depth["west"], box[1] + depth["south"], box[2] - depth["east"], box[3] - depth["north"])
    if core[0] >= core[2] or core[1] >= core[3]:
        fail(f"pin notches reach across the layer box {box}")
    boxes = [core]
    strips = {"west": (box[0], box[1], core[0], box[3]), "east": (core[2], box[1], box[2], box[3]),
              "south": (box[0], box[1], box[2], core[1]), "north": (box[0], core[3], box[2], box[3])}
    for side in SIDES:
        if not depth[side]:
            continue
        holes = [notch for notch_side, notch in notches if notch_side == side]
        boxes += decompose(strips[side], holes, "y" if side in ("west", "east") else "x")
    return boxes


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("tech_lef")
    parser.add_argument("output")
    parser.add_argument("--apply", help="JSON of pins to remove or move, for the check's bad case")
    args = parser.parse_args()

    spacings = read_spacings(args.tech_lef)
    header, pins, obstructions, size = read_abstract(args.abstract)
    outline = (0, 0, size[0], size[1])

    if args.apply:
        case = json.load(open(args.apply))
        names = {pin["name"] for pin in pins}
        for name in case.get("remove", []) + list(case.get("move", {})):
            if name not in names:
                fail(f"the case names pin {name}, which the abstract does not have")
        pins = [pin for pin in pins if pin["name"] not in case.get("remove", [])]
        for pin in pins:
            if pin["name"] in case.get("move", {}):
                move_pin(pin, *case["move"][pin["name"]])

    # LAYER BOXES
    # Each layer is covered over the extent of everything the block draws on it, pins included.
    extents = {}
    for layer, boxes in obstructions.items():
        extents[layer] = list(boxes)
    notches = {}
    for pin in pins:
        for layer, box in pin_boxes(pin):
            extents.setdefault(layer, []).append(box)
            if layer not in spacings:
                fail(f"no spacing for layer {layer} in {args.tech_lef}")
            side = nearest_side(box, outline)
            space = to_dbu(spacings[layer])
            if side in ("west", "east"):
                notch = (box[0], box[1] - space, box[2], box[3] + space)
            else:
                notch = (box[0] - space, box[1], box[2] + space, box[3])
            notches.setdefault(layer, []).append((side, notch))

    # NOTCHES
    # Each pin is cut out of its layer's obstruction, widened by the layer's spacing along the edge, so that a
    # top-level wire can land on it from outside without touching the obstruction.
    order = [layer for layer in spacings if layer in extents]
    unknown = sorted(set(extents) - set(order))
    if unknown:
        fail(f"layers {unknown} are not routing layers of {args.tech_lef}")
    text = list(header)
    for pin in pins:
        text += pin["lines"]
    text.append("  OBS")
    for layer in order:
        boxes = extents[layer]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        clipped = []
        for side, notch in notches.get(layer, []):
            clipped.append((side, (max(notch[0], box[0]), max(notch[1], box[1]),
                                   min(notch[2], box[2]), min(notch[3], box[3]))))
        text.append(f"    LAYER {layer} ;")
        for rect in layer_obstructions(box, clipped):
            text.append("      RECT " + " ".join(microns(v) for v in rect) + " ;")
    text += ["  END", f"END {header_macro(header)}", "", "END LIBRARY"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")


def header_macro(header):
    for line in header:
        words = line.split()
        if words[:1] == ["MACRO"]:
            return words[1]
    fail("no MACRO in the abstract")


if __name__ == "__main__":
    main()
