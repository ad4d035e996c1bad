"""Trial assembly check of the block's hand-off views."""

import argparse
import hashlib
import os
import re
import sys

OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CLOCKS = ["rx_clk", "sys_clk", "pclk"]
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def section(self, title):
        self.lines += ["", title]

    def item(self, passed, text):
        self.lines.append(("PASS " if passed else "FAIL ") + text)
        self.failures += 0 if passed else 1

    def note(self, text):
        self.lines.append("     " + text)


class Unreadable(Exception):
    pass


def to_nm(value):
    return int(round(float(value) * 1000))


# DEF PINS
def read_def_pins(path):
    """Die area and pin shapes of the DEF, in nm: {name: (direction, use, {(layer, box)})}."""
    die, pins, text = None, {}, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unreadable(f"DIEAREA is not a rectangle: {line.strip()}")
                die = tuple(numbers)
            elif line.startswith("PINS "):
                break
        else:
            raise Unreadable("the DEF has no PINS section")
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise Unreadable("the PINS section has no end")
    if die is None:
        raise Unreadable("the DEF has no DIEAREA")
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"unparsed pin entry: {' '.join(words[:8])}")
        name, direction, use, shapes = words[1], None, "SIGNAL", set()
        pending = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"unparsed pin {name}: {' '.join(words[index:index + 6])}")
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                value = words[index + 2]
                direction = value if key == "DIRECTION" else direction
                use = value if key == "USE" else use
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER":
                layer = words[index + 2]
                numbers = words[index + 3:index + 11]
                if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                    raise Unreadable(f"unparsed layer of pin {name}")
                pending.append((layer, [int(numbers[i]) for i in (1, 2, 5, 6)]))
                index += 11
            elif key in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f"pin {name} has orientation {orientation}")
                for layer, (x0, y0, x1, y1) in pending:
                    corners = [ORIENTATIONS[orientation](*p) for p in ((x0, y0), (x1, y1))]
                    xs = sorted(c[0] + x for c in corners)
                    ys = sorted(c[1] + y for c in corners)
                    shapes.add((layer, (xs[0], ys[0], xs[1], ys[1])))
                pending = []
                index += 7
            else:
                raise Unreadable(f"pin {name} has {key}, which this check does not read")
        if pending:
            raise Unreadable(f"pin {name} has a shape without a place")
        pins[name] = (direction, use, shapes)
    return die, pins


# LEF AS READ
def read_lef_pins(path):
    size, pins, obstructions = None, {}, []
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] == "size" and len(words) == 3:
            size = (to_nm(words[1]), to_nm(words[2]))
        elif words[0] == "pin" and len(words) == 9:
            name, direction, use, layer = words[1:5]
            entry = pins.setdefault(name, (direction, use, set()))
            entry[2].add((layer, tuple(to_nm(v) for v in words[5:9])))
        elif words[0] == "obs" and len(words) == 6:
            obstructions.append((words[1], tuple(to_nm(v) for v in words[2:6])))
        else:
            raise Unreadable(f"{path} line {number} unparsed")
    if size is None:
        raise Unreadable(f"{path} has no size")
    return size, pins, obstructions


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_pins(report, def_path, lef_pins_path):
    report.section("PINS (LEF as read by OpenROAD against the DEF)")
    die, def_pins = read_def_pins(def_path)
    size, lef_pins, obstructions = read_lef_pins(lef_pins_path)
    report.item(size == (die[2] - die[0], die[3] - die[1]),
                f"outline {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um, DEF die area "
                f"{(die[2] - die[0]) / 1000:.3f} x {(die[3] - die[1]) / 1000:.3f} um")
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report.item(not missing, f"{len(def_pins)} DEF pins, {len(missing)} missing from the LEF"
                + (f": {', '.join(missing[:10])}" if missing else ""))
    report.item(not extra, f"{len(lef_pins)} LEF pins, {len(extra)} not in the DEF"
                + (f": {', '.join(extra[:10])}" if extra else ""))
    differing = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_use, def_shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if def_direction != lef_direction or def_use != lef_use or def_shapes != lef_shapes:
            differing.append(name)
    report.item(not differing, f"{len(differing)} pins differ in direction, use, layer or shape"
                + (f": {', '.join(differing[:10])}" if differing else ""))
    for name in differing[:5]:
        report.note(f"{name}: DEF {sorted(def_pins[name][2])[:2]}, LEF {sorted(lef_pins[name][2])[:2]}")

    layers = sorted({layer for layer, _ in obstructions}, key=lambda l: OBSTRUCTED_LAYERS.index(l) if l in OBSTRUCTED_LAYERS else 99)
    absent = [layer for layer in OBSTRUCTED_LAYERS if layer not in layers]
    report.item(not absent, f"obstructions on {', '.join(layers) or 'no layer'}"
                + (f"; none on {', '.join(absent)}" if absent else ""))
    covered = []
    for name, (_, _, shapes) in lef_pins.items():
        for layer, box in shapes:
            if any(obs_layer == layer and overlaps(box, obs) for obs_layer, obs in obstructions):
                covered.append(name)
                break
    report.item(not covered, f"{len(covered)} pins under an obstruction of their own layer"
                + (f": {', '.join(sorted(covered)[:10])}" if covered else ""))
    return lef_pins


# FRESHNESS
# The flow reruns a stage when the hash of its inputs changes, so a view is current when the hashes recorded
# for it equal those of the present inputs, whatever the file dates.
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_sums(report, sum_path, inputs, view):
    recorded = {}
    for number, line in enumerate(open(sum_path), 1):
        match = re.fullmatch(r"([0-9a-f]{64}) [ *](\S+)", line.rstrip("\n"))
        if not match:
            raise Unreadable(f"{sum_path} line {number} unparsed")
        recorded[os.path.normpath(match.group(2))] = match.group(1)
    for path in inputs:
        key = os.path.normpath(path)
        if key not in recorded:
            report.item(False, f"{view} is stale: {sum_path} records no hash of {path}")
            continue
        present = sha256(path)
        report.item(recorded[key] == present,
                    f"{view} is {'current' if recorded[key] == present else 'stale'}: {sum_path} records "
                    f"{path} as {recorded[key][:12]}, present {present[:12]}")


# VIEWS
def check_views(report, args, lef_pins):
    report.section("VIEWS")
    views = args.view
    for path in views:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            report.item(False, f"{path} missing or empty")
    present = [p for p in views if os.path.isfile(p) and os.path.getsize(p) > 0]
    report.item(len(present) == len(views), f"{len(present)} of {len(views)} views present")

    gds = [p for p in present if p.endswith(".gds")]
    for path in gds:
        with open(path, "rb") as handle:
            head = handle.read(4)
        report.item(head == b"\x00\x06\x00\x02", f"{path} starts with a GDS header record")
    if not args.sums:
        report.item(False, f"{args.gds_source} freshness unknown: no stage hashes given")
    for sum_path, *inputs in args.sums:
        try:
            check_sums(report, sum_path, inputs, args.gds_source)
        except (Unreadable, OSError) as error:
            report.item(False, f"{args.gds_source} freshness unknown: {error}")
    for path in gds:
        report.item(sha256(path) == sha256(args.gds_source), f"{path} is a copy of {args.gds_source}")

    for path in present:
        if path.endswith(".v"):
            with open(path) as handle:
                head = handle.read(200000)
            report.item(re.search(r"^module rxfp\b", head, re.M) is not None, f"{path} holds module rxfp")
            if "power" in os.path.basename(path):
                report.item(re.search(r"\b(input|inout)\s+VDD\b", head) is not None
                            and re.search(r"\b(input|inout)\s+VSS\b", head) is not None,
                            f"{path} has the supply ports VDD and VSS")
        elif path.endswith(".spef"):
            with open(path) as handle:
                head = handle.read(4000)
            report.item(head.startswith("*SPEF") and '*DESIGN "rxfp"' in head, f"{path} is a SPEF of rxfp")

    signal = {name: direction for name, (direction, use, _) in lef_pins.items() if use == "SIGNAL"}
    for path in [p for p in present if p.endswith(".sdc")]:
        text = open(path).read()
        clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
        delayed = set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{(\S+)\}\]$", text, re.M))
        bare = sorted(name for name in signal if name not in CLOCKS and name not in delayed)
        report.item(sorted(clocks) == sorted(CLOCKS) and not bare,
                    f"{path}: clocks {', '.join(clocks)}; {len(bare)} signal pins without a port delay"
                    + (f": {', '.join(bare[:8])}" if bare else ""))

    for path in [p for p in present if p.endswith(".lib")]:
        check_liberty(report, path, signal, args.area)


def check_liberty(report, path, signal, area):
    text = open(path).read()
    name_pins = set(re.findall(r'\bpin\("([^"]+)"\)', text))
    supplies = set(re.findall(r'\bpg_pin\("([^"]+)"\)', text))
    missing = sorted(set(signal) - name_pins)
    extra = sorted(name_pins - set(signal))
    report.item(not missing and not extra and supplies == {"VDD", "VSS"},
                f"{path}: {len(name_pins)} pins, supply pins {', '.join(sorted(supplies)) or 'none'}"
                + (f"; missing {', '.join(missing[:8])}" if missing else "")
                + (f"; not in the LEF {', '.join(extra[:8])}" if extra else ""))
    counts = {kind: len(re.findall(rf"timing_type : {kind};", text))
              for kind in ("setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path")}
    report.item(all(counts.values()), f"{path}: arcs " + ", ".join(f"{k} {v}" for k, v in counts.items()))
    latencies = []
    for clock in CLOCKS:
        block = re.search(rf'pin\("{clock}"\)\s*\{{(.*?)\n    \}}', text, re.S)
        found = {}
        if block:
            for kind, values in re.findall(r"timing_type : (\w+_clock_tree_path);.*?cell_rise\(scalar\) \{\s*values\(\"([-0-9.]+)\"\)",
                                           block.group(1), re.S):
                found[kind] = float(values)
        if len(found) != 2:
            report.item(False, f"{path}: {clock} has no insertion delay")
        else:
            latencies.append(f"{clock} {found['min_clock_tree_path']:.3f} to {found['max_clock_tree_path']:.3f} ns")
    if latencies:
        report.note("insertion delay, rising: " + ", ".join(latencies))
    match = re.search(r'cell \("?rxfp"?\) \{\s*area : ([0-9.]+);', text)
    report.item(match is not None and abs(float(match.group(1)) - area) < 1.0,
                f"{path}: area {match.group(1) if match else 'missing'} um2, outline {area:.3f} um2")


# PORT TIMING
def read_slacks(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0] != "port\tdirection\tcheck\tslack_ns\tclock":
        raise Unreadable(f"{path} has no header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 5 or words[2] not in ("setup", "hold"):
            raise Unreadable(f"{path} line {number} unparsed")
        slack = None if words[3] == "none" else float(words[3])
        table[(words[0], words[2])] = (slack, words[4])
    if not table:
        raise Unreadable(f"{path} is empty")
    return table


def bounded_ports(sdc):
    """Ports that start a set_max_delay -ignore_clock_latency in the hand-off SDC."""
    text = open(sdc).read().replace("\\\n", " ")
    ports = set()
    for command in re.findall(r"^set_max_delay -ignore_clock_latency .*$", text, re.M):
        start = re.search(r"-from (\[list .*?\]\]|\[get_ports \{[^}]+\}\])", command)
        if start:
            ports |= set(re.findall(r"\[get_ports \{([^}]+)\}\]", start.group(1)))
    return ports


def check_timing(report, corner, block_path, top_path, bound, excluded):
    report.section(f"PORT TIMING, {corner} corner (trial top against the block on its final database, "
                   "clock pins without a driving cell as in the models)")
    block, top = read_slacks(block_path), read_slacks(top_path)
    rows = sorted(key for key in set(block) | set(top) if key[0] not in excluded)
    if excluded:
        # The block times these against a bound that ignores the capture latency, which the model's setup arcs
        # hold, so the two sides cannot agree. They are listed here and not compared.
        report.note(f"not compared, bounded by set_max_delay -ignore_clock_latency: {', '.join(sorted(excluded))}")
    one_sided, compared, worst = [], 0, None
    over = []
    for key in rows:
        if key not in block or key not in top:
            one_sided.append(f"{key[0]} {key[1]} in one table only")
            continue
        block_slack, top_slack = block[key][0], top[key][0]
        if block_slack is None and top_slack is None:
            continue
        if block_slack is None or top_slack is None:
            one_sided.append(f"{key[0]} {key[1]}: block {block_slack}, top {top_slack}")
            continue
        compared += 1
        difference = top_slack - block_slack
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, key, block_slack, top_slack)
        if abs(difference) > bound:
            over.append((difference, key, block_slack, top_slack))
    report.item(not one_sided, f"{len(one_sided)} port checks timed on one side only")
    for text in one_sided[:8]:
        report.note(text)
    for check in ("setup", "hold"):
        block_worst = min((v[0], k[0]) for k, v in block.items() if k[1] == check and v[0] is not None)
        top_worst = min((v[0], k[0]) for k, v in top.items() if k[1] == check and v[0] is not None)
        report.note(f"worst {check}: block {block_worst[0]:.3f} ns ({block_worst[1]}), "
                    f"top {top_worst[0]:.3f} ns ({top_worst[1]})")
    if worst:
        report.item(not over, f"{compared} port checks compared, {len(over)} differ by more than "
                    f"{bound * 1000:.0f} ps; largest {worst[0] * 1000:+.1f} ps at {worst[1][0]} {worst[1][1]} "
                    f"(block {worst[2]:.3f}, top {worst[3]:.3f} ns)")
    else:
        report.item(False, "no port check timed on both sides")
    for difference, key, block_slack, top_slack in sorted(over, key=lambda o: -abs(o[0]))[:8]:
        report.note(f"{key[0]} {key[1]}: block {block_slack:.3f}, top {top_slack:.3f} ns ({difference * 1000:+.1f} ps)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-pins", required=True)
    parser.add_argument("--gds-source", required=True)
    parser.add_argument("--sums", nargs="+", action="append", default=[], metavar=("SUM", "INPUT"),
                        help="the input hashes of a stage that led to the GDS and the inputs they must match")
    parser.add_argument("--area", type=float, help="outline area in um2; default from the LEF pins' size")
    parser.add_argument("--view", action="append", default=[])
    parser.add_argument("--timing", nargs=3, action="append", default=[], metavar=("CORNER", "BLOCK", "TOP"))
    parser.add_argument("--sdc", required=True, help="the functional hand-off SDC")
    parser.add_argument("--bound", type=float, default=0.050, help="ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        lef_pins = check_pins(report, args.def_file, args.lef_pins)
    except (Unreadable, OSError) as error:
        report.item(False, f"pins unreadable: {error}")
        lef_pins = {}
    if args.area is None and os.path.isfile(args.lef_pins):
        try:
            size = read_lef_pins(args.lef_pins)[0]
            args.area = size[0] * size[1] / 1e6
        except Unreadable:
            args.area = 0.0
    try:
        check_views(report, args, lef_pins)
    except (Unreadable, OSError) as error:
        report.item(False, f"views unreadable: {error}")
    if not args.timing:
        report.item(False, "no corner timed")
    try:
        excluded = bounded_ports(args.sdc)
    except OSError as error:
        report.item(False, f"hand-off SDC unreadable: {error}")
        excluded = set()
    for corner, block_path, top_path in args.timing:
        try:
            check_timing(report, corner, block_path, top_path, args.bound, excluded)
        except (Unreadable, OSError, ValueError) as error:
            report.item(False, f"{corner} timing unreadable: {error}")

    verdict = f"HANDOFF CHECK FAIL ({report.failures} failed)" if report.failures else "HANDOFF CHECK PASS"
    text = "\n".join(report.lines[1:] + ["", verdict]) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
