import argparse
import os
import re
import sys

import numpy
import odb

# TARGETS
SHARE_LOW = 0.8                       # percent of the other cells' area
SHARE_HIGH = 1.5
REACH_UM = 250.0                      # Manhattan distance from any cell to the centre of a cluster
KINDS = {"flop": "sg13g2_dfrbp_", "nand": "sg13g2_nand", "nor": "sg13g2_nor", "inv_a": "sg13g2_inv_",
         "inv_b": "sg13g2_inv_"}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")


def finish(failures):
    print(("SPARE CHECK FAIL" if failures else "SPARE CHECK PASS") + f" ({failures} failed)")
    sys.stdout.flush()
    # The interpreter inside openroad reports a SystemExit as an error, so the status is set directly.
    os._exit(1 if failures else 0)


def tie_driven(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    return any(term.isOutputSignal() and term.getInst().getMaster().getName().startswith("sg13g2_tie")
               for term in net.getITerms())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # CELLS AND CLUSTERS
    clusters = {}
    centres = []
    cell_area = 0.0
    spare_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        box = inst.getBBox()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        match = SPARE_NAME.match(inst.getName())
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = inst
            spare_area += area
            continue
        if not inst.isPlaced():
            continue
        cell_area += area
        centres.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))

    failures = 0
    if not clusters or not centres:
        print(f"found {len(clusters)} spare clusters and {len(centres)} placed cells")
        finish(1)

    # CONTENTS
    incomplete = []
    floating = []
    for number, cells in sorted(clusters.items()):
        missing = [kind for kind, prefix in KINDS.items()
                   if kind not in cells or not cells[kind].getMaster().getName().startswith(prefix)]
        if missing:
            incomplete.append(f"spare_{number} lacks {', '.join(missing)}")
        for kind in KINDS:
            if kind not in cells:
                continue
            for iterm in cells[kind].getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK" and not tie_driven(iterm):
                    floating.append(f"{cells[kind].getName()}/{iterm.getMTerm().getName()}")
    passed = not incomplete and not floating
    failures += not passed
    detail = "; ".join((incomplete + [f"inputs not tied: {' '.join(floating[:6])}"] if floating else incomplete)[:6])
    print(f"contents     {'pass' if passed else 'FAIL'}  {len(clusters)} clusters of flop, NAND, NOR and two "
          f"inverters with tied inputs{'; ' + detail if detail else ''}")

    # AREA
    share = 100.0 * spare_area / cell_area
    passed = SHARE_LOW <= share <= SHARE_HIGH
    failures += not passed
    print(f"area         {'pass' if passed else 'FAIL'}  {spare_area:.0f} um2 of spares, {share:.2f}% of "
          f"{cell_area:.0f} um2, allowed {SHARE_LOW} to {SHARE_HIGH}%")

    # DISTANCE
    points = []
    for cells in clusters.values():
        boxes = [inst.getBBox() for inst in cells.values()]
        points.append((sum(box.xMin() + box.xMax() for box in boxes) / 2 / len(boxes) / dbu,
                       sum(box.yMin() + box.yMax() for box in boxes) / 2 / len(boxes) / dbu))
    cells_xy = numpy.array(centres)
    spares_xy = numpy.array(points)
    nearest = numpy.full(len(cells_xy), numpy.inf)
    for start in range(0, len(cells_xy), 4096):
        chunk = cells_xy[start:start + 4096]
        distance = numpy.abs(chunk[:, None, :] - spares_xy[None, :, :]).sum(axis=2).min(axis=1)
        nearest[start:start + 4096] = distance
    worst = int(numpy.argmax(nearest))
    beyond = int((nearest > REACH_UM).sum())
    passed = beyond == 0
    failures += not passed
    print(f"distance     {'pass' if passed else 'FAIL'}  farthest cell {nearest[worst]:.1f} um from a cluster at "
          f"({cells_xy[worst][0]:.0f}, {cells_xy[worst][1]:.0f}) um, {beyond} of {len(cells_xy)} beyond {REACH_UM} um")
    finish(failures)


main()
