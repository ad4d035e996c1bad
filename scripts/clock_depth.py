"""Clock tree depth: for each clock pin, the cells that each register or macro clock pin sits behind.

Run as: openroad -python scripts/clock_depth.py DATABASE [FEW]

The clock net is walked from the pin through buffers, inverters and clock gates. For each clock it prints how
many sinks sit behind how many cells, how many of those cells are the tree builder's delay buffers (named
delaybuf_*), and the clock gates over the sinks with at most FEW delay buffers (default 2): those sinks set the
latency that the builder balances the rest of the clock to.
"""
import collections
import sys

import odb

PASSING = ("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp", "sg13g2_lgcp")


def walk(block, port):
    """Yield (cells, delay buffers, gates) for each sink of the clock on the port."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise SystemExit(f"no net on clock pin {port}")
    stack = [(bterm.getNet(), 0, 0, ())]
    seen = set()
    while stack:
        net, cells, delays, gates = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith(PASSING):
                gate = () if master.startswith("sg13g2_buf") else ((inst.getName(), master, cells),)
                delay = 1 if inst.getName().startswith("delaybuf") else 0
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        stack.append((out.getNet(), cells + 1, delays + delay, gates + gate))
            else:
                yield cells, delays, gates


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    few = int(sys.argv[2]) if len(sys.argv) > 2 else 2
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    for port in ("rx_clk", "sys_clk", "pclk"):
        depth = collections.Counter()
        delay = collections.Counter()
        setters = collections.Counter()
        sinks = 0
        for cells, delays, gates in walk(block, port):
            sinks += 1
            depth[cells] += 1
            delay[delays] += 1
            if delays <= few:
                setters[" > ".join(f"{name}@{at}" for name, _, at in gates) or "(no gate)"] += 1
        if not sinks:
            raise SystemExit(f"no sink found behind clock pin {port}")
        print(f"{port}: {sinks} sinks")
        print("  cells from the pin: " + ", ".join(f"{k}: {v}" for k, v in sorted(depth.items())))
        print("  delay buffers:      " + ", ".join(f"{k}: {v}" for k, v in sorted(delay.items())))
        print(f"  sinks behind at most {few} delay buffers, by their gates (gate@cells before it):")
        for name, count in setters.most_common(8):
            print(f"    {count:6d}  {name}")


if __name__ == "__main__":
    main()
