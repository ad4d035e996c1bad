import argparse
import os
import sys

import odb

# TARGET
DECAP_SHARE = 0.5                     # of the sites that no logic cell occupies
DECAP_MASTER = "sg13g2_decap_"


def finish(passed):
    print("DECAP CHECK PASS" if passed else "DECAP CHECK FAIL")
    sys.stdout.flush()
    # The interpreter inside openroad reports a SystemExit as an error, so the status is set directly.
    os._exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()

    # SITES
    rows = list(block.getRows())
    if not rows:
        print("the database has no rows")
        finish(False)
    site_width = rows[0].getSite().getWidth()
    total = sum(row.getSiteCount() for row in rows)

    # OCCUPANTS
    # Logic cells, ties and antenna diodes take sites away from the empty ones. Decap and plain fill both
    # stand in empty sites, so the result is the same before and after fill.
    logic = 0
    decap = 0
    fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        sites = master.getWidth() // site_width
        if master.getName().startswith(DECAP_MASTER):
            decap += sites
        elif master.getType() == "CORE_SPACER":
            fill += sites
        else:
            logic += sites
    empty = total - logic
    share = decap / empty if empty else 0.0
    passed = empty > 0 and share >= DECAP_SHARE
    print(f"{total} row sites, {logic} under logic cells, {empty} empty: {decap} under decap ({100 * share:.1f}%), "
          f"{fill} under fill, {empty - decap - fill} open; at least {100 * DECAP_SHARE:.0f}% decap required")
    finish(passed)


main()
