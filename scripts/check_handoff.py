#!/usr/bin/env python3
"""Check the hand-off set of a block against the block's own netlist, layout and timing."""

import argparse
import bisect
import math
import re
import sys
from pathlib import Path

EDGES = ("north", "east", "south", "west")
GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
LABEL_DATATYPE = 5
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
SIGNOFF_WORDS = ("source", "at_mean_arrival", "mean_clock_arrival", "get_fanout", "clock_tree_built", "{*}", "/opt/")
CLOCK_REGIONS = {
    "core_clk": ["photon buffer", "scoring and histogram", "reassignment", "readout", "ungated",
                 "storage-gated: configuration records", "storage-gated: parser fields"],
    "ts_clk": ["ungated", "storage-gated: stamp FIFO words"],
    "host_clk": ["ungated"],
}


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
    """Pins with their shapes, obstruction layers and the size of one macro."""
    pins, obstructions, size = {}, set(), None
    macro = pin = section = layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != design:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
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
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.add(layer)
        elif words[0] == "RECT" and section == "pin":
            pin["shapes"].append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
    if macro is None or not pins or size is None:
        raise ValueError(f"{path.name} has no macro {design} with a size and pins")
    return pins, obstructions, size


def read_table(path, columns):
    """Rows of a CSV report under its comment lines; a missing column or an unparsed row is an error."""
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split(",") != columns:
        raise ValueError(f"{path.name} does not start with the columns {','.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != len(columns):
            raise ValueError(f"{path.name}: unparsed row {number}: {line}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise ValueError(f"{path.name} has no rows")
    return rows


def time_value(text, where):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"{where}: '{text}' is no time") from None
    if not math.isfinite(value):
        raise ValueError(f"{where}: '{text}' is no time")
    return value


def model_arc(library, cell, port, clock, kind, point, early=None, transition=None):
    """The model's value of one arc kind at a point; None where the model has no such arc."""
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    pin = liberty_pins(cell).get(port)
    if pin is None:
        return None
    values = []
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != kind:
            continue
        # The model keeps the early clock-to-output in the groups with an sdf_cond
        if early is not None and ("sdf_cond" in timing.attributes) != early:
            continue
        for table in timing.groups:
            if kind == "rising_edge":
                if table.kind == f"cell_{transition}":
                    values.append(lookup(table, templates[table.args[0]], point))
            elif table.kind in ("rise_constraint", "fall_constraint"):
                values.append(lookup(table, templates[table.args[0]], point))
    if not values:
        return None
    return max(values)


def gds_shapes(path, design):
    """Labels and pin and drawing boxes of the top cell, by metal layer."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(design)
    if top is None:
        raise ValueError(f"{path.name} has no cell {design}")
    scale = round(layout.dbu * 1000, 6)
    labels, boxes = [], {}
    for name, number in GDS_LAYERS.items():
        for datatype in (LABEL_DATATYPE, PIN_DATATYPE, DRAWING_DATATYPE):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if datatype == LABEL_DATATYPE and shape.is_text():
                    position = shape.text_pos
                    labels.append((shape.text_string, name, round(position.x * scale), round(position.y * scale)))
                elif datatype != LABEL_DATATYPE and shape.is_box():
                    box = shape.box
                    boxes.setdefault((name, datatype), set()).add(
                        tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top)))
    return labels, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="hand-off folder")
    parser.add_argument("--work", type=Path, required=True, help="folder of the hand-off runs' reports")
    parser.add_argument("--design", default="cdm_engine")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--pin-layers", nargs="+", default=["met1", "met2", "met3", "met4"])
    parser.add_argument("--supply-layers", nargs="+", default=["met5"])
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ts_clk", "host_clk", "scan_clk"])
    parser.add_argument("--load", type=float, default=0.020, help="output load of the constraints, pF")
    parser.add_argument("--derate", nargs=2, type=float, default=[0.95, 1.05], metavar=("EARLY", "LATE"),
                        help="OCV derate that the top puts on the model's delay arcs")
    parser.add_argument("--constraint-tolerance", type=float, default=0.005,
                        help="setup and hold of the models against the block's, ns")
    parser.add_argument("--delay-tolerance", type=float, default=0.02,
                        help="clock-to-output of the models against the block's, as a fraction")
    parser.add_argument("--slack-tolerance", type=float, default=0.001,
                        help="port slack under the hand-off constraints against the sign-off ones, ns")
    parser.add_argument("--loose-ports", nargs="+", default=["func:scan_out"], metavar="MODE:PREFIX",
                        help="ports whose slack may differ in a mode, shown but not judged")
    options = parser.parse_args()

    design, folder, work = options.design, options.folder, options.work
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    # Every file of the set and every report
    views = [f"{mode}_{corner}" for mode in options.modes for corner in options.corners]
    names = [f"{design}.lef", f"{design}.gds", f"{design}.v", f"{design}_pins.csv", f"{design}_clocks.csv"]
    names += [f"{design}_{corner}.{kind}" for corner in options.corners for kind in ("lib", "spef")]
    names += [f"{design}_{view}.sdc" for view in views]
    reports = [f"arcs_{corner}.csv" for corner in options.corners]
    reports += [f"ports_{view}_{side}.csv" for view in views for side in ("block", "handoff")]
    for path in [folder / name for name in names] + [work / name for name in reports]:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
        else:
            print(f"{path.name:32} {path.stat().st_size:>12,} bytes")
    if failures:
        print(f"{len(failures)} hand-off checks failed")
        return 1

    try:
        return run_checks(options, folder, work, views, fail, failures)
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")
        print(f"{len(failures)} hand-off checks failed")
        return 1


def run_checks(options, folder, work, views, fail, failures):
    design = options.design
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
    lef_pins, obstructions, (width, height) = parse_lef(folder / f"{design}.lef", design)
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    compare("LEF", {name: (pin["direction"] or "").lower() for name, pin in signal_pins.items()})
    for name, pin in sorted(signal_pins.items()):
        layers = {layer for layer, _ in pin["shapes"]}
        if len(pin["shapes"]) != 1:
            fail(f"LEF pin {name} has {len(pin['shapes'])} shapes, not one")
        for layer in sorted(layers - set(options.pin_layers)):
            fail(f"LEF pin {name} has a shape on {layer}, above {options.pin_layers[-1]}")
    for name in options.supplies:
        pin = lef_pins.get(name)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            fail(f"LEF has no supply pin {name}")
        elif not pin["shapes"] or {layer for layer, _ in pin["shapes"]} != set(options.supply_layers):
            fail(f"LEF supply pin {name} lies on {sorted({layer for layer, _ in pin['shapes']})}")
    for layer in options.pin_layers:
        if layer not in obstructions:
            fail(f"LEF has no obstruction on {layer}")
    for layer in sorted(obstructions & set(options.supply_layers)):
        fail(f"LEF obstructs the supply layer {layer}")
    print(f"LEF: {width} x {height} um, {len(signal_pins)} signal pins, supplies "
          + ", ".join(f"{name} ({len(lef_pins[name]['shapes'])} straps)" for name in options.supplies if name in lef_pins)
          + f", obstructions on {', '.join(sorted(obstructions))}")

    # Pin order against the LEF
    rows = read_table(folder / f"{design}_pins.csv", ["pin", "direction", "edge", "layer", "position"])
    listed = {}
    die = {"west": 0, "south": 0, "east": round(width * 1000), "north": round(height * 1000)}
    for row in rows:
        name = row["pin"]
        if name in listed:
            fail(f"pin order lists {name} twice")
        listed[name] = row["direction"]
        shapes = signal_pins.get(name, {}).get("shapes", [])
        if row["edge"] not in EDGES:
            fail(f"pin order gives {name} the edge {row['edge']}")
            continue
        if len(shapes) != 1:
            continue
        layer, (left, bottom, right, top) = shapes[0]
        if row["layer"] != layer:
            fail(f"pin order puts {name} on {row['layer']}, the LEF on {layer}")
        touches = {"west": left, "south": bottom, "east": right, "north": top}[row["edge"]] == die[row["edge"]]
        centre = (left + right) / 2 if row["edge"] in ("north", "south") else (bottom + top) / 2
        if not touches:
            fail(f"LEF pin {name} does not touch the {row['edge']} edge that the pin order gives")
        if abs(centre - float(row["position"]) * 1000) > 1:
            fail(f"pin order puts {name} at {row['position']} um, the LEF at {centre / 1000:.3f} um")
    compare("pin order", listed)
    print(f"pin order: {len(rows)} pins, " + ", ".join(
        f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES))

    # GDS against the LEF
    labels, boxes = gds_shapes(folder / f"{design}.gds", design)
    labelled = {}
    for text, layer, x, y in labels:
        labelled.setdefault(text, []).append((layer, x, y))
    for name, pin in sorted(lef_pins.items()):
        for layer, box in pin["shapes"]:
            for datatype, purpose in ((PIN_DATATYPE, "pin"), (DRAWING_DATATYPE, "drawing")):
                if box not in boxes.get((layer, datatype), set()):
                    fail(f"GDS has no {purpose} shape of {name} on {layer} at {box}")
        inside = [(layer, x, y) for layer, x, y in labelled.get(name, [])
                  if any(layer == shape_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                         for shape_layer, box in pin["shapes"])]
        if not inside:
            fail(f"GDS has no label {name} on a shape of the LEF pin")
    for name in sorted(set(labelled) - set(lef_pins)):
        fail(f"GDS has a label {name}, which the LEF lacks")
    print(f"GDS: {len(labels)} labels, every LEF pin shape on the pin and drawing layers")

    # Timing models against the block's own port timing
    early_derate, late_derate = options.derate
    print(f"models against the block: setup and hold within {options.constraint_tolerance} ns, clock-to-output"
          f" times the top's derate ({early_derate} early, {late_derate} late) within {options.delay_tolerance:.0%}")
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": options.load}
    units = {}
    for corner in options.corners:
        library = parse_liberty((folder / f"{design}_{corner}.lib").read_text())
        cells = [cell for cell in library.find("cell") if cell.args == [design]]
        if len(cells) != 1:
            fail(f"{design}_{corner}.lib has no cell {design}")
            continue
        cell = cells[0]
        compare(f"{design}_{corner}.lib",
                {name: pin.attributes.get("direction") for name, pin in liberty_pins(cell).items()})
        units[corner] = (library.attributes.get("time_unit"), tuple(library.attributes.get("capacitive_load_unit", ())))
        arcs = read_table(work / f"arcs_{corner}.csv", ["port", "arc", "clock", "transition", "ns"])
        worst = {}
        for row in arcs:
            block = time_value(row["ns"], f"arcs_{corner}.csv {row['port']} {row['arc']}")
            if row["arc"] in ("setup", "hold"):
                model = model_arc(library, cell, row["port"], row["clock"], f"{row['arc']}_rising", point)
                limit = options.constraint_tolerance
                expected = model
            elif row["arc"] in ("clock_to_output_late", "clock_to_output_early"):
                early = row["arc"].endswith("early")
                model = model_arc(library, cell, row["port"], row["clock"], "rising_edge", point,
                                  early=early, transition=row["transition"])
                expected = None if model is None else model * (early_derate if early else late_derate)
                limit = None if block is None else options.delay_tolerance * abs(block)
            else:
                raise ValueError(f"arcs_{corner}.csv: unknown arc {row['arc']}")
            label = f"{corner} {row['port']} {row['arc']}" + (f" {row['transition']}" if row["transition"] != "worst" else "")
            if block is None:
                if model is not None:
                    fail(f"{label}: the model has an arc that the block does not time")
                continue
            if model is None:
                fail(f"{label}: the model has no arc")
                continue
            difference = expected - block
            key = row["arc"]
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, row["port"], block, expected)
            if abs(difference) > limit:
                fail(f"{label}: model {expected:.4f} ns, block {block:.4f} ns, {difference:+.4f} ns apart (at most {limit:.4f})")
        print(f"{design}_{corner}.lib against the block at {corner}, largest differences (model - block):")
        for key, (difference, port, block, expected) in sorted(worst.items()):
            print(f"  {key:22} {difference:+8.4f} ns at {port:16} (block {block:.4f} ns)")
    if len(set(units.values())) > 1:
        fail(f"the models differ in units: {units}")

    # Hand-off constraints against the sign-off ones
    for view in views:
        path = folder / f"{design}_{view}.sdc"
        for number, line in enumerate(path.read_text().splitlines(), start=1):
            code = line.split("#", 1)[0]
            for word in SIGNOFF_WORDS:
                if word in code:
                    fail(f"{path.name}:{number} still holds '{word}': {line.strip()}")
        slacks = {}
        for side in ("block", "handoff"):
            table = read_table(work / f"ports_{view}_{side}.csv", ["port", "setup_slack_ns", "hold_slack_ns"])
            slacks[side] = {row["port"]: (time_value(row["setup_slack_ns"], f"ports_{view}_{side}.csv {row['port']}"),
                                          time_value(row["hold_slack_ns"], f"ports_{view}_{side}.csv {row['port']}"))
                            for row in table}
        for side in ("block", "handoff"):
            for name in sorted(set(ports) - set(options.clocks) - set(slacks[side])):
                fail(f"ports_{view}_{side}.csv lacks port {name}")
        mode = view.split("_")[0]
        loose = [entry.split(":", 1)[1] for entry in options.loose_ports if entry.split(":", 1)[0] == mode]
        for name in sorted(set(ports) - set(options.clocks)):
            if any(name.startswith(prefix) for prefix in loose) or name not in slacks["block"]:
                continue
            for index, check in enumerate(("setup", "hold")):
                block = slacks["block"][name][index]
                handoff = slacks["handoff"].get(name, (None, None))[index]
                if (block is None) != (handoff is None) or (
                        block is not None and abs(block - handoff) > options.slack_tolerance):
                    fail(f"{view} {name} {check} slack: {block} ns under the sign-off constraints,"
                         f" {handoff} ns under the hand-off ones")
        print(f"{view}: worst port slack in ns, sign-off constraints (setup, hold), hand-off constraints (setup, hold)")
        for group in ("stamp_", "result_", "scan_in", "scan_out", "_rst_n"):
            names = [name for name in sorted(slacks["block"]) if group in name and name in ports]
            pair = []
            for side in ("block", "handoff"):
                values = [[slacks[side].get(name, (None, None))[index] for name in names] for index in (0, 1)]
                pair.append([min((value for value in column if value is not None), default=None) for column in values])
            shown = " ".join(f"{'none' if value is None else f'{value:.4f}':>9}" for value in pair[0] + pair[1])
            judged = not any(group.startswith(prefix) for prefix in loose)
            print(f"  {group.strip('_'):10} {shown}{'' if judged else '  (not judged)'}")

    # Clock table
    rows = read_table(folder / f"{design}_clocks.csv",
                      ["clock", "region", "corner", "registers", "macro_pins", "insertion_min_ns", "insertion_max_ns",
                       "skew_ns", "gate", "gate_level", "insertion_limit_ns", "skew_limit_ns", "gate_level_limit"])
    table = {(row["clock"], row["region"], row["corner"]): row for row in rows}
    for corner in options.corners:
        for clock, regions in CLOCK_REGIONS.items():
            for region in ["all"] + regions:
                row = table.get((clock, region, corner))
                if row is None:
                    fail(f"the clock table has no {clock} {region} at {corner}")
                    continue
                where = f"{design}_clocks.csv {clock} {region} {corner}"
                high = time_value(row["insertion_max_ns"], where)
                if high > time_value(row["insertion_limit_ns"], where):
                    fail(f"{where}: insertion {high} ns over {row['insertion_limit_ns']} ns")
                if row["skew_limit_ns"] and time_value(row["skew_ns"], where) > time_value(row["skew_limit_ns"], where):
                    fail(f"{where}: skew {row['skew_ns']} ns over {row['skew_limit_ns']} ns")
                if row["gate_level_limit"] and int(row["gate_level"]) > int(row["gate_level_limit"]):
                    fail(f"{where}: gate at level {row['gate_level']}, over {row['gate_level_limit']}")
    print(f"clock table: {len(rows)} rows, every region at {' and '.join(options.corners)} within its limits")

    if failures:
        print(f"{len(failures)} hand-off checks failed")
        return 1
    print("hand-off set agrees with the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
