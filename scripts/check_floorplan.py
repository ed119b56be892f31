#!/usr/bin/env python3
"""Hold a placed cdm_engine layout to its floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

SRAM_1K = "sky130_sram_1kbyte_1rw1r_32x256_8"
BACKSLASH = "\\"
CONTROL_PORTS = re.compile(r"^(core_clk|ts_clk|host_clk|scan_clk|\w+_rst_n|test_mode|scan_\w+(\[\d+\])?)$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df\w+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?)df\w+$")

# Where an edge of the R0 view lands under each DEF orientation
TURNS = {
    "N": {"N": "N", "S": "S", "E": "E", "W": "W"},
    "S": {"N": "S", "S": "N", "E": "W", "W": "E"},
    "FN": {"N": "N", "S": "S", "E": "W", "W": "E"},
    "FS": {"N": "S", "S": "N", "E": "E", "W": "W"},
}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\w+)\s*\??=\s*(.*?)\s*(#.*)?$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_lef(paths):
    """Size of each macro, and the edge of each signal pin in the R0 view."""
    masters = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro[2])
            width, height = float(size[1]), float(size[2])
            edges = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro[2], re.S):
                rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin[2])
                if not rect or "USE POWER" in pin[2] or "USE GROUND" in pin[2]:
                    continue
                x1, y1, x2, y2 = map(float, rect.groups())
                edges[pin[1]] = ("S" if y1 < 0.01 else "N" if y2 > height - 0.01
                                 else "W" if x1 < 0.01 else "E" if x2 > width - 0.01 else "inside")
            masters[macro[1]] = {"size": (width, height), "edges": edges}
    return masters


def read_def(path):
    text = Path(path).read_text(errors="replace")
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / scale, float(y) / scale, int(count), float(step) / scale)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+ ;", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", match[3])
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", match[3])
        components[match[1]] = {
            "master": match[2],
            "status": place[1] if place else "UNPLACED",
            "at": (float(place[2]) / scale, float(place[3]) / scale) if place else None,
            "orient": place[4] if place else None,
            "halo": [float(v) / scale for v in halo.groups()] if halo else None,
        }
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        pins[match[1].replace("\\", "")] = {
            "layer": layer[1] if layer else None,
            "at": (float(place[1]) / scale, float(place[2]) / scale) if place else None,
            "special": special,
        }
    soft = [[float(v) / scale for v in box] for box in re.findall(
        r"- PLACEMENT \+ SOFT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]
    layers = set(re.findall(r"^\s+(?:NEW |\+ ROUTED |\+ FIXED )?(met\d|li1) \d+", section_of(text, "NETS"), re.M))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "soft": soft,
            "signal_layers": layers}


def section_of(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match[1] if match else ""


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return [x, y, x + width, y + height]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checks:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name:28s} {detail.replace(BACKSLASH, '')}")
        self.failed += not passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--config", required=True, help="the flow's settings (make include)")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF files")
    args = parser.parse_args()

    settings = read_settings(args.config)
    masters = read_lef(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    checks = Checks()

    # Core, from the rows
    rows = placed["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows)]
    row_height = masters[settings["TAP_CELL"]]["size"][1]
    core[3] += row_height

    # Utilization at the floorplan: the netlist's cells and the SRAMs over the core
    floor_rows = floorplan["rows"]
    floor_core = (max(r[0] + r[2] * r[3] for r in floor_rows) - min(r[0] for r in floor_rows)) * \
        (max(r[1] for r in floor_rows) + row_height - min(r[1] for r in floor_rows))
    physical = {settings["TAP_CELL"], settings["ENDCAP_CELL"]}
    used = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
               for c in floorplan["components"].values() if c["master"] not in physical)
    target = float(settings["CORE_UTILIZATION"]) * 100
    utilization = 100 * used / floor_core
    checks.item("utilization", abs(utilization - target) <= 2.0,
                f"{utilization:.1f} % at the floorplan, target {target:.0f} %")

    # SRAMs
    srams = {name: c for name, c in placed["components"].items()
             if c["master"].startswith("sky130_sram_")}
    boxes = {name: box_of(c, masters) for name, c in srams.items()}
    checks.item("sram count", len(srams) == 8, f"{len(srams)} SRAMs")
    for name, box in boxes.items():
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and \
            box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        checks.item("sram inside core", inside, name)
    crossing = [(a, b) for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b])]
    checks.item("sram overlap", not crossing, ", ".join(f"{a} on {b}" for a, b in crossing) or "none")

    # Rows and orientations: the trunk lies between the two rows
    pitch = float(settings["SRAM_TOP_PITCH"])
    middle_y = (core[1] + core[3]) / 2
    low, high = map(float, settings["SRAM_TOP_OFFSET"].split())
    for name, component in sorted(srams.items()):
        box = boxes[name]
        row = "south" if box[1] < middle_y else "north"
        trunk = "N" if row == "south" else "S"
        if component["master"] == SRAM_1K or "photon" in name:
            pin, port = "dout0[0]", "port 0"
        else:
            pin, port = "dout1[0]", "port 1"
        faces = TURNS[component["orient"]][masters[component["master"]]["edges"][pin]]
        checks.item("orientation", faces == trunk,
                    f"{name} {component['orient']} turns {port} {faces}, trunk {trunk}")
        strip = min(box[1] - core[1], core[3] - box[3])
        outer_strip = float(settings["OUTER_STRIP"])
        checks.item("outer strip", outer_strip - 1e-3 <= strip <= outer_strip + 2 * pitch,
                    f"{name} {strip:.2f} um from the core edge, strip {outer_strip:.0f} um")
        offset = box[3] % pitch
        checks.item("top edge on grid", low - 1e-3 <= offset <= high + 1e-3,
                    f"{name} top {box[3]:.2f}, {offset:.2f} above a multiple of {pitch}")

    # Channels and keep-outs
    channel = float(settings["MACRO_CHANNEL"])
    for row in ("south", "north"):
        members = sorted((b for b in boxes.values() if (b[1] < middle_y) == (row == "south")),
                         key=lambda b: b[0])
        for west, east in zip(members, members[1:]):
            gap = east[0] - west[2]
            checks.item("channel", gap >= channel - 1e-3, f"{row} row, {gap:.2f} um at x {west[2]:.1f}")
            covered = any(s[0] <= west[2] + 1e-3 and s[2] >= east[0] - 1e-3 for s in placed["soft"])
            checks.item("channel blockage", covered, f"{row} row at x {west[2]:.1f}")
        if abs(members[0][0] - core[0]) > 1e-3 or abs(members[-1][2] - core[2]) > 1e-3:
            checks.item("flush with core", False, f"{row} row does not span the core")
    halo = float(settings["MACRO_HALO"])
    for name, component in sorted(srams.items()):
        checks.item("halo", component["halo"] is not None and min(component["halo"]) >= halo - 1e-3,
                    f"{name} {component['halo']}")
    intruding = 0
    for x, y, count, step in rows:
        row_box = [x, y, x + count * step, y + row_height]
        for box in boxes.values():
            kept = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
            intruding += overlap(row_box, [kept[0] + 1e-3, kept[1] + 1e-3, kept[2] - 1e-3, kept[3] - 1e-3])
    checks.item("rows clear of halos", intruding == 0, f"{intruding} rows inside a halo")

    # Pins
    die = placed["die"]
    die_middle = (die[0] + die[2]) / 2
    span = float(settings["CONTROL_PIN_SPAN"])
    for name, pin in sorted(placed["pins"].items()):
        if pin["special"]:
            continue
        x, y = pin["at"]
        base = name.split("[")[0]
        if base.startswith("stamp_"):
            passed, want = abs(x - die[0]) < 1.0, "west edge"
        elif base.startswith("result_"):
            passed, want = abs(x - die[2]) < 1.0, "east edge"
        elif CONTROL_PORTS.match(name):
            passed = abs(y - die[1]) < 1.0 and abs(x - die_middle) <= span
            want = f"south edge within {span:.0f} um of x {die_middle:.1f}"
        else:
            passed, want = False, "a known side"
        checks.item("pin side", passed, f"{name} at ({x:.1f}, {y:.1f}), {want}")

    # Routing layers
    first, last = settings["SIGNAL_LAYERS"].split("-")
    allowed = {f"met{n}" for n in range(int(first[3:]), int(last[3:]) + 1)} | {"li1"}
    checks.item("signal layers", settings["SIGNAL_LAYERS"] == "met1-met4",
                f"settings give {settings['SIGNAL_LAYERS']}")
    pin_layers = {p["layer"] for p in placed["pins"].values() if not p["special"]}
    stray = sorted((pin_layers | placed["signal_layers"]) - allowed)
    checks.item("signal pins and wires", not stray, ", ".join(stray) or f"on {', '.join(sorted(pin_layers))}")

    # Scan
    plain = sorted(n for n, c in placed["components"].items() if PLAIN_FLOP.match(c["master"]))
    scan = sum(bool(SCAN_FLOP.match(c["master"])) for c in placed["components"].values())
    checks.item("scan flip-flops", not plain and scan > 0,
                f"{scan} scan, {len(plain)} plain" + (f" ({', '.join(plain[:3])} ...)" if plain else ""))
    unplaced = sorted(n for n, c in placed["components"].items() if c["status"] == "UNPLACED")
    checks.item("placed", not unplaced, f"{len(unplaced)} cells unplaced")

    print(f"{checks.failed} misses")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
