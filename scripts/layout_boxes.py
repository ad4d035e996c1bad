"""Die, macro and standard-cell boxes of a database in um, one line each, for the layout picture.

With a global router's congestion report as a third argument, each overflowing gcell is written as an
"overflow" box too.
"""

import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
with open(sys.argv[2], "w") as out:
    out.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
    for instance in block.getInsts():
        master = instance.getMaster()
        if not instance.isPlaced() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        box = instance.getBBox()
        kind = "macro" if master.isBlock() else "cell"
        out.write(f"{kind} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")
    if len(sys.argv) > 3:
        # Every violation of the report has one box; a report whose boxes can't all be read stops the picture.
        violations = boxes = 0
        with open(sys.argv[3]) as report:
            for line in report:
                if line.startswith("violation type"):
                    violations += 1
                match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
                if match:
                    out.write("overflow " + " ".join(match.groups()) + "\n")
                    boxes += 1
        if boxes != violations:
            sys.exit(f"{sys.argv[3]}: {violations} violations but {boxes} boxes read")
