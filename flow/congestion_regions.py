"""Sum a global-routing congestion report by floorplan region.

Usage: congestion_regions.py CONGESTION_REPORT FLOORPLAN_REPORT

The floorplan report (reports/floorplan.txt of the same run) gives the macro boxes. Each overflowing gcell is
counted, with its overflow, in one region: over a macro (by name), or in the rows west of the deskew array, east
of it, north of bank 0, in the middle channel, the south channel, the gap between banks 1 and 2, or between the
macros of a bank. Any line that the script cannot read stops it.
"""
import collections
import re
import sys


def macro_boxes(path):
    boxes = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 6 and fields[0].startswith(("g_dsk", "u_ptr")):
            boxes.append((fields[0].replace("\\", ""), *map(float, fields[2:6])))
    if len(boxes) != 13:
        sys.exit(f"{path}: expected 13 macro boxes, found {len(boxes)}")
    return boxes


def main():
    report, floorplan = sys.argv[1:3]
    boxes = macro_boxes(floorplan)
    bank = {int(name[6]): box for name, *box in boxes if name.startswith("g_dsk")}
    west, east = bank[0][0], bank[2][2]
    bank0_bottom, bank0_top = bank[0][1], bank[0][3]
    bank1_bottom, bank1_top = bank[3][1], bank[3][3]
    bank2_bottom, bank2_top = bank[6][1], bank[6][3]

    def region(x, y):
        for name, x0, y0, x1, y1 in boxes:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return "over " + name
        if x < west:
            return "west rows"
        if x > east:
            return "east rows"
        if y > bank0_top:
            return "north strip"
        if bank1_top <= y <= bank0_bottom:
            return "middle channel"
        if y < bank2_bottom:
            return "south channel"
        if bank2_top <= y <= bank1_bottom:
            return "gap between banks 1 and 2"
        return "between macros of a bank"

    overflow = collections.Counter()
    direction = capacity = None
    records = 0
    for number, line in enumerate(open(report), 1):
        text = line.strip()
        if text.startswith("violation type:"):
            direction = text.split()[2]
        elif text.startswith("srcs:"):
            continue
        elif text.startswith("comment:"):
            match = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)", text)
            if not match:
                sys.exit(f"{report}:{number}: unread line: {text}")
            capacity = tuple(map(int, match.groups()))
        elif text.startswith("bbox"):
            match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
            if not match or direction is None or capacity is None:
                sys.exit(f"{report}:{number}: unread line: {text}")
            x0, y0, x1, y1 = map(float, match.groups())
            overflow[(region((x0 + x1) / 2, (y0 + y1) / 2), direction)] += capacity[2]
            records += 1
            direction = capacity = None
        elif text:
            sys.exit(f"{report}:{number}: unread line: {text}")
    total = sum(overflow.values())
    print(f"{records} overflowing gcells, overflow {total}")
    for (name, way), value in sorted(overflow.items(), key=lambda item: -item[1]):
        print(f"{value:7d}  {way:10s}  {name}")


if __name__ == "__main__":
    main()
