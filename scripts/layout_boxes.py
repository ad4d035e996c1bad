"""Die, macro and standard-cell boxes of a database in um, one line each, for the layout picture."""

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
