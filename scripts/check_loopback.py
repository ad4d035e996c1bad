import argparse
import os
import re
import sys
import time
from collections import deque
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
CELL_LIBERTY = PLATFORM / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_PREFIX = "RM_IHPSG13_"
LIMIT = 10                            # registers counted before a walk gives up

# TARGETS
# The earliest bit of an aligned word passes six registers: input, previous word, byte shift, bit shift,
# mid-die and east. The bits that a straddling word takes from the newer line word skip the previous word.
LB_DATA = (5, 6)
# lb_frame is reached through the hunter and frm_sync only, past registers that feed their own data.
LB_FRAME = (6, None)

# Scan enable is held low in functional mode, so a scan flop is walked from D only. Walking SCD as well
# would join each flop to its neighbour on the chain.
SCAN_PINS = {"SCD", "SCE"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;|\}")


class NetlistError(Exception):
    pass


def finish(failures):
    print("LOOPBACK PASS" if not failures else "LOOPBACK FAIL: " + "; ".join(failures))
    sys.exit(1 if failures else 0)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        stack = []
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, attribute, value = match.groups()
            if group:
                stack.append(group)
                if len(stack) == 2 and group == "cell":
                    cell = {"pins": {}, "kind": "logic", "data": set()}
                    cells[argument.strip().strip('"')] = cell
                elif len(stack) == 3 and group in ("pin", "bus"):
                    pin = argument.strip().strip('"')
                elif len(stack) == 3 and group == "ff":
                    cell["kind"] = "flop"
                elif len(stack) == 3 and group in ("latch", "statetable"):
                    cell["kind"] = "stop"
            elif attribute:
                if len(stack) == 3 and stack[2] in ("pin", "bus") and attribute == "direction":
                    cell["pins"][pin] = value.strip()
                elif len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                    cell["kind"] = "stop"
                elif len(stack) == 3 and stack[2] == "ff" and attribute == "next_state":
                    cell["data"] = set(re.findall(r"\w+", value)) - SCAN_PINS
            elif stack:
                stack.pop()
    return cells


# NETLIST
def statements(text):
    tokens = []
    start = 0
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0] == "/" and token[:2] in ("//", "/*"):
            continue
        if not tokens:
            start = match.start()
        if token == "endmodule" and not tokens:
            yield [token], start
            continue
        tokens.append(token)
        if token == ";":
            yield tokens, start
            tokens = []
    if tokens:
        yield tokens, start


class Netlist:
    def __init__(self):
        self.ids = {}
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.modules = []

    def net(self, key):
        number = self.ids.get(key)
        if number is None:
            number = self.ids[key] = len(self.ids)
        return number

    def bits(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [self.net(f"{name} {index}") for index in range(msb, lsb + step, step)]

    # net ids MSB first, None for a constant bit
    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            if tokens[position + 1].isdigit() and tokens[position + 2] == "{":
                count = int(tokens[position + 1])
                inner, position = self.expression(tokens, position + 2)
                if tokens[position] != "}":
                    raise NetlistError("bad replication")
                return inner * count, position + 1
            result = []
            position += 1
            while True:
                part, position = self.expression(tokens, position)
                result += part
                if tokens[position] == ",":
                    position += 1
                elif tokens[position] == "}":
                    return result, position + 1
                else:
                    raise NetlistError(f"unexpected {tokens[position]!r} in a concatenation")
        if token[0].isdigit():
            size = token.split("'")[0] if "'" in token else ""
            width = int(size) if size else 32
            return [None] * width, position + 1
        if token[0] == "\\":
            name = token[1:]
        elif re.match(r"[A-Za-z_]", token):
            name = token
        else:
            raise NetlistError(f"unexpected {token!r}")
        position += 1
        if tokens[position] == "[":
            if tokens[position + 2] == "]":
                return [self.net(f"{name} {int(tokens[position + 1])}")], position + 3
            if tokens[position + 2] == ":" and tokens[position + 4] == "]":
                return self.bits(name, int(tokens[position + 1]), int(tokens[position + 3])), position + 5
            raise NetlistError("bad select")
        if name in self.ranges:
            return self.bits(name, *self.ranges[name]), position
        return [self.net(name)], position

    def declaration(self, tokens):
        position = 1
        bounds = None
        if tokens[position] == "[":
            if tokens[position + 2] != ":" or tokens[position + 4] != "]":
                raise NetlistError("bad range")
            bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        while True:
            name = tokens[position].lstrip("\\")
            if bounds:
                self.ranges[name] = bounds
            if tokens[0] != "wire":
                self.ports[name] = (tokens[0], bounds)
            if tokens[position + 1] == ";":
                return
            if tokens[position + 1] != ",":
                raise NetlistError(f"unexpected {tokens[position + 1]!r} in a declaration")
            position += 2

    def assign(self, tokens):
        position = 1
        while True:
            target, position = self.expression(tokens, position)
            if tokens[position] != "=":
                raise NetlistError("assign without =")
            source, position = self.expression(tokens, position + 1)
            self.assigns += [(right, left) for left, right in zip(reversed(target), reversed(source))
                             if left is not None and right is not None]
            if tokens[position] == ";":
                return
            if tokens[position] != ",":
                raise NetlistError(f"unexpected {tokens[position]!r} in an assign")
            position += 1

    def instance(self, tokens):
        if tokens[2] != "(":
            raise NetlistError("instance without a connection list")
        pins = {}
        position = 3
        while tokens[position] != ")":
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError("connection is not by name")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                pins[pin] = []
            else:
                pins[pin], position = self.expression(tokens, position)
                if tokens[position] != ")":
                    raise NetlistError(f"unexpected {tokens[position]!r} in a connection")
            position += 1
            if tokens[position] == ",":
                position += 1
        if tokens[position + 1:] != [";"]:
            raise NetlistError("text after the connection list")
        self.instances.append((tokens[0], tokens[1].lstrip("\\"), pins))


def read_netlist(path):
    text = Path(path).read_text()
    netlist = Netlist()
    for tokens, start in statements(text):
        keyword = tokens[0]
        try:
            if keyword == "module":
                netlist.modules.append(tokens[1].lstrip("\\"))
            elif keyword == "endmodule":
                pass
            elif keyword in ("input", "output", "inout", "wire"):
                netlist.declaration(tokens)
            elif keyword == "assign":
                netlist.assign(tokens)
            elif re.match(r"[A-Za-z_\\]", keyword) and len(tokens) > 3:
                netlist.instance(tokens)
            else:
                raise NetlistError("unknown statement")
        except (NetlistError, IndexError, ValueError) as error:
            line = text.count("\n", 0, start) + 1
            raise NetlistError(f"unparsed netlist line {line} ({error}): {' '.join(tokens)[:100]}")
    return netlist


# GRAPH
def build(netlist, cells):
    logic = [[] for _ in netlist.ids]         # net to nets, no register between
    fanin = [[] for _ in netlist.ids]
    flops = [[] for _ in netlist.ids]         # net to (output net, flop), one register between
    pins_of_flops = []
    for source, target in netlist.assigns:
        logic[source].append(target)
        fanin[target].append(source)
    for kind, name, pins in netlist.instances:
        # Macros end every path, so they are skipped before the Liberty lookup and need no Liberty.
        if kind.startswith(MACRO_PREFIX):
            continue
        cell = cells.get(kind)
        if cell is None:
            raise NetlistError(f"cell {kind} of {name} has no Liberty entry")
        unknown = [pin for pin in pins if pin not in cell["pins"]]
        if unknown:
            raise NetlistError(f"pin {unknown[0]} of {name} is not in the Liberty of {kind}")
        if cell["kind"] == "stop":
            continue
        outputs = [net for pin, nets in pins.items() if cell["pins"][pin] == "output"
                   for net in nets if net is not None]
        if cell["kind"] == "flop":
            if not cell["data"]:
                raise NetlistError(f"flop {kind} has no data pin in its next_state")
            data = [net for pin in cell["data"] & pins.keys() for net in pins[pin] if net is not None]
            for net in data:
                flops[net] += [(output, len(pins_of_flops)) for output in outputs]
            pins_of_flops.append((data, outputs))
            continue
        inputs = [net for pin, nets in pins.items() if cell["pins"][pin] == "input" for net in nets if net is not None]
        for net in inputs:
            logic[net] += outputs
        for net in outputs:
            fanin[net] += inputs
    return logic, fanin, flops, pins_of_flops


def holding(fanin, pins_of_flops):
    held = set()
    for flop, (data, outputs) in enumerate(pins_of_flops):
        targets = set(outputs)
        seen = set(data)
        stack = list(data)
        while stack:
            net = stack.pop()
            if net in targets:
                held.add(flop)
                break
            for source in fanin[net]:
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
    return held


# WALKS
def fewest(logic, flops, sources):
    best = {net: 0 for net in sources}
    queue = deque((net, 0) for net in sources)
    while queue:
        net, count = queue.popleft()
        if count > best[net]:
            continue
        for target in logic[net]:
            if best.get(target, LIMIT + 1) > count:
                best[target] = count
                queue.appendleft((target, count))
        if count < LIMIT:
            for target, _ in flops[net]:
                if best.get(target, LIMIT + 1) > count + 1:
                    best[target] = count + 1
                    queue.append((target, count + 1))
    return best


# The longest walk does not cross a flop that feeds its own data (a counter, a state, the locked offset),
# because a path round it has no bound. Crossing them would also close the loop from line_data through
# frm_sync and frm_offset back into the rotator and stretch every lb_data path to the limit.
def most(logic, flops, sources, held, ends):
    seen = set()
    stack = [(net, 0) for net in sources]
    largest = {}
    while stack:
        state = stack.pop()
        if state in seen:
            continue
        seen.add(state)
        net, count = state
        if net in ends:
            largest[net] = max(largest.get(net, 0), count)
        if count > LIMIT:
            continue
        stack += [(target, count) for target in logic[net]]
        stack += [(target, count + 1) for target, flop in flops[net] if flop not in held]
    return largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", default=[str(CELL_LIBERTY)])
    arguments = parser.parse_args()
    began = time.time()

    missing = [path for path in [arguments.netlist] + arguments.liberty if not Path(path).is_file()]
    if missing:
        finish([f"cannot read {' '.join(missing)}"])
    cells = read_liberty(arguments.liberty)
    if not cells:
        finish(["no cells in the Liberty"])
    try:
        netlist = read_netlist(arguments.netlist)
        if len(netlist.modules) != 1:
            raise NetlistError(f"expected one flat module, found {len(netlist.modules)}")
    except NetlistError as error:
        finish([str(error)])

    # PORTS
    expected = {"rx_data": ("input", (95, 0)), "lb_data": ("output", (95, 0)), "lb_frame": ("output", None)}
    wrong = [name for name, (direction, bounds) in expected.items()
             if netlist.ports.get(name) != (direction, bounds)]
    if wrong:
        finish([f"port {' '.join(wrong)} missing or of the wrong direction or width"])
    sources = netlist.bits("rx_data", 95, 0)
    lanes = netlist.bits("lb_data", 95, 0)
    frame = netlist.net("lb_frame")
    try:
        logic, fanin, flops, pins_of_flops = build(netlist, cells)
    except NetlistError as error:
        finish([str(error)])

    # WALKS
    held = holding(fanin, pins_of_flops)
    best = fewest(logic, flops, sources)
    largest = most(logic, flops, sources, held, set(lanes) | {frame})

    # TABLE
    def label(count):
        return "-" if count is None else f">{LIMIT}" if count > LIMIT else str(count)

    pairs = {}
    for net in lanes:
        pair = (best.get(net), largest.get(net))
        pairs[pair] = pairs.get(pair, 0) + 1
    rows = [("lb_data", count, pair) for pair, count in sorted(pairs.items(), key=str)]
    rows.append(("lb_frame", 1, (best.get(frame), largest.get(frame))))
    print(f"{len(netlist.instances)} cells, {len(pins_of_flops)} flops of which {len(held)} feed their own data, "
          f"{len(netlist.assigns)} assign bits, read and walked in {time.time() - began:.1f} s")
    print(f"{'output':10} {'bits':>4} {'min':>4} {'max':>4}   registers from rx_data, max past no flop feeding itself")
    for name, count, (low, high) in rows:
        print(f"{name:10} {count:4} {label(low):>4} {label(high):>4}")

    # VERDICT
    failures = []
    unreached = sum(count for pair, count in pairs.items() if pair[0] is None)
    if unreached:
        failures.append(f"{unreached} lb_data bits have no path from rx_data within {LIMIT} registers")
    wrong = sum(count for pair, count in pairs.items() if pair[0] is not None and pair != LB_DATA)
    if wrong:
        failures.append(f"{wrong} lb_data bits do not have min {LB_DATA[0]} and max {LB_DATA[1]}")
    if best.get(frame) is None:
        failures.append(f"lb_frame has no path from rx_data within {LIMIT} registers")
    elif (best.get(frame), largest.get(frame)) != LB_FRAME:
        failures.append(f"lb_frame does not have min {label(LB_FRAME[0])} and max {label(LB_FRAME[1])}")
    finish(failures)


main()
