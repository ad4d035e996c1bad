"""Fits the capacitance per micrometre of each routing layer to a routed database's own extraction.

Each signal net's extracted capacitance (a nominal SPEF, pins not included) is taken as the sum over the layers of
its routed length there times that layer's capacitance, plus a figure per via, and the figures are found by least
squares over every routed signal net. The flow's layer_capacitance setting comes from this fit. Also prints how
far the kit's figures (the platform's setRC.tcl) fall from the extraction on the same routes.

    openroad -python scripts/fit_layer_capacitance.py ROUTED.odb NOMINAL.spef
"""
import sys

import numpy as np
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
KIT_PF_PER_UM = {"Metal2": 1.69121e-04, "Metal3": 1.82832e-04, "Metal4": 1.66454e-04, "Metal5": 8.57431e-05}


def read_spef_totals(path):
    """Total capacitance of each net in pF, by name, from a SPEF in pF."""
    names, totals = {}, {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                if line.split()[1:] != ["1", "PF"]:
                    raise SystemExit(f"{path}: C_UNIT {' '.join(line.split()[1:])}, a nominal SPEF in PF expected")
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                totals[names.get(key, key)] = float(total)
    if not totals:
        raise SystemExit(f"{path}: no *D_NET found")
    return totals


def routed_lengths(net, dbu):
    """Routed length in um on each layer of LAYERS, and the number of vias, of a net's wire."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = 0
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                vias += 1
            elif shape.getTechLayer().getName() in lengths:
                lengths[shape.getTechLayer().getName()] += max(shape.getDX(), shape.getDY()) / dbu
    return lengths, vias


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    totals = read_spef_totals(sys.argv[2])

    rows, extracted = [], []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getWire() is None:
            continue
        name = net.getName().replace("\\", "")
        if name not in totals:
            continue
        lengths, vias = routed_lengths(net, dbu)
        rows.append([lengths[layer] for layer in LAYERS] + [vias])
        extracted.append(totals[name])
    if len(rows) < 1000:
        raise SystemExit(f"only {len(rows)} routed signal nets with an extracted capacitance; is the database routed?")
    lengths = np.array(rows)
    extracted = np.array(extracted)
    fit, *_ = np.linalg.lstsq(lengths, extracted, rcond=None)

    print(f"routed signal nets: {len(extracted)}")
    print("layer    routed m  fitted pF/um  kit pF/um  fitted/kit")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8s} {lengths[:, index].sum() / 1e6:8.2f}  {fit[index]:12.3e}  {KIT_PF_PER_UM[layer]:9.3e}"
              f"  {fit[index] / KIT_PF_PER_UM[layer]:10.2f}")
    print(f"via      {lengths[:, -1].sum():8.0f}  {fit[-1]:12.3e} pF each (the estimates carry none)")
    kit = lengths[:, :len(LAYERS)] @ np.array([KIT_PF_PER_UM[layer] for layer in LAYERS])
    fitted = lengths @ fit
    loaded = extracted > 0.02
    print(f"extracted over the kit's estimate on the same routes, median of nets over 20 fF: "
          f"{np.median(extracted[loaded] / np.maximum(kit[loaded], 1e-12)):.3f}")
    print(f"extracted over the fit, median of nets over 20 fF: "
          f"{np.median(extracted[loaded] / np.maximum(fitted[loaded], 1e-12)):.3f}")
    print("layer_capacitance {" + " ".join(f"{layer} {fit[index]:.2e}" for index, layer in enumerate(LAYERS)) + "}")


main()
