"""Cells, nets and clock trees of a placed or routed DEF, for the spare-cell scripts."""

import re
from pathlib import Path

# Clock roots and the tree that each starts, as the clock report names them
TREE_ROOTS = {
    "u_core_clock_mux.u_mux": "ungated",
    "u_gate1.u_gate": "gate1",
    "u_gate2.u_gate": "gate2",
    "u_gate3.u_gate": "gate3",
    "u_gate4.u_gate": "gate4",
    "u_ts_clock_mux.u_mux": "ts",
    "u_host_clock_mux.u_mux": "host",
}

# Gates below a tree's root, inside one unit; a leaf under one is not free running
SUB_GATES = {
    "u_config.u_record_gate.u_gate": "ungated",
    "u_intake.u_parser.u_field_gate.u_gate": "ungated",
    "u_intake.u_stamp_fifo.u_memory_gate.u_gate": "ts",
}

CLOCK_PASS = re.compile(r"__(clk)?(buf|inv|dly)")
SCAN_BUFFER = re.compile(r"__(bufbuf|buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
SCAN_INVERTER = re.compile(r"__(clkinvlp|clkinv|inv|bufinv)_\d+$")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df\w+$")
# Cells with no logic function; a tie cell's fix is a change of its pin
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|conb)")


def unescape(name):
    return name.replace("\\", "")


class Cell:
    __slots__ = ("name", "master", "x", "y", "orient", "status", "pins")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status
        self.pins = {}


class Layout:
    """A DEF in microns: cells with their places and pin-to-net map, nets with their pins."""

    def __init__(self, def_path, lef_paths, wiring=False):
        self.masters = read_lef(lef_paths)
        self.cells = {}
        self.nets = {}
        self.net_use = {}
        self.net_wiring = {}
        self.ports = {}
        self.rows = []
        self.blockages = []
        self._wiring = wiring
        self._read(Path(def_path).read_text(errors="replace"))

    def _read(self, text):
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
        self.die = [float(value) / self.scale for value in die]
        for x, y, orient, count, step in re.findall(
                r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) \d+ ;", text, re.M):
            self.rows.append((int(x) / self.scale, int(y) / self.scale, orient, int(count), int(step) / self.scale))
        blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if blockages:
            for box in re.findall(r"- PLACEMENT[^;]*RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages[1]):
                self.blockages.append([int(value) / self.scale for value in box])
        components = section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match[3])
            if not place:
                raise ValueError(f"component {match[1]} has no place")
            name = unescape(match[1])
            self.cells[name] = Cell(name, match[2], int(place[2]) / self.scale, int(place[3]) / self.scale,
                                    place[4], place[1])
        nets = section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.M | re.S):
            name = unescape(match[1])
            body = match[2]
            head = body.split("+", 1)[0]
            pins = []
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                inst = unescape(inst)
                if inst == "PIN":
                    self.ports[unescape(pin)] = name
                    pins.append(("PIN", unescape(pin)))
                    continue
                pins.append((inst, pin))
                if inst in self.cells:
                    self.cells[inst].pins[pin] = name
            self.nets[name] = pins
            use = re.search(r"\+ USE (\w+)", body)
            self.net_use[name] = use[1] if use else "SIGNAL"
            if self._wiring and "ROUTED" in body:
                self.net_wiring[name] = body[body.index("ROUTED"):]

    # Geometry
    def size(self, cell):
        return self.masters[cell.master]["size"]

    def centre(self, cell):
        width, height = self.size(cell)
        return cell.x + width / 2, cell.y + height / 2

    # Connectivity
    def direction(self, cell, pin):
        return self.masters[cell.master]["pins"].get(pin, "INPUT")

    def driver(self, net):
        """(cell, pin) driving a net, or ('PIN', port) for an input port."""
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                return inst, pin
            cell = self.cells.get(inst)
            if cell and self.direction(cell, pin) == "OUTPUT":
                return cell, pin
        return None, None

    def loads(self, net):
        result = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                continue
            cell = self.cells.get(inst)
            if cell and self.direction(cell, pin) != "OUTPUT":
                result.append((cell, pin))
        return result

    def is_flop(self, cell):
        return bool(FLOP.match(cell.master))

    def is_logic(self, cell):
        return (cell.master in self.masters and not self.masters[cell.master]["block"]
                and not PHYSICAL.search(cell.master))

    def clock_path(self, net):
        """Leaf buffer, tree, and sub-gate (or None) of a clock net, found by walking up the buffers."""
        leaf = None
        sub_gate = None
        for _ in range(64):
            cell, pin = self.driver(net)
            if cell is None or cell == "PIN":
                return leaf, None, sub_gate
            if cell.name in TREE_ROOTS:
                return leaf, TREE_ROOTS[cell.name], sub_gate
            if cell.name in SUB_GATES:
                sub_gate = cell.name
                net = cell.pins.get("CLK")
                continue
            if not CLOCK_PASS.search(cell.master):
                return leaf, None, sub_gate
            if leaf is None:
                leaf = cell
            net = cell.pins.get("A")
        return leaf, None, sub_gate


def scan_next(layout, net, inverted=False, depth=0):
    """The scan input (SCD, a lockup latch's D or a scan_out port) that a net reaches through
    buffers and pairs of inverters."""
    if net is None or depth > 24:
        return None
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            if not inverted and pin.startswith("scan_out"):
                return "PIN", pin
            continue
        cell = layout.cells.get(inst)
        if cell is None or layout.direction(cell, pin) == "OUTPUT":
            continue
        if not inverted and (pin == "SCD" or (cell.name.startswith("scan_lockup_") and pin == "D")):
            return cell, pin
        if pin != "A":
            continue
        if SCAN_BUFFER.search(cell.master):
            found = scan_next(layout, cell.pins.get("X"), inverted, depth + 1)
        elif SCAN_INVERTER.search(cell.master):
            found = scan_next(layout, cell.pins.get("Y"), not inverted, depth + 1)
        else:
            continue
        if found:
            return found
    return None


def scan_chains(layout):
    """Flip-flops of each chain in shift order, and the port where the chain ends."""
    chains = {}
    ports = sorted((int(re.search(r"\d+", port)[0]), port) for port in layout.ports
                   if re.match(r"^scan_in\[\d+\]$", port))
    for number, port in ports:
        flops = []
        seen = set()
        end = None
        net = layout.ports[port]
        while True:
            found = scan_next(layout, net)
            if found is None:
                break
            cell, pin = found
            if cell == "PIN":
                end = pin
                break
            if cell.name in seen:
                end = f"a loop at {cell.name}"
                break
            seen.add(cell.name)
            if pin == "SCD":
                flops.append(cell.name)
            net = cell.pins.get("Q")
        chains[number] = (flops, end)
    return chains


def read_settings(path):
    """NAME = value lines of a make include."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\w+)\s*\??=\s*(.*?)\s*(#.*)?$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"the DEF has no {name} section")
    return match[1]


def read_lef(paths):
    """Size, pin directions and kind of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro[2])
            pins = {}
            shapes = {}
            pin_metal = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro[2], re.S):
                direction = re.search(r"DIRECTION (\w+)", pin[2])
                pins[pin[1]] = direction[1] if direction else "INPUT"
                if "USE POWER" in pin[2] or "USE GROUND" in pin[2]:
                    continue
                rects = []
                metal = []
                for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin[2], re.S):
                    found = [tuple(map(float, rect)) for rect in
                             re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;", body)]
                    if layer == "li1":
                        rects += found
                    elif layer == "met1":
                        metal += found
                shapes[pin[1]] = rects
                pin_metal[pin[1]] = metal
            obstructions = []
            obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", macro[2], re.S | re.M)
            if obs:
                for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|$)", obs[1], re.S):
                    if layer == "met1":
                        obstructions += [tuple(map(float, rect)) for rect in
                                         re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;", body)]
            kind = re.search(r"CLASS (\w+)", macro[2])
            masters[macro[1]] = {"size": (float(size[1]), float(size[2])), "pins": pins, "shapes": shapes,
                                 "pin_met1": pin_metal, "met1": obstructions,
                                 "block": bool(kind and kind[1] == "BLOCK")}
    return masters


# Met1 pads of the vias that routing drops on met1, in um around the via's point
VIA_MET1 = {
    "L1M1_PR": (0.145, 0.115), "L1M1_PR_R": (0.115, 0.145), "L1M1_PR_M": (0.115, 0.145),
    "L1M1_PR_MR": (0.145, 0.115), "L1M1_PR_C": (0.145, 0.145),
    "M1M2_PR": (0.16, 0.13), "M1M2_PR_R": (0.13, 0.16), "M1M2_PR_M": (0.16, 0.13),
    "M1M2_PR_MR": (0.13, 0.16), "M1M2_PR_C": (0.16, 0.16),
}
# Met2 pads of the vias that routing drops on met2
VIA_MET2 = {
    "M1M2_PR": (0.13, 0.16), "M1M2_PR_R": (0.16, 0.13), "M1M2_PR_M": (0.16, 0.13),
    "M1M2_PR_MR": (0.13, 0.16), "M1M2_PR_C": (0.16, 0.16),
    "M2M3_PR": (0.14, 0.185), "M2M3_PR_R": (0.185, 0.14), "M2M3_PR_M": (0.14, 0.185),
    "M2M3_PR_MR": (0.185, 0.14), "M2M3_PR_C": (0.185, 0.185),
}
VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|RECT\s*\(\s*(-?\d+) (-?\d+) (-?\d+) (-?\d+)\s*\)|"
                   r"(NEW|ROUTED)\s+(\w+)|(\w+)")


WIDTH = {"li1": 0.17, "met1": 0.14, "met2": 0.14, "met3": 0.3, "met4": 0.3, "met5": 1.6}


def wire_boxes(wiring, scale):
    """Rectangles of a net's regular wiring as (layer, box): segments with their end
    extension and patches on every layer, and the met1 and met2 pads of vias."""
    boxes = []
    layer = None
    last = None
    for match in TOKEN.finditer(wiring):
        if match[8]:
            layer = match[9]
            last = None
            continue
        if match[1] is not None:
            x = last[0] if match[1] == "*" else int(match[1]) / scale
            y = last[1] if match[2] == "*" else int(match[2]) / scale
            half = WIDTH.get(layer, 0.14) / 2
            extension = half if match[3] is None else int(match[3]) / scale
            if last is not None:
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                grow_x = extension if y1 == y2 else half
                grow_y = extension if x1 == x2 else half
                boxes.append((layer, (x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y)))
            last = (x, y)
            continue
        if match[4] is not None:
            if last is not None:
                dx1, dy1, dx2, dy2 = (int(match[index]) / scale for index in range(4, 8))
                boxes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            continue
        word = match[10]
        if word in VIA_MET1 and last is not None:
            dx, dy = VIA_MET1[word]
            boxes.append(("met1", (last[0] - dx, last[1] - dy, last[0] + dx, last[1] + dy)))
        if word in VIA_MET2 and last is not None:
            dx, dy = VIA_MET2[word]
            boxes.append(("met2", (last[0] - dx, last[1] - dy, last[0] + dx, last[1] + dy)))
        kind = word[:4]
        if kind in VIA_LAYERS:
            bottom, top = VIA_LAYERS[kind]
            layer = top if layer == bottom else bottom
        elif word.startswith("via2_3_"):
            if last is not None:
                size = re.match(r"via2_3_(\d+)_(\d+)", word)
                dx, dy = int(size[1]) / scale / 2, int(size[2]) / scale / 2
                boxes.append(("met1", (last[0] - dx, last[1] - dy, last[0] + dx, last[1] + dy)))
            layer = "met2" if layer == "met1" else "met1"
    return boxes
