"""Pin order table of the block, from its final database and its functional hand-off SDC."""

import argparse
import os
import re
import sys

import odb

DELAY = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$")


def stop(message):
    print(f"handoff_pins: {message}")
    sys.stdout.flush()
    # The interpreter inside openroad reports a SystemExit as an error, so the status is set directly.
    os._exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("sdc")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # CLOCKS OF EACH PORT
    clocks = {}
    for line in open(arguments.sdc):
        match = CLOCK.match(line.strip())
        if match:
            clocks.setdefault(match.group(2), set()).add(match.group(1))
        match = DELAY.match(line.strip())
        if match:
            clocks.setdefault(match.group(3), set()).add(match.group(2))

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # SIDES AND POSITIONS
    rows = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
                side = min(gaps, key=gaps.get)
                x = (box.xMin() + box.xMax()) / 2 / dbu
                y = (box.yMin() + box.yMax()) / 2 / dbu
                rows.append({"pin": bterm.getName(), "direction": bterm.getIoType(), "use": bterm.getSigType(),
                             "side": side, "layer": box.getTechLayer().getName(), "x": x, "y": y,
                             "width": box.getDX() / dbu, "height": box.getDY() / dbu})
    if not rows:
        stop("the database has no pins")

    # ORDER
    # Clockwise from the lower left corner: west upwards, north eastwards, east downwards, south westwards.
    walk = {"west": lambda r: (0, r["y"]), "north": lambda r: (1, r["x"]),
            "east": lambda r: (2, -r["y"]), "south": lambda r: (3, -r["x"])}
    rows.sort(key=lambda r: walk[r["side"]](r))
    unclocked = []
    with open(arguments.output, "w") as handle:
        handle.write("index\tpin\tdirection\tuse\tside\tlayer\tx_um\ty_um\twidth_um\theight_um\tclock\n")
        for index, row in enumerate(rows, 1):
            if row["use"] == "SIGNAL" and row["pin"] not in clocks:
                unclocked.append(row["pin"])
            clock = ",".join(sorted(clocks.get(row["pin"], []))) or "-"
            handle.write(f"{index}\t{row['pin']}\t{row['direction']}\t{row['use']}\t{row['side']}\t{row['layer']}\t"
                         f"{row['x']:.3f}\t{row['y']:.3f}\t{row['width']:.3f}\t{row['height']:.3f}\t{clock}\n")
    if unclocked:
        stop(f"{len(unclocked)} signal pins have no clock in {arguments.sdc}, the first {unclocked[0]}")
    print(f"handoff_pins: {len(rows)} pin shapes written to {arguments.output}")
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    main()
