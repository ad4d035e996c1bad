"""Trial top level: a netlist that wraps the block's LEF pins, and an SDC for each corner from the hand-off SDC."""

import argparse
import re
import sys

OBJECT = re.compile(r"\[(get_\w+|list)\b")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{(\S+)\}\]")
VALUE = re.compile(r"^(set_(?:input|output)_delay) (-?[0-9.]+) ")
KEPT = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_load",
        "set_driving_cell", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
        "set_false_path", "set_multicycle_path", "set_clock_groups", "set_input_transition"}
DROPPED = {"current_design", "set_timing_derate"}


def fail(message):
    sys.exit(f"handoff_top: {message}")


def read_lef_pins(path):
    pins = []
    name = direction = use = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            name, direction, use = words[1], None, "SIGNAL"
        elif name and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif name and words[:1] == ["USE"]:
            use = words[1]
        elif name and words == ["END", name]:
            if direction is None:
                fail(f"pin {name} has no direction")
            pins.append((name, direction, use))
            name = None
    if not pins:
        fail(f"no pins in {path}")
    return pins


def write_netlist(pins, path):
    buses = {}
    for name, direction, use in pins:
        if use in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": set()})
        if entry["direction"] != direction:
            fail(f"bus {base} mixes directions")
        if bit is not None:
            entry["bits"].add(bit)
    declarations, connections = [], []
    for base in sorted(buses):
        entry = buses[base]
        kind = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[entry["direction"]]
        if entry["bits"]:
            width = max(entry["bits"]) + 1
            if entry["bits"] != set(range(width)):
                fail(f"bus {base} has gaps")
            declarations.append(f"  {kind} [{width - 1}:0] {base}")
        else:
            declarations.append(f"  {kind} {base}")
        connections.append(f"    .{base}({base})")
    with open(path, "w") as handle:
        handle.write("module rxfp_top (\n" + ",\n".join(declarations) + "\n);\n\n")
        handle.write("  rxfp u_rxfp (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def read_arrivals(path):
    arrivals = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["clock", "reference_pin", "early_ns", "late_ns"]:
        fail(f"{path} has no header")
    for line in lines[1:]:
        clock, pin, early, late = line.split("\t")[:4]
        arrivals[clock] = (pin, float(early), float(late))
    return arrivals


def commands(path):
    """Commands of a written SDC, continuation lines joined."""
    pending = ""
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("#") or not line.strip():
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield " ".join((pending + line).split())
        pending = ""
    if pending:
        fail("the SDC ends inside a command")


def convert_delay(command, arrivals, clock_ports):
    """The delay against the block's clock pin: the reference pin's arrival added to an input's delay and taken
    from an output's. OpenSTA takes the late arrival at the reference pin for -max and the early one for -min,
    for outputs too."""
    reference = REFERENCE.search(command)
    if not reference:
        return [command]
    clock = CLOCK.search(command)
    value = VALUE.match(command)
    if not clock or not value:
        fail(f"unparsed delay: {command}")
    name = clock.group(1)
    if name not in arrivals or arrivals[name][0] != reference.group(1):
        fail(f"{name} has no arrival for reference pin {reference.group(1)}")
    _, early, late = arrivals[name]
    kind, delay = value.group(1), float(value.group(2))
    rest = REFERENCE.sub("", command[value.end():])
    sides = [s for s in ("-max", "-min") if f" {s} " in f" {rest} "]
    rest = " ".join(word for word in rest.split() if word not in ("-max", "-min"))
    out = []
    for side in sides or ["-max", "-min"]:
        if kind == "set_input_delay":
            figure = delay + (late if side == "-max" else early)
        else:
            figure = delay - (late if side == "-max" else early)
        add = "" if "-add_delay" in rest or not out else " -add_delay"
        out.append(f"{kind} {figure:.4f} {side}{add} {rest}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "ARRIVALS", "OUTPUT"), required=True)
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    write_netlist(pins, args.netlist)
    clock_ports = {m.group(1) for c in commands(args.sdc) for m in [re.search(r"^create_clock .*\[get_ports \{(\S+)\}\]$", c)] if m}
    if not clock_ports:
        fail(f"no clocks in {args.sdc}")

    for corner, arrivals_path, output in args.corner:
        arrivals = read_arrivals(arrivals_path)
        kept, dropped = [], {}
        for command in commands(args.sdc):
            verb = command.split()[0]
            objects = set(OBJECT.findall(command)) - {"list"}
            if verb in DROPPED or objects - {"get_ports", "get_clocks"} - ({"get_pins"} if REFERENCE.search(command) else set()):
                dropped[verb] = dropped.get(verb, 0) + 1
                continue
            if verb not in KEPT:
                fail(f"unknown command: {command}")
            # The top's clock pins are ideal: the block's latency is inside the model.
            if verb == "set_driving_cell" and re.search(r"\[get_ports \{(\S+)\}\]$", command).group(1) in clock_ports:
                dropped["set_driving_cell on a clock port"] = dropped.get("set_driving_cell on a clock port", 0) + 1
                continue
            kept += convert_delay(command, arrivals, clock_ports)
        with open(output, "w") as handle:
            handle.write(f"# Written by scripts/handoff_top.py from {args.sdc} and {arrivals_path} for the {corner} corner.\n")
            handle.write("# Left out, as they name the block's inside or are in the model already: "
                         + ", ".join(f"{verb} {count}" for verb, count in sorted(dropped.items())) + ".\n")
            handle.write("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
