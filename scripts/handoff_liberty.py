"""Complete the block's Liberty model from write_timing_model for integration."""

import argparse
import bisect
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
ARCS_HEADER = ["kind", "pin", "clock", "edge", "transition", "derated_ns", "underated_ns"]
TABLE = re.compile(r'(\w+)\((\w+)\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);\s*\}')


def fail(message):
    sys.exit(f"handoff_liberty: {message}")


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("a group is not closed")


def lef_size(path):
    for line in open(path):
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
            return float(words[1]), float(words[3])
    fail(f"no SIZE in {path}")


def read_arcs(path):
    """{(kind, pin, clock, edge, transition): (derated, underated)} as the model session measured them."""
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ARCS_HEADER:
        fail(f"{path} has no header")
    arcs = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(ARCS_HEADER):
            fail(f"{path} line {number} unparsed")
        try:
            arcs[tuple(words[:5])] = (float(words[5]), float(words[6]))
        except ValueError:
            fail(f"{path} line {number} unparsed")
    return arcs


def read_loads(path):
    """{port: pF} of the SDC's set_load commands."""
    loads = {}
    for line in open(path):
        if line.startswith("set_load"):
            match = re.fullmatch(r"set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]", line.strip())
            if not match:
                fail(f"unparsed in {path}: {line.strip()}")
            loads[match.group(2)] = float(match.group(1))
    return loads


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(index, values, load):
    """The table at a load, linear between the points and beyond the ends, as a reader takes it."""
    place = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1, y0, y1 = index[place - 1], index[place], values[place - 1], values[place]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


class Arcs:
    """Replaces the arcs of the tool's nominal model with the block's derated timing."""

    def __init__(self, arcs, loads, tolerance, side):
        self.side = side
        self.arcs = arcs
        self.loads = loads
        self.tolerance = tolerance
        self.used = set()
        self.worst = (0.0, "")
        self.counts = {}

    def take(self, key, nominal):
        if key not in self.arcs:
            fail(f"no measured time for {' '.join(key)}")
        self.used.add(key)
        derated, underated = self.arcs[key]
        # The measurement without derates must give the tool's own figure, or the two sums differ.
        if abs(underated - nominal) > self.tolerance:
            fail(f"{' '.join(key)}: the model has {nominal:.5f} ns, the block without derates "
                 f"{underated:.5f} ns")
        if abs(underated - nominal) >= abs(self.worst[0]):
            self.worst = (underated - nominal, " ".join(key))
        return derated, underated

    def check(self, pin, body):
        """A setup or hold group with its constraints replaced."""
        related = re.search(r'related_pin : "([^"]+)";', body).group(1)
        kind, edge = re.search(r"timing_type : (setup|hold)_(rising|falling);", body).groups()
        edge = "rise" if edge == "rising" else "fall"

        def replace(match):
            name, template, index, values = match.groups()
            if template != "scalar" or name not in ("rise_constraint", "fall_constraint"):
                fail(f"{pin} {kind} has a table {name}({template})")
            transition = "rise" if name.startswith("rise") else "fall"
            derated, _ = self.take((kind, pin, related, edge, transition), float(values))
            return f'{name}(scalar) {{\n          values("{derated:.5f}");\n        }}'

        self.counts[kind] = self.counts.get(kind, 0) + 1
        return TABLE.sub(replace, body)

    def output(self, pin, body, capacitance):
        """A clock-to-output group with the late or the early delays. Each delay table is scaled by the ratio of
        the block's derated to its underated time at the block's own load."""
        related = re.search(r'related_pin : "([^"]+)";', body).group(1)
        edge = "rise" if "timing_type : rising_edge;" in body else fail(f"{pin} has a falling-edge arc")
        if pin not in self.loads:
            fail(f"{pin} has no load in the SDC")
        groups = []
        for side in [self.side]:
            def replace(match):
                name, template, index, values = match.groups()
                if name not in ("cell_rise", "cell_fall"):
                    return match.group(0)
                if index is None:
                    fail(f"{pin} {name} has no index")
                transition = "rise" if name == "cell_rise" else "fall"
                loads, delays = numbers(index), numbers(values)
                nominal = interpolate(loads, delays, capacitance + self.loads[pin])
                derated, underated = self.take((side, pin, related, edge, transition), nominal)
                ratio = derated / underated
                scaled = ",".join(f"{value * ratio:.5f}" for value in delays)
                return (f'{name}({template}) {{\n          index_1("{index}");\n          values("{scaled}");\n'
                        f"        }}")

            groups.append(TABLE.sub(replace, body))
            self.counts[side] = self.counts.get(side, 0) + 1
        return "".join(groups)

    def latency(self, clock, body, kind):
        """A clock insertion delay: the least early or the largest late arrival at the block's registers."""
        side = "late" if kind == "max_clock_tree_path" else "early"

        def replace(match):
            name, template, index, values = match.groups()
            if template != "scalar" or name not in ("cell_rise", "cell_fall"):
                fail(f"{clock} {kind} has a table {name}({template})")
            transition = "rise" if name == "cell_rise" else "fall"
            derated, _ = self.take((side, clock, clock, transition, transition), float(values))
            return f'{name}(scalar) {{\n          values("{derated:.5f}");\n        }}'

        self.counts[kind] = self.counts.get(kind, 0) + 1
        return TABLE.sub(replace, body)


def complete_arcs(text, arcs):
    """Each pin's timing groups with the block's derated times."""
    out, position = [], 0
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{', text):
        if match.start() < position:
            continue
        pin = match.group(1)
        end = group_end(text, match.start())
        block = text[match.start():end]
        capacitance = re.search(r"capacitance : ([0-9.]+);", block)
        pieces, inner = [], 0
        for timing in re.finditer(r"\n      timing\(\) \{", block):
            close = group_end(block, timing.start())
            body = block[timing.start():close]
            kind = re.search(r"timing_type : (\w+);", body)
            if not kind:
                fail(f"{pin} has a timing group without a type")
            kind = kind.group(1)
            if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                body = arcs.check(pin, body)
            elif kind in ("rising_edge", "falling_edge"):
                if not capacitance:
                    fail(f"{pin} has no capacitance")
                body = arcs.output(pin, body, float(capacitance.group(1)))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                body = arcs.latency(pin, body, kind)
            else:
                fail(f"{pin} has a {kind} arc")
            pieces += [block[inner:timing.start()], body]
            inner = close
        out += [text[position:match.start()], "".join(pieces) + block[inner:]]
        position = end
    return "".join(out) + text[position:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="database named in the library comment")
    parser.add_argument("--arcs", required=True, help="the block's derated and underated arc times")
    parser.add_argument("--sdc", required=True, help="the functional hand-off SDC, for the block's output loads")
    parser.add_argument("--early", required=True, help="the library for min analysis")
    parser.add_argument("--tolerance", type=float, default=0.002, help="ns")
    args = parser.parse_args()

    model = open(args.model).read()
    width, height = lef_size(args.lef)
    measured, loads = read_arcs(args.arcs), read_loads(args.sdc)
    used = set()
    for side, output in (("late", args.output), ("early", args.early)):
        complete(model, Arcs(measured, loads, args.tolerance, side), output, args, width * height, used)
    unused = sorted(set(measured) - used)
    if unused:
        fail(f"{len(unused)} measured times have no arc in the model, first {' '.join(unused[0])}")


def complete(text, arcs, output, args, area, used):
    # ARCS
    text = complete_arcs(text, arcs)
    if arcs.side == "early":
        text, count = re.subn(r"^library \((\w+)\)", r"library (\1_early)", text, count=1, flags=re.M)
        if count != 1:
            fail("no library name")

    # COMMENT
    comment = (f"Written by write_timing_model from {args.source} and completed by scripts/handoff_liberty.py: "
               "supply pins, outline area, and every arc from the block's timing with its derates. The "
               f"clock-to-output delays are the {arcs.side} ones, for {'max' if arcs.side == 'late' else 'min'} "
               "analysis.")
    text, count = re.subn(r'comment\s*:\s*"[^"]*"\s*;', f'comment : "{comment}";', text, count=1)
    if count != 1:
        fail("no library comment")

    # SUPPLIES
    # write_timing_model gives VDD and VSS as signal inputs. They become supply pins with a voltage map, so
    # that a netlist without supply connections still links.
    match = re.search(r"nom_voltage\s*:\s*([0-9.]+)\s*;", text)
    if not match:
        fail("no nom_voltage")
    voltage = match.group(1)
    maps = f"\n  voltage_map (VDD, {voltage});\n  voltage_map (VSS, 0.0);"
    text = text[:match.end()] + maps + text[match.end():]
    for name, kind in SUPPLIES.items():
        start = text.find(f'pin("{name}")')
        if start < 0:
            fail(f"no pin {name}")
        end = group_end(text, start)
        if "timing" in text[start:end]:
            fail(f"pin {name} has timing arcs")
        text = (text[:start] + f'pg_pin("{name}") {{\n      voltage_name : {name};\n      pg_type : {kind};\n    }}'
                + text[end:])

    # AREA
    # The model gives the summed area of the instances, without the closing semicolon. A hard block takes
    # its outline.
    text, count = re.subn(r"(cell\s*\(\"?rxfp\"?\)\s*\{\s*)area\s*:\s*[0-9.]+[ \t]*;?",
                          lambda m: f"{m.group(1)}area : {area:.3f};", text, count=1)
    if count != 1:
        fail("no cell rxfp with an area")

    with open(output, "w") as handle:
        handle.write(text)
    used |= arcs.used
    print(f"{output}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(arcs.counts.items()))
          + f"; largest difference of the block without derates from the tool's arcs "
          f"{arcs.worst[0] * 1000:+.2f} ps ({arcs.worst[1]})")


if __name__ == "__main__":
    main()
