#!/usr/bin/env python3
"""Check the hand-off views of a block against its routed netlist."""

import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

EDGES = ("north", "east", "south", "west")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = tokens[position + 1].strip('"')
                position += 2
            elif tokens[position] == "(":
                args = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = args
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        position += 1

    root = Group("root", [])
    tokens.append("}")
    body(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("expected one library group")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                pins[name] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                for name in pin.args:
                    pins[name] = pin
    return pins


def numbers(values):
    return [float(value) for value in ",".join(values).split(",")]


def lookup(table, template, point):
    """Linear interpolation, and extrapolation past the ends, at a point."""
    variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
    axes = []
    for index, variable in enumerate(variables, start=1):
        key = f"index_{index}"
        if variable is None:
            break
        values = table.attributes.get(key) or template.attributes[key]
        axes.append((numbers(values), point[variable]))
    values = numbers(table.attributes["values"])
    if len(axes) == 1:
        rows = [values]
        axes.insert(0, ([0.0], 0.0))
    else:
        width = len(axes[1][0])
        rows = [values[start:start + width] for start in range(0, len(values), width)]

    def weights(axis, value):
        if len(axis) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        lower = upper - 1
        fraction = (value - axis[lower]) / (axis[upper] - axis[lower])
        return [(lower, 1.0 - fraction), (upper, fraction)]

    return sum(first_weight * second_weight * rows[row][column]
               for row, first_weight in weights(*axes[0])
               for column, second_weight in weights(*axes[1]))


def clock_to_output(library, cell, pin_name, clock, point):
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    pin = liberty_pins(cell)[pin_name]
    delays = []
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != clock:
            continue
        if timing.attributes.get("timing_type") != "rising_edge":
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                delays.append(lookup(table, templates[table.args[0]], point))
    return delays


def netlist_ports(path, design):
    text = path.read_text()
    start = re.search(rf"^\s*module\s+{re.escape(design)}\b", text, flags=re.M)
    if start is None:
        raise ValueError(f"{path.name} has no module {design}")
    module = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(module):
        for name in (name.strip() for name in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def parse_lef(path, design):
    pins = {}
    obstructions = set()
    macro = None
    pin = None
    section = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != design:
            continue
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "layers": set()}
            pins[words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] in pins:
            section = None
        elif section == "pin" and words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1]
        elif words[0] == "LAYER" and section == "pin":
            pin["layers"].add(words[1])
        elif words[0] == "LAYER" and section == "obs":
            obstructions.add(words[1])
    if macro is None or not pins:
        raise ValueError(f"{path.name} has no macro {design} with pins")
    return pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="hand-off folder")
    parser.add_argument("--design", default="cdm_engine")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--pin-layers", nargs="+", default=["met1", "met2", "met3", "met4"])
    parser.add_argument("--supply-layers", nargs="+", default=["met5"])
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--outputs", nargs="+", default=["result_data[0]:host_clk", "stamp_ready:ts_clk"],
                        help="output:clock pairs whose clock-to-output must be faster at ff than at ss")
    parser.add_argument("--slew", type=float, default=0.1, help="clock slew in ns at which delays are compared")
    parser.add_argument("--load", type=float, default=0.02, help="output load in pF at which delays are compared")
    options = parser.parse_args()

    design = options.design
    folder = options.folder
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    # Every view present
    names = [f"{design}.lef", f"{design}_ss.lib", f"{design}_ff.lib", f"{design}.v",
             f"{design}_ss.spef", f"{design}_ff.spef", f"{design}.gds", f"{design}_pins.csv"]
    names += [f"{design}_{mode}.sdc" for mode in options.modes]
    for name in names:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{name} is missing or empty")
        else:
            print(f"{name:28} {path.stat().st_size:>12,} bytes")
    if failures:
        return 1

    ports = netlist_ports(folder / f"{design}.v", design)
    print(f"{design}.v: {len(ports)} ports")

    def compare(view, found):
        for name in sorted(set(ports) - set(found)):
            fail(f"{view} lacks port {name}")
        for name in sorted(set(found) - set(ports)):
            fail(f"{view} has {name}, which the netlist lacks")
        for name in sorted(set(ports) & set(found)):
            if found[name] != ports[name]:
                fail(f"{view} gives {name} as {found[name]}, the netlist as {ports[name]}")

    # LEF abstract
    lef_pins, obstructions = parse_lef(folder / f"{design}.lef", design)
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    compare("LEF", {name: (pin["direction"] or "").lower() for name, pin in signal_pins.items()})
    for name, pin in sorted(signal_pins.items()):
        if not pin["layers"] or not pin["layers"] <= set(options.pin_layers):
            fail(f"LEF pin {name} lies on {sorted(pin['layers'])}")
    for name in options.supplies:
        pin = lef_pins.get(name)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            fail(f"LEF has no supply pin {name}")
        elif pin["layers"] != set(options.supply_layers):
            fail(f"LEF supply pin {name} lies on {sorted(pin['layers'])}")
    if not set(options.pin_layers) <= obstructions:
        fail(f"LEF obstructions cover {sorted(obstructions)}, not every one of {options.pin_layers}")
    if obstructions & set(options.supply_layers):
        fail(f"LEF obstructions cover the supply layers {sorted(obstructions & set(options.supply_layers))}")
    print(f"LEF: {len(signal_pins)} signal pins, supplies {sorted(set(lef_pins) - set(signal_pins))},"
          f" obstructions on {', '.join(sorted(obstructions))}")

    # Timing models
    delays = {}
    units = {}
    for corner in ("ss", "ff"):
        library = parse_liberty((folder / f"{design}_{corner}.lib").read_text())
        cells = [cell for cell in library.find("cell") if cell.args == [design]]
        if len(cells) != 1:
            fail(f"{design}_{corner}.lib has no cell {design}")
            continue
        pins = liberty_pins(cells[0])
        compare(f"{design}_{corner}.lib", {name: pin.attributes.get("direction") for name, pin in pins.items()})
        units[corner] = (library.attributes.get("time_unit"), tuple(library.attributes.get("capacitive_load_unit", ())))
        point = {"input_net_transition": options.slew, "related_pin_transition": options.slew,
                 "total_output_net_capacitance": options.load}
        for pair in options.outputs:
            output, clock = pair.rsplit(":", 1)
            delays[corner, output] = clock_to_output(library, cells[0], output, clock, point) if output in pins else []
        print(f"{design}_{corner}.lib: library {library.args[0]}, {len(pins)} pins")
    if len(set(units.values())) > 1:
        fail(f"the models differ in units: {units}")

    # Corner order of clock-to-output
    print(f"clock-to-output at {options.slew} ns clock slew and {options.load} pF load, ns")
    print(f"  {'output':16} {'ss fastest':>10} {'ff slowest':>10}")
    for pair in options.outputs:
        output = pair.rsplit(":", 1)[0]
        slow, fast = delays.get(("ss", output)), delays.get(("ff", output))
        if not slow or not fast:
            fail(f"{output} has no rising_edge arc in both models")
            continue
        print(f"  {output:16} {min(slow):10.3f} {max(fast):10.3f}")
        if max(fast) >= min(slow):
            fail(f"{output}: the ff model's clock-to-output {max(fast):.3f} ns is not below the ss model's {min(slow):.3f} ns")

    # Pin order
    with open(folder / f"{design}_pins.csv", newline="") as file:
        rows = list(csv.DictReader(line for line in file if not line.startswith("#")))
    listed = {}
    for row in rows:
        if row["pin"] in listed:
            fail(f"pin order lists {row['pin']} twice")
        listed[row["pin"]] = row["direction"]
        if row["edge"] not in EDGES:
            fail(f"pin order gives {row['pin']} the edge {row['edge']}")
        lef_layers = signal_pins.get(row["pin"], {}).get("layers", set())
        if {row["layer"]} != lef_layers:
            fail(f"pin order puts {row['pin']} on {row['layer']}, the LEF on {sorted(lef_layers)}")
    compare("pin order", listed)
    print(f"pin order: {len(rows)} pins, " + ", ".join(
        f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES))

    if failures:
        print(f"{len(failures)} hand-off checks failed")
        return 1
    print("hand-off views agree with the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
