"""Sums the clock-sink table of flow/clock_sinks.tcl: for each clock, the spread of its register latencies, and
the clock gates (or the ungated sinks) that hold the early and the late tails.

    python3 flow/clock_sinks.py reports/clock_sinks.tsv [--tail 0.5]

A sink is in a tail when its latency lies more than --tail ns from its clock's median. Gates are grouped with
their array indices taken out, so the 88 gates of one generate loop count as one group. A line that cannot be
read stops the script with an error.
"""
import argparse
import collections
import re
import statistics
import sys

HEADER = ["clock", "pin", "latency_ns", "x_um", "y_um", "gate"]


def read(path):
    sinks = collections.defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError("six fields wanted")
                clock, pin, latency, x, y, gate = fields
                sinks[clock].append((pin, float(latency), float(x), float(y), gate))
            except ValueError as error:
                sys.exit(f"{path}:{number}: unread line ({error}): {line.rstrip()}")
    if not sinks:
        sys.exit(f"{path}: no sinks")
    return sinks


def family(gate):
    if gate == "-":
        return "(no gate)"
    return re.sub(r"\[\d+\]", "[*]", gate)


def summary(sinks, tail):
    lines = []
    for clock in sorted(sinks):
        values = sorted(latency for _, latency, _, _, _ in sinks[clock])
        median = statistics.median(values)
        lines.append(f"{clock}: {len(values)} sinks, latency min {values[0]:.3f} median {median:.3f} "
                     f"max {values[-1]:.3f} ns, skew {values[-1] - values[0]:.3f} ns")
        for name, test in (("late", lambda v: v > median + tail), ("early", lambda v: v < median - tail)):
            chosen = [sink for sink in sinks[clock] if test(sink[1])]
            lines.append(f"  {name} by more than {tail:.2f} ns: {len(chosen)} sinks")
            groups = collections.defaultdict(list)
            for sink in chosen:
                groups[family(sink[4])].append(sink)
            for group, members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
                xs = [sink[2] for sink in members]
                ys = [sink[3] for sink in members]
                latencies = [sink[1] for sink in members]
                lines.append(f"    {len(members):6d}  {min(latencies):.3f} to {max(latencies):.3f} ns  "
                             f"x {min(xs):.0f} to {max(xs):.0f}  y {min(ys):.0f} to {max(ys):.0f} um  {group}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--tail", type=float, default=0.5)
    args = parser.parse_args()
    print("\n".join(summary(read(args.table), args.tail)))


if __name__ == "__main__":
    main()
