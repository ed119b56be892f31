#!/usr/bin/env python3
"""Places and scan positions of the spare cells, planned on the routed DEF of release 1.1.

Gate clusters and flip-flop sites are chosen by a greedy cover: each step takes
the candidate that brings the most still uncovered cells within reach, until
none is left. The result is a Tcl edit list for flow/spare_place.tcl.
"""

import argparse
import csv
import heapq
import itertools
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import Layout, read_settings, scan_chains, wire_boxes  # noqa: E402

BIN = 10.0
CLOCK_PASS_ROOT = re.compile(r"^(clock_|clkbuf_|clknet_|u_\w*clock)")
TREE_PENALTY = 100.0

# Track pitches of the signal layers, and the bins in which the held
# wiring's share of the tracks is taken
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
CROWD_BIN = 20.0

# Shortest new scan hop to or from a site that is looked for first (um),
# doubled twice at most: a long hop couples onto the wires beside it (one
# beside the core_clk input net moved every core_clk sink), and a spare's
# output drives about 320 um within the slew limit (r19)
HOP_REACH = 80.0

# Where no short hop reaches a chain with room, the new scan wires take a
# buffer HOP_START um from the driver, so that a spare's output drives a
# short wire only (one of 300 um through the result FIFO reached 1.2 ns of
# slew, run r21), and then one every HOP_STEP um
HOP_START = 10.0
# Largest share of the tracks taken by the held wiring along a buffered hop
HOP_PATH_LIMIT = 0.8
HOP_STEP = 250.0
HOP_BUFFER = "sky130_fd_sc_hd__buf_4"

# Longest new leaf net from a sibling leaf buffer to its spare flip-flops
# (um), as routed round the held wiring: a clkbuf_8 on 551 um through the
# readout gave 218 ps of clock slew at tt, against the limit of 150 (run r26)
SIBLING_REACH = 400.0

# Most sites on one new leaf, and the longest sum of the new leaf's
# distances to them (um). Sites share new leaves only in ts_clk and
# host_clk, whose trees have skew to spare. Three sites 590 um apart in all
# on a clkbuf_8 reached 188 ps of clock slew at tt, over the 150 ps limit,
# and three 420 um apart, routed in 611 um through the result FIFO, 221 ps.
SHARE_SITES = 3
SHARE_LENGTH = 250.0

# Where no leaf can take a site, a new leaf buffer beside a leaf is fed
# from that leaf's net, one level further down. Fed from the leaf's parent
# net instead, at the tree's own depth, it made the router lay the upper
# clock nets anew and moved 243 sinks by more than 20 ps (run r21). Every
# net that gains a pin keeps its wiring, and the router adds the way to
# the new pins (flow/spare_route.tcl).
NEW_LEAVES = True

CLOCK_OF = {"ungated": "core_clk", "gate1": "core_clk", "gate2": "core_clk", "gate3": "core_clk",
            "gate4": "core_clk", "ts": "ts_clk", "host": "host_clk"}

UNITS = [
    ("u_intake.", "intake"), ("u_config.", "config"), ("u_photon_buffer.", "buffer"),
    ("u_code_table.", "table"), ("u_scoring.", "scoring"), ("g_code[", "hist"),
    ("u_reassign.", "reassign"), ("u_readout.", "readout"), ("u_result_fifo.", "result"),
]


# Distance that new cells keep from the wiring of port paths (um)
PORT_KEEP_OFF = 2.0

# Capacitance of a new stub on met1 and met2 beside other wires (fF per um)
WIRE_CAP = 0.2

# How much more the sinks of a leaf move than its parent net's driver does,
# when that net gains a sibling leaf: a parent net's 11.3 ps moved the sinks
# of a leaf below it that gained nothing by 20.4 ps, since the leaf's input
# slew grew with it (run r25)
PARENT_FACTOR = 2.0


def read_liberty(path, masters):
    """Input pin capacitances (fF) and the rise delay table of the named cells."""
    text = Path(path).read_text()
    cells = {}
    for master in masters:
        start = text.find(f'cell ("{master}")')
        if start < 0:
            sys.exit(f"{path}: no cell {master}")
        end = text.find("\n    cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        pins = {name: 1000 * float(cap) for name, cap in
                re.findall(r'pin \("(\w+)"\) \{[^{}]*?\bcapacitance : ([\d.]+)', body)}
        table = None
        rise = body.find("cell_rise")
        if rise >= 0:
            block = body[rise:rise + 8000]
            slews = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]*)"', block)[1].split(",")]
            loads = [1000 * float(value) for value in re.search(r'index_2\s*\(\s*"([^"]*)"', block)[1].split(",")]
            rows = [[1000 * float(value) for value in row.split(",")]
                    for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\);", block, re.S)[1])]
            table = (slews, loads, rows)
        cells[master] = {"pins": pins, "rise": table}
    return cells


def delay_slope(cell, load):
    """Rise delay gained per fF of added load at about 0.2 ns input slew (ps per fF)."""
    slews, loads, rows = cell["rise"]
    row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - 0.2))]
    index = max(0, min(len(loads) - 2, max(i for i in range(len(loads)) if loads[i] <= load) if load >= loads[0] else 0))
    return (row[index + 1] - row[index]) / (loads[index + 1] - loads[index])


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def escape(name):
    """A name as the database keeps it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def pairs(text):
    words = text.split()
    return list(zip(words[0::2], words[1::2]))


def greedy_cover(points, candidates, reach):
    """Pick candidates until every point lies within reach (Manhattan, um) of one.

    points: list of (x, y); candidates: list of (x, y, payload). A lazy greedy
    cover: gains only fall as points are covered, so a candidate whose gain,
    taken again, still leads the heap is the best one.
    """
    bucket = 50.0
    members = defaultdict(list)
    for index, (x, y) in enumerate(points):
        members[(int(x // bucket), int(y // bucket))].append(index)
    covered = [False] * len(points)
    span = int(reach // bucket) + 1

    def within(candidate):
        x, y, _ = candidate
        column, row = int(x // bucket), int(y // bucket)
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                for index in members.get((column + dx, row + dy), ()):
                    px, py = points[index]
                    if not covered[index] and abs(px - x) + abs(py - y) <= reach:
                        yield index

    # Between equal gains, the candidate with more points in reach wins,
    # which keeps the last picks amid the cells instead of at the edges
    density = [sum(1 for _ in within(candidate)) for candidate in candidates]
    heap = [(-density[number], -density[number], number) for number in range(len(candidates))]
    heapq.heapify(heap)
    chosen = []
    while heap and not all(covered):
        _, _, number = heapq.heappop(heap)
        fresh = sum(1 for _ in within(candidates[number]))
        if fresh == 0:
            continue
        if heap and (-fresh, -density[number]) > heap[0][:2]:
            heapq.heappush(heap, (-fresh, -density[number], number))
            continue
        chosen.append(candidates[number])
        for index in list(within(candidates[number])):
            covered[index] = True
    left = [points[index] for index, done in enumerate(covered) if not done]
    return chosen, left


def free_area(layout, macros):
    """Row area in each bin that no cell but fill takes, in um2."""
    used = defaultdict(float)
    for cell in layout.cells.values():
        if "__fill_" in cell.master or cell.name.startswith("spare_"):
            continue
        width, height = layout.size(cell)
        if layout.masters[cell.master]["block"]:
            continue
        used[(int((cell.x + width / 2) // BIN), int((cell.y + height / 2) // BIN))] += width * height
    return used


def inside_macro(x, y, macros, margin):
    for x1, y1, x2, y2 in macros:
        if x1 - margin <= x <= x2 + margin and y1 - margin <= y <= y2 + margin:
            return True
    return False


def room_near(used, x, y, need, radius_bins=1):
    column, row = int(x // BIN), int(y // BIN)
    free = 0.0
    for dx in range(-radius_bins, radius_bins + 1):
        for dy in range(-radius_bins, radius_bins + 1):
            free += BIN * BIN - used.get((column + dx, row + dy), 0.0)
    return free >= need


def trace_chains(layout):
    """Flip-flops of each scan chain in shift order."""
    return {chain: flops for chain, (flops, end) in scan_chains(layout).items()}


class Sites:
    """Free sites of the rows, and the held met1 that a new cell's pins must keep clear of.

    The held wiring does not move, so a pin under a met1 wire would have no
    access for the router: a place is taken only where every signal pin has
    a point on the routing grid (met2 tracks and half tracks across, met1
    tracks and half tracks up) whose via pad, grown to met1's minimum area,
    keeps met1 spacing from all held met1 and the cell's own, with room for
    the via up to met2 beside the held met2. The cell's own met1 (pins and
    obstructions) keeps met1 spacing from the held met1 as well.
    """

    # via pads grown to met1's minimum area of 0.083 um2
    PADS = ((0.145, 0.145), (0.18, 0.115), (0.115, 0.18))
    UP_PADS = ((0.13, 0.16), (0.16, 0.13))
    GRID_X = (0.23, 0.23)
    GRID_Y = (0.17, 0.17)
    SPACING = 0.14
    RAIL = 0.24
    BUCKET = 2.0

    def __init__(self, layout, halo, limit):
        self.layout = layout
        self.limit = limit
        self.journal = None
        # One line of sites a row height, over the whole core; sites outside
        # every row segment (rows are cut at the macros) count as used
        self.step = layout.rows[0][4]
        self.x0 = min(row[0] for row in layout.rows)
        width = max(row[0] + row[3] * row[4] for row in layout.rows) - self.x0
        count = int(round(width / self.step))
        levels = {}
        for x, y, orient, sites, _ in layout.rows:
            levels.setdefault(y, (orient, []))[1].append((x, sites))
        self.rows = [(self.x0, y, levels[y][0], count, self.step) for y in sorted(levels)]
        self.height = self.rows[1][1] - self.rows[0][1]
        self.used = []
        for _, y, _, _, _ in self.rows:
            line = bytearray(b"\x01" * count)
            for x, sites in levels[y][1]:
                first = int(round((x - self.x0) / self.step))
                line[first:first + sites] = bytes(sites)
            self.used.append(line)
        for cell in layout.cells.values():
            if "__fill_" in cell.master:
                continue
            width, height = layout.size(cell)
            margin = 0.0
            if layout.masters[cell.master]["block"]:
                margin = halo
                if cell.orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
            side = self.step if "__conb_" in cell.master else 0.0
            self.mark(cell.x - margin - side, cell.y - margin, cell.x + width + margin + side,
                      cell.y + height + margin)
        self.met1 = defaultdict(list)
        self.met2 = defaultdict(list)
        self.wire_use = defaultdict(float)
        for wiring in layout.net_wiring.values():
            for layer, box in wire_boxes(wiring, layout.scale):
                if layer in PITCH:
                    centre = ((box[0] + box[2]) / 2 // CROWD_BIN, (box[1] + box[3]) / 2 // CROWD_BIN)
                    self.wire_use[centre] += max(box[2] - box[0], box[3] - box[1]) * PITCH[layer] \
                        / (CROWD_BIN * CROWD_BIN * len(PITCH))
                if layer == "met1":
                    self.add_met1(box)
                elif layer == "met2":
                    for column in range(int(box[0] // self.BUCKET), int(box[2] // self.BUCKET) + 1):
                        for row in range(int(box[1] // self.BUCKET), int(box[3] // self.BUCKET) + 1):
                            self.met2[(column, row)].append(box)
        for cell in layout.cells.values():
            if cell.master in layout.masters:
                for box in self.obstructions(cell.master, cell.x, cell.y, cell.orient):
                    self.add_met1(box)
        offsets = [(rows, sites) for rows in range(-14, 15) for sites in range(-130, 131)]
        self.offsets = sorted(offsets, key=lambda item: abs(item[0]) * self.height + abs(item[1]) * self.step)

    def add_met1(self, box):
        for column in range(int(box[0] // self.BUCKET), int(box[2] // self.BUCKET) + 1):
            for row in range(int(box[1] // self.BUCKET), int(box[3] // self.BUCKET) + 1):
                self.met1[(column, row)].append(box)

    def transform(self, master, x, y, orient, rect):
        width, height = self.layout.masters[master]["size"]
        x1, y1, x2, y2 = rect
        if orient in ("FS", "S"):
            y1, y2 = height - y2, height - y1
        if orient in ("FN", "S"):
            x1, x2 = width - x2, width - x1
        return x + x1, y + y1, x + x2, y + y2

    def obstructions(self, master, x, y, orient):
        """The cell's own met1: obstructions and pin shapes."""
        cell = self.layout.masters[master]
        rects = list(cell["met1"])
        for metal in cell["pin_met1"].values():
            rects += metal
        return [self.transform(master, x, y, orient, rect) for rect in rects]

    def row_range(self, y1, y2):
        first = max(0, int(math.floor((y1 - self.rows[0][1]) / self.height + 1e-6)))
        last = min(len(self.rows) - 1, int(math.ceil((y2 - self.rows[0][1]) / self.height - 1e-6)) - 1)
        return range(first, last + 1)

    def mark(self, x1, y1, x2, y2):
        first = max(0, int(math.floor((x1 - self.x0) / self.step + 1e-6)))
        for row in self.row_range(y1, y2):
            last = min(self.rows[row][3], int(math.ceil((x2 - self.x0) / self.step - 1e-6)))
            for site in range(first, last):
                self.used[row][site] = 1

    def clear(self, box, own=(), layer=None):
        x1, y1, x2, y2 = box
        near = list(own)
        index = self.met1 if layer is None else layer
        for column in range(int((x1 - self.SPACING) // self.BUCKET), int((x2 + self.SPACING) // self.BUCKET) + 1):
            for row in range(int((y1 - self.SPACING) // self.BUCKET), int((y2 + self.SPACING) // self.BUCKET) + 1):
                near += index.get((column, row), ())
        for mx1, my1, mx2, my2 in near:
            if mx1 < x2 + self.SPACING and mx2 > x1 - self.SPACING and my1 < y2 + self.SPACING and my2 > y1 - self.SPACING:
                return False
        return True

    def pins_reachable(self, master, x, y, orient):
        height = self.layout.masters[master]["size"][1]
        own = self.obstructions(master, x, y, orient)
        # the cell's own met1 must keep clear of the held met1 first
        if not all(self.clear(box) for box in own):
            return False
        for pin, rects in self.layout.masters[master]["shapes"].items():
            if self.layout.masters[master]["pin_met1"].get(pin):
                continue
            if rects and not any(self.rect_reachable(self.transform(master, x, y, orient, rect), own, y, height)
                                 for rect in rects):
                return False
        return True

    @staticmethod
    def grid(low, high, pitch):
        """Points of a routing grid (origin, step) within [low, high]."""
        origin, step = pitch
        first = math.ceil((low - origin) / step - 1e-9)
        last = math.floor((high - origin) / step + 1e-9)
        return [origin + index * step for index in range(first, last + 1)]

    def rect_reachable(self, rect, own, y, height):
        """A via onto the pin, of either orientation, keeps met1 spacing from all around."""
        rx1, ry1, rx2, ry2 = rect
        xs = [(rx1 + rx2) / 2] + self.grid(rx1 + 0.085, rx2 - 0.085, self.GRID_X)
        ys = [(ry1 + ry2) / 2] + self.grid(ry1 + 0.085, ry2 - 0.085, self.GRID_Y)
        for half_x, half_y in self.PADS:
            for px in xs:
                for py in ys:
                    # clear of the row's met1 rails too
                    if py - half_y < y + self.RAIL + self.SPACING or py + half_y > y + height - self.RAIL - self.SPACING:
                        continue
                    if not self.clear((px - half_x, py - half_y, px + half_x, py + half_y), own):
                        continue
                    # and room on met2 for the via up
                    if any(self.clear((px - up_x, py - up_y, px + up_x, py + up_y), layer=self.met2)
                           for up_x, up_y in self.UP_PADS):
                        return True
        return False

    def room_for(self, pairs, x, y, farthest, centres=None):
        """Farthest distance from (x, y) at which each (cell, its tie) pair fits, the tie beside
        its cell, or None where they don't fit; nothing stays placed. The cells' centres are
        added to centres where given."""
        self.journal = []
        fits = 0.0
        for master, tie in pairs:
            place = self.place(master, x, y, farthest=farthest)
            if place is None:
                fits = None
                break
            width, height = self.layout.masters[master]["size"]
            fits = max(fits, abs(place[0] + width / 2 - x) + abs(place[1] + height / 2 - y))
            if centres is not None:
                centres.append((place[0] + width / 2, place[1] + height / 2))
            if self.place(tie, place[0] + width / 2, place[1] + height / 2, 1, farthest=farthest) is None:
                fits = None
                break
        for row, first, last, boxes in self.journal:
            self.used[row][first:last] = bytes(last - first)
            for box in boxes:
                for column in range(int(box[0] // self.BUCKET), int(box[2] // self.BUCKET) + 1):
                    for line in range(int(box[1] // self.BUCKET), int(box[3] // self.BUCKET) + 1):
                        self.met1[(column, line)].remove(box)
        self.journal = None
        return fits

    def crowded(self, x, y):
        """Share of the signal tracks that the held wiring takes around a point."""
        return self.wire_use.get((int(x // CROWD_BIN), int(y // CROWD_BIN)), 0.0)

    def place(self, master, x, y, padding=0, commit=True, farthest=None):
        """Nearest legal place to (x, y) for a cell's lower left corner, or None."""
        width = int(round(self.layout.masters[master]["size"][0] / self.step))
        row0 = int(round((y - self.rows[0][1]) / self.height))
        site0 = int(round((x - self.x0) / self.step))
        for rows, sites in self.offsets:
            if farthest is not None and abs(rows) * self.height + abs(sites) * self.step > farthest:
                return None
            row = row0 + rows
            site = site0 + sites
            if not 0 <= row < len(self.rows) or site - padding < 0 or site + width + padding > self.rows[row][3]:
                continue
            if any(self.used[row][site - padding:site + width + padding]):
                continue
            px = self.x0 + site * self.step
            py = self.rows[row][1]
            orient = self.rows[row][2]
            if self.crowded(px, py) > self.limit:
                continue
            if not self.pins_reachable(master, px, py, orient):
                continue
            if commit:
                for index in range(site - padding, site + width + padding):
                    self.used[row][index] = 1
                for box in self.obstructions(master, px, py, orient):
                    self.add_met1(box)
                if self.journal is not None:
                    self.journal.append((row, site - padding, site + width + padding,
                                         self.obstructions(master, px, py, orient)))
            return px, py, orient
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings, for the macro halo")
    parser.add_argument("--liberty", required=True, help="slow-corner cell library, for the leaves' load")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True, help="the chain report of the start layout")
    parser.add_argument("--chain-report", required=True, help="the chain report with the spares")
    parser.add_argument("--arrivals", required=True,
                        help="clock arrival at every sink of release 1.1 (CSV of the clock report)")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    reach = float(settings["SPARE_REACH"])
    leaf_distance = float(settings["SPARE_LEAF_DISTANCE"])
    cluster = pairs(settings["SPARE_CLUSTER"])
    site = pairs(settings["SPARE_FLOP_SITE"])
    tie_master = settings["SPARE_FLOP_TIE"]
    trees = settings["SPARE_TREES"].split()
    leaf_cell = settings["SPARE_LEAF_CELL"]
    long_leaf_cell = settings["SPARE_LONG_LEAF_CELL"]
    long_leaf_net = float(settings["SPARE_LONG_LEAF_NET"])
    longest_leaf_cell = settings["SPARE_LONGEST_LEAF_CELL"]
    longest_leaf_net = float(settings["SPARE_LONGEST_LEAF_NET"])
    feed_limit = float(settings["SPARE_FEED_WIRE_LIMIT"])
    crowded_limit = float(settings["SPARE_CROWDED_FEED_LIMIT"])
    root_keep_off = float(settings["SPARE_ROOT_KEEP_OFF"])
    new_leaf_delay = {cell: (float(base), float(slope)) for cell, base, slope in
                      zip(*[iter(settings["SPARE_NEW_LEAF_DELAY"].split())] * 3)}
    skew_limit = {clock: float(limit) for clock, limit in pairs(settings["SPARE_SKEW"])}
    skew_margin = float(settings["SPARE_SKEW_MARGIN"])
    detour = float(settings["SPARE_DETOUR"])
    budget = 1000 * float(settings["SPARE_LEAF_BUDGET"])
    port_budget = 1000 * float(settings["SPARE_PORT_BUDGET"])
    early_trees = settings["SPARE_EARLY_TREES"].split()
    early_long_leaf_net = float(settings["SPARE_EARLY_LONG_LEAF_NET"])
    cut_trees = settings["SPARE_CUT_TREES"].split()
    hold_cell = settings["SPARE_HOLD_CELL"]

    layout = Layout(arguments.def_path, arguments.lef, wiring=True)
    macros = []
    for cell in layout.cells.values():
        if layout.masters[cell.master]["block"]:
            width, height = layout.size(cell)
            if cell.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((cell.x, cell.y, cell.x + width, cell.y + height))
    used = free_area(layout, macros)
    report = []
    config = read_settings(arguments.config)
    wire_limit = float(settings["SPARE_WIRE_LIMIT"])
    sites_free = Sites(layout, float(config["MACRO_HALO"]), wire_limit)

    def area_of(kinds):
        return sum(layout.masters[master]["size"][0] * layout.masters[master]["size"][1] for _, master in kinds)

    # Gate clusters: every logic cell within reach of a cluster's centre. The
    # cluster's cells spread up to about 10 um from the point once legalized.
    logic = [cell for cell in layout.cells.values() if layout.is_logic(cell)]
    points = [layout.centre(cell) for cell in logic]
    cluster_area = area_of(cluster)
    core = (layout.die[0] + 15, layout.die[1] + 15, layout.die[2] - 15, layout.die[3] - 15)
    candidates = []
    channel = []
    for column in range(int(core[0] // BIN) + 1, int(core[2] // BIN)):
        for row in range(int(core[1] // BIN) + 1, int(core[3] // BIN)):
            if (column + row) % 2:
                continue
            x, y = (column + 0.5) * BIN, (row + 0.5) * BIN
            if inside_macro(x, y, macros, 12) or not room_near(used, x, y, 3 * cluster_area) \
                    or sites_free.crowded(x, y) > sites_free.limit:
                continue
            if inside_macro(x, y, layout.blockages, 12):
                channel.append((x, y, None))
            else:
                candidates.append((x, y, None))
    clusters, left = greedy_cover(points, candidates, reach - 20)

    # The channels between macros are kept for routing: a cluster goes there
    # only for cells that no other place reaches
    if left:
        more, left = greedy_cover(left, channel, reach - 20)
        clusters += more
    if left:
        sys.exit(f"{len(left)} logic cells are out of reach of every place with room for a cluster")

    # Region of a cluster: the unit that owns most flip-flops near it
    flops = [cell for cell in layout.cells.values() if layout.is_flop(cell)]
    flop_bins = defaultdict(list)
    for cell in flops:
        x, y = layout.centre(cell)
        flop_bins[(int(x // 50), int(y // 50))].append(cell)

    def region_of(x, y):
        votes = Counter()
        for radius in (1, 2, 4, 8):
            for dx in range(-radius, radius + 1):
                for dy in range(-radius, radius + 1):
                    for cell in flop_bins.get((int(x // 50) + dx, int(y // 50) + dy), ()):
                        unit = unit_of(cell.name)
                        if unit:
                            votes[unit] += 1
            if votes:
                return votes.most_common(1)[0][0]
        return "core"

    numbered = Counter()
    cluster_lines = []
    for x, y, _ in sorted(clusters, key=lambda item: (item[0], item[1])):
        region = region_of(x, y)
        numbered[region] += 1
        cluster_lines.append((f"spare_{region}_{numbered[region]}", x, y))

    # Places, each the nearest free one with reachable pins. Sites go first,
    # beside their leaves, since they have the least room to move.
    places = []
    relaxed = []

    def put(name, master, x, y):
        padding = 1 if "conb" in master else 0
        place = sites_free.place(master, x, y, padding)
        if place is None:
            # In crowded logic a cell takes the nearest place in somewhat
            # denser wiring rather than one farther away
            limit = sites_free.limit
            sites_free.limit = limit * 1.3
            place = sites_free.place(master, x, y, padding)
            sites_free.limit = limit
            relaxed.append(name)
        if place is None:
            sys.exit(f"{name}: no free place with reachable pins near ({x:.1f}, {y:.1f})")
        places.append((name, master) + place)
        width, height = layout.masters[master]["size"]
        return place[0] + width / 2, place[1] + height / 2

    sibling_names = []
    farthest = [0.0]
    flop_centres = {}

    def place_site(name, tree, leaf, sibling, x, y, shared=""):
        """Cells of a flip-flop site: the site's line, with the centre of its flip-flops.
        sibling is the new leaf's cell, or empty for a site on the leaf's own net;
        shared names a new leaf of another site that this one hangs on too."""
        lx, ly = layout.centre(leaf)
        sibling_name = shared
        if sibling and not shared:
            sibling_name = f"eco2_clock_leaf_{len(sibling_names)}"
            sibling_names.append(sibling_name)
            put(sibling_name, sibling, lx, ly)
        elif not shared:
            x, y = lx, ly
        # a new leaf may stand in crowded wiring in the last round, but
        # the flip-flops keep away from it
        sibling_limit = sites_free.limit
        sites_free.limit = min(sibling_limit, wire_limit)
        centres = []
        for role, master in site:
            cx, cy = put(f"{name}_{role}", master, x, y)
            put(f"{name}_{role}_tie", tie_master, cx, cy)
            centres.append((cx, cy))
            if not sibling and not shared:
                farthest[0] = max(farthest[0], abs(cx - lx) + abs(cy - ly))
        flop_centres[name] = centres
        sites_free.limit = sibling_limit
        return [name, tree, leaf.name, sibling_name, sum(c[0] for c in centres) / len(centres),
                sum(c[1] for c in centres) / len(centres)]

    # Flip-flop sites: per tree, beside free-running leaf buffers, so that
    # every flip-flop of the tree has one within reach
    tree_flops = defaultdict(list)
    leaves = defaultdict(dict)
    for cell in flops:
        leaf, tree, sub_gate = layout.clock_path(cell.pins.get("CLK"))
        if tree is None:
            sys.exit(f"{cell.name}: its clock reaches no known root")
        tree_flops[tree].append(cell)
        if sub_gate is None and leaf is not None:
            leaves[tree][leaf.name] = leaf
    # Leaves that clock a register at a port are left alone, since their
    # sinks' arrival is the port's timing
    port_flops = set()
    port_nets = set()
    for port, net in layout.ports.items():
        frontier = [net]
        for _ in range(8):
            following = []
            for each in frontier:
                port_nets.add(each)
                for inst, pin in layout.nets.get(each, []):
                    cell = layout.cells.get(inst)
                    if cell is None:
                        continue
                    if layout.is_flop(cell):
                        port_flops.add(cell.name)
                    elif re.search(r"__(buf|dlygate|dlymetal|clkdlybuf|clkbuf|clkinv|inv)", cell.master) and not CLOCK_PASS_ROOT.match(cell.name):
                        following += [net_of for pin_of, net_of in cell.pins.items() if net_of != each]
            frontier = following
    port_leaves = set()
    for name in port_flops:
        leaf, tree, sub_gate = layout.clock_path(layout.cells[name].pins.get("CLK"))
        if leaf is not None:
            port_leaves.add(leaf.name)
    report.append(f"leaves that clock port registers, left alone: {len(port_leaves)}")

    # New cells keep clear of the wiring between the ports and their
    # registers, so that their wires do not couple onto it (run r21)
    for net in port_nets:
        for _, (x1, y1, x2, y2) in wire_boxes(layout.net_wiring.get(net, ""), layout.scale):
            sites_free.mark(x1 - PORT_KEEP_OFF, y1 - PORT_KEEP_OFF, x2 + PORT_KEEP_OFF, y2 + PORT_KEEP_OFF)
    report.append(f"nets between ports and their registers, kept clear of: {len(port_nets)}")
    port_leaf_cells = defaultdict(dict)
    for tree in leaves:
        for name in port_leaves:
            if name in leaves[tree]:
                port_leaf_cells[tree][name] = leaves[tree].pop(name)

    # Leaves that clock scan lockup latches or SRAM macros alone feed new
    # leaves in the last round only, where no other feeder is left
    def clocks_no_flop(cell):
        return "__dlxtn_" in cell.master or layout.masters[cell.master]["block"]

    no_flop_leaves = defaultdict(dict)
    for cell in layout.cells.values():
        if not clocks_no_flop(cell):
            continue
        for pin in ("GATE_N", "clk0", "clk1"):
            if not cell.pins.get(pin):
                continue
            leaf, tree, sub_gate = layout.clock_path(cell.pins[pin])
            if leaf is None or tree is None or sub_gate is not None:
                continue
            if all(clocks_no_flop(load) for load, _ in layout.loads(leaf.pins.get("X"))):
                no_flop_leaves[tree][leaf.name] = leaf

    # Every leaf net that gains a pin keeps its wiring, so its sinks move
    # only by the load that it gains: the pins, and a stub about as long as
    # the new cells lie from the leaf buffer. A leaf net takes what it gains
    # only where the slow corner's delay table of its buffer gives no more
    # than the budget for all of it.
    all_leaves = [leaf for tree in leaves for leaf in leaves[tree].values()] \
        + [leaf for tree in port_leaf_cells for leaf in port_leaf_cells[tree].values()] \
        + [leaf for tree in no_flop_leaves for leaf in no_flop_leaves[tree].values()]
    clock_masters = {leaf.master for leaf in all_leaves} | {leaf_cell, long_leaf_cell, longest_leaf_cell}
    liberty = read_liberty(arguments.liberty, clock_masters | {master for _, master in site})
    site_load = sum(liberty[master]["pins"]["CLK"] for _, master in site)

    def net_load(net):
        pins = 0.0
        for cell, pin in layout.loads(net):
            pins += liberty.get(cell.master, {"pins": {}})["pins"].get(pin, 2.0)
        spans = [max(x2 - x1, y2 - y1) for _, (x1, y1, x2, y2) in
                 wire_boxes(layout.net_wiring.get(net, ""), layout.scale)]
        return pins + WIRE_CAP * sum(span for span in spans if span > 0.5)

    def gain(added, distance):
        # the stub runs to the new pins and between them, about twice their distance
        return added + WIRE_CAP * 2 * distance

    def leaf_change(leaf, added, planned=None):
        net = leaf.pins.get("X")
        already = gained[net] + (planned or {}).get(net, 0.0)
        return delay_slope(liberty[leaf.master], net_load(net)) * (already + added)

    def site_change(leaf):
        distance = sites_free.room_for(site_masters, *layout.centre(leaf), leaf_distance)
        if distance is None or distance > leaf_distance:
            return None
        return leaf_change(leaf, gain(site_load, distance))

    def child_cell(leaf, x, y, tree=None):
        # a new leaf net longer than SPARE_LONG_LEAF_NET takes the larger
        # buffer, which keeps the clock slew limit at its far end
        lx, ly = layout.centre(leaf)
        length = abs(lx - x) + abs(ly - y)
        if tree in early_trees:
            return long_leaf_cell if length > early_long_leaf_net else leaf_cell
        if length > longest_leaf_net:
            return longest_leaf_cell
        return long_leaf_cell if length > long_leaf_net else leaf_cell

    # A spare on a new leaf is clocked one buffer later than its feeder's
    # sinks, and later still at the end of a long new net. Its arrival at
    # ss is taken as the latest of the feeder's sinks in release 1.1, plus
    # the feeder's own change, plus the new buffer's delay for its net's
    # length, and must stay inside its clock's skew limit from the
    # earliest sink of 1.1.
    arrival = {}
    with open(arguments.arrivals) as table:
        for row in csv.DictReader(table):
            if row["corner"] == "ss":
                arrival[row["pin"].replace("\\", "").rsplit("/", 1)[0]] = float(row["arrival_ns"])
    earliest = defaultdict(lambda: math.inf)
    for tree, cells in tree_flops.items():
        for cell in cells:
            if cell.name in arrival:
                earliest[CLOCK_OF[tree]] = min(earliest[CLOCK_OF[tree]], arrival[cell.name])
    leaf_arrival = {}
    for leaf in all_leaves:
        times = [arrival[cell.name] for cell, _ in layout.loads(leaf.pins.get("X")) if cell.name in arrival]
        if times:
            leaf_arrival[leaf.name] = max(times)

    def spare_arrival(leaf, master, length):
        base, slope = new_leaf_delay[master]
        return leaf_arrival.get(leaf.name, math.inf) + budget / 1000 + base + slope * length

    def routed_length(x1, y1, x2, y2):
        """Expected length of a new net, across and then up, with its way through crowded wiring stretched."""
        length = abs(x2 - x1) + abs(y2 - y1)
        crowded = 0.0
        for step in range(int(length // 10) + 1):
            run = min(length, 10.0 * step)
            across = min(run, abs(x2 - x1))
            if sites_free.crowded(x1 + math.copysign(across, x2 - x1),
                                  y1 + math.copysign(run - across, y2 - y1)) > wire_limit:
                crowded += 10.0
        return length + (detour - 1) * min(crowded, length)

    def in_window(tree, leaf, master, x, y, length=0.0):
        clock = CLOCK_OF[tree]
        expected = spare_arrival(leaf, master, length + routed_length(*layout.centre(leaf), x, y))
        return expected <= earliest[clock] + skew_limit[clock] - skew_margin

    def child_distance(leaf, master):
        x, y = layout.centre(leaf)
        place = sites_free.place(master, x, y, commit=False, farthest=leaf_distance)
        if place is None:
            return None
        width, height = layout.masters[master]["size"]
        return abs(place[0] + width / 2 - x) + abs(place[1] + height / 2 - y)

    def child_change(leaf, master=None, planned=None):
        master = master or leaf_cell
        distance = child_distance(leaf, master)
        if distance is None:
            return None
        return leaf_change(leaf, gain(liberty[master]["pins"]["A"], distance), planned)

    def landed_cover(points, spots):
        """Greedy cover of points by spots, each judged by where a site's flip-flops land there."""
        reached = []
        for x, y, note in spots:
            centres = []
            if sites_free.room_for(site_masters, x, y, leaf_distance, centres) is None:
                continue
            near = {point for point in points
                    if any(abs(point[0] - cx) + abs(point[1] - cy) <= reach for cx, cy in centres)}
            if near:
                reached.append((x, y, note, near))
        chosen = []
        remaining = set(points)
        while remaining:
            best = max(reached, key=lambda item: len(item[3] & remaining), default=None)
            if best is None or not best[3] & remaining:
                break
            chosen.append(best[:3])
            remaining -= best[3]
        return chosen, [point for point in points if point in remaining]

    def feeding_leaves(tree, crowded_round):
        found = list(leaves[tree].values()) + list(port_leaf_cells[tree].values())
        return found + list(no_flop_leaves[tree].values()) if crowded_round else found

    def feeding_limit(port, crowded_round):
        if crowded_round:
            return crowded_limit
        return wire_limit if port else feed_limit

    gained = defaultdict(float)
    site_area = area_of(site)
    site_masters = [(master, tie_master) for _, master in site]
    site_lines = []
    for tree in trees:
        changes = [(site_change(leaf), child_change(leaf)) for leaf in leaves[tree].values()]
        report.append(f"tree {tree}: leaves that can take a site "
                      f"{sum(site is not None and site <= budget for site, _ in changes)},"
                      f" a new leaf {sum(child is not None and child <= budget for _, child in changes)},"
                      f" of {len(changes)}")
        points = [layout.centre(cell) for cell in tree_flops[tree]]
        candidates = []
        for leaf in leaves[tree].values():
            x, y = layout.centre(leaf)
            change = site_change(leaf)
            if change is not None and change <= budget and room_near(used, x, y, 2.5 * site_area) \
                    and sites_free.crowded(x, y) <= sites_free.limit:
                candidates.append((x, y, leaf.name))
        chosen, left = greedy_cover(points, candidates, reach - 15)
        for number, (x, y, leaf) in enumerate(sorted(chosen), 1):
            gained[layout.cells[leaf].pins.get("X")] += gain(site_load,
                                                               sites_free.room_for(site_masters, x, y, leaf_distance))
            site_lines.append(place_site(f"spare_{tree}_{number}", tree, layout.cells[leaf], "", x, y))

        # Flip-flops that no free-running leaf reaches (those of a sub-gate
        # whose own leaves lie far from the root's) get sites of their own,
        # on a new leaf buffer beside the nearest free-running leaf and fed
        # from its net, so that only a short stub joins that net. The cover
        # keeps 15 um of reach for the flip-flops to land beside a site's
        # point; those left beyond reach after all (one of gate 3 at 202 um,
        # run r24) get a second round of sites on a finer grid, judged by
        # where their flip-flops would land.
        built = 0
        next_number = len(chosen) + 1
        for round_number in range(3):
            if round_number:
                centres = [centre for line in site_lines if line[1] == tree for centre in flop_centres[line[0]]]
                left = [(fx, fy) for fx, fy in points
                        if not any(abs(fx - cx) + abs(fy - cy) <= reach for cx, cy in centres)]
                if not left:
                    break
            # A place counts for the cover only where some leaf could feed a
            # new leaf there, within its load, reach and skew budgets
            # The last round lets a leaf in crowded wiring feed a new leaf
            # beside it, where the new leaf's pins can still be reached, for
            # sites that are themselves away from crowded wiring
            crowded_round = round_number == 2
            relax = crowded_limit / wire_limit if crowded_round else 1.0
            feeders = []
            for leaf in feeding_leaves(tree, crowded_round):
                port = leaf.name in port_leaf_cells[tree]
                if sites_free.crowded(*layout.centre(leaf)) > feeding_limit(port, crowded_round):
                    continue
                fits = {}
                sites_free.limit = wire_limit * relax
                for master in (leaf_cell, long_leaf_cell, longest_leaf_cell):
                    change = child_change(leaf, master)
                    fits[master] = change is not None and change <= (port_budget if port else budget)
                sites_free.limit = wire_limit
                if any(fits.values()):
                    feeders.append((leaf, fits))

            def feedable(x, y):
                for leaf, fits in feeders:
                    lx, ly = layout.centre(leaf)
                    if abs(lx - x) + abs(ly - y) > SIBLING_REACH:
                        continue
                    master = child_cell(leaf, x, y, tree)
                    if (fits[master] or (tree in early_trees and fits[long_leaf_cell])) \
                            and routed_length(lx, ly, x, y) <= SIBLING_REACH and in_window(tree, leaf, master, x, y):
                        return True
                return False

            siblings = []
            limit = sites_free.limit
            for _ in ((1.0,) if NEW_LEAVES else ()):
                if not left:
                    break
                step = 1 if round_number else 2
                spots = {((int(px // BIN) + dx + 0.5) * BIN, (int(py // BIN) + dy + 0.5) * BIN)
                         for px, py in left for dx in range(-15, 16, step) for dy in range(-15, 16, step)}
                near = [(x, y, None) for x, y in sorted(spots)
                        if room_near(used, x, y, 3 * site_area, 2) and sites_free.crowded(x, y) <= sites_free.limit
                        and not inside_macro(x, y, macros, 12)
                        and sites_free.room_for(site_masters, x, y, 20) is not None
                        and feedable(x, y)]
                if round_number:
                    more, left = landed_cover(left, near)
                else:
                    more, left = greedy_cover(left, near, reach - 15)
                siblings += [(x, y, relax) for x, y, _ in more]
            # Where the held wiring leaves no place for a flip-flop within reach
            # (the readout's logic of 1.1 is covered in met1 and its clock
            # trunks could not be routed again round a new leaf), the flip-flops
            # go without, and the miss is reported
            sites_free.limit = limit
            if left:
                report.append(f"tree {tree}: {len(left)} flip-flops have no place for a spare within reach")
            # A site on a new leaf: the new leaf goes beside the leaf that
            # feeds it, away from crowded wiring, where that leaf can take its
            # load. A leaf that clocks a port register takes one only within
            # the port budget, since its arrival is the port's timing. In
            # ts_clk and host_clk a new leaf is the larger buffer where its
            # leaf can take it, and a later site within SHARE_LENGTH hangs on
            # it too, which leaves the leaves' load to sites farther off.
            early = tree in early_trees

            def choose(x, y, planned, shared, relax=1.0):
                """('share', new leaf) or ('leaf', leaf, master) for a site at (x, y), or None."""
                sites_free.limit = wire_limit * relax
                try:
                    return choose_feeder(x, y, planned, shared, relax > 1.0)
                finally:
                    sites_free.limit = wire_limit

            def choose_feeder(x, y, planned, shared, crowded_site):
                if early:
                    near = [(abs(sx - x) + abs(sy - y), sibling_name)
                            for sibling_name, (sx, sy, leaf, count, length) in shared.items()
                            if count < SHARE_SITES and length + abs(sx - x) + abs(sy - y) <= SHARE_LENGTH
                            and in_window(tree, leaf, long_leaf_cell, x, y, length)]
                    if near:
                        return ("share", min(near)[1])
                # The feeder may stand in denser wiring than a new cell, since
                # only the short stub to the new leaf's input joins it there
                options = []
                for leaf in feeding_leaves(tree, crowded_site):
                    if leaf.name in port_leaf_cells[tree]:
                        continue
                    if sites_free.crowded(*layout.centre(leaf)) > feeding_limit(False, crowded_site):
                        continue
                    for master in ([long_leaf_cell] if early else []) + [child_cell(leaf, x, y, tree)]:
                        if (child_change(leaf, master, planned) or budget + 1) <= budget:
                            options.append((leaf, master))
                            break
                options += [(leaf, child_cell(leaf, x, y, tree)) for leaf in port_leaf_cells[tree].values()
                            if sites_free.crowded(*layout.centre(leaf)) <= feeding_limit(True, crowded_site)
                            and (child_change(leaf, child_cell(leaf, x, y, tree), planned)
                                 or port_budget + 1) <= port_budget]
                options = [(leaf, master) for leaf, master in options
                           if routed_length(*layout.centre(leaf), x, y) <= SIBLING_REACH
                           and in_window(tree, leaf, master, x, y)]
                if not options:
                    return None
                leaf, master = min(options, key=lambda option: abs(layout.centre(option[0])[0] - x)
                                   + abs(layout.centre(option[0])[1] - y))
                return ("leaf", leaf, master)

            # The order in which the sites take the feeders decides how many
            # are built, since a site may take the load that the only feeder
            # of a later one had to spare: every order is tried, and the one
            # whose sites reach the most flip-flops is kept
            order = sorted(siblings)
            if 1 < len(siblings) <= 6:
                best = None
                for trial in itertools.permutations(order):
                    planned, shared, placed = defaultdict(float), {}, []
                    for x, y, relax in trial:
                        choice = choose(x, y, planned, shared, relax)
                        if choice is None:
                            continue
                        placed.append((x, y))
                        if choice[0] == "share":
                            sx, sy, leaf, count, length = shared[choice[1]]
                            shared[choice[1]] = (sx, sy, leaf, count + 1, length + abs(sx - x) + abs(sy - y))
                        else:
                            _, leaf, master = choice
                            planned[leaf.pins.get("X")] += gain(liberty[master]["pins"]["A"],
                                                                child_distance(leaf, master))
                            if master == long_leaf_cell:
                                lx, ly = layout.centre(leaf)
                                shared[f"trial_{len(shared)}"] = (lx, ly, leaf, 1, abs(lx - x) + abs(ly - y))
                    reached = sum(1 for fx, fy in points
                                  if any(abs(fx - x) + abs(fy - y) <= reach for x, y in placed))
                    if best is None or reached > best[0]:
                        best = (reached, list(trial))
                order = best[1]

            shared_leaves = {}
            next_number += len(order)
            for number, (x, y, relax) in enumerate(order, next_number - len(order)):
                name = f"spare_{tree}_{number}"
                choice = choose(x, y, None, shared_leaves, relax)
                sites_free.limit = limit * relax
                if choice is None:
                    report.append(f"{tree}: no leaf away from crowded wiring within {SIBLING_REACH:g} um,"
                                  f" with load to spare and a spare's clock inside the skew limit,"
                                  f" for a new leaf near ({x:.0f}, {y:.0f})")
                    sites_free.limit = limit
                    continue
                built += 1
                if choice[0] == "share":
                    sibling_name = choice[1]
                    sx, sy, leaf, count, length = shared_leaves[sibling_name]
                    shared_leaves[sibling_name] = (sx, sy, leaf, count + 1, length + abs(sx - x) + abs(sy - y))
                    site_lines.append(place_site(name, tree, leaf, "", x, y, shared=sibling_name))
                    report.append(f"{name}: shares the new leaf {sibling_name}")
                    sites_free.limit = limit
                    continue
                _, parent, master = choice
                gained[parent.pins.get("X")] += gain(liberty[master]["pins"]["A"], child_distance(parent, master))
                line = place_site(name, tree, parent, master, x, y)
                site_lines.append(line)
                expected = spare_arrival(parent, master, routed_length(*layout.centre(parent), line[4], line[5]))
                report.append(f"{name}: new leaf {master.split('__')[-1]} on {parent.name},"
                              f" clock at about {expected:.3f} ns at ss")
                if early and master == long_leaf_cell:
                    sx, sy = next((px + layout.masters[m]["size"][0] / 2, py + layout.masters[m]["size"][1] / 2)
                                  for n, m, px, py, _ in places if n == line[3])
                    shared_leaves[line[3]] = (sx, sy, parent, 1, abs(sx - x) + abs(sy - y))
                sites_free.limit = limit
        report.append(f"tree {tree}: {len(tree_flops[tree])} flip-flops, {len(leaves[tree])} free-running leaves,"
                      f" {len(chosen)} sites on leaves, {built} on new sibling leaves")

    # Flip-flops still beyond reach get a site on a sibling of a leaf: a new
    # leaf beside the leaf, fed from the leaf's parent net, at the tree's own
    # depth. The parent net keeps its wiring and gains a branch from the
    # leaf's input pin (flow/spare_route.tcl). Every leaf on that net then
    # moves by its own gain through its table and by PARENT_FACTOR times the
    # parent's gain through the parent's table, within the same budgets.
    # This round comes after every tree's other sites, which it leaves as
    # they are.
    def parent_change(net, added=0.0):
        driver, _ = layout.driver(net)
        if driver in (None, "PIN") or driver.master not in liberty:
            return None
        return PARENT_FACTOR * delay_slope(liberty[driver.master], net_load(net)) * (gained[net] + added)

    def sibling_fits(tree, leaf, master):
        """The distance of a sibling of master beside leaf, where every leaf on the
        parent net stays within its budget, else None."""
        distance = child_distance(leaf, master)
        if distance is None:
            return None
        net = leaf.pins.get("A")
        moved = parent_change(net, gain(liberty[master]["pins"]["A"], distance))
        if moved is None:
            return None
        for other, _ in layout.loads(net):
            # a sink on the parent net itself moves with the parent alone
            own = leaf_change(other, 0.0) if "X" in other.pins and other.master in liberty else 0.0
            port = other.name in port_leaves or other.name in port_flops
            if own + moved > (port_budget if port else budget):
                return None
        return distance

    def sibling_arrival(leaf, master, length):
        # at the tree's own depth: the leaf's sinks, moved with the parent,
        # and the new leaf net's length
        _, slope = new_leaf_delay[master]
        moved = parent_change(leaf.pins.get("A"), gain(liberty[master]["pins"]["A"], child_distance(leaf, master)))
        return leaf_arrival.get(leaf.name, math.inf) + moved / 1000 + slope * length

    # Siblings keep off the clock input nets, from the clock pins to the
    # clock muxes, and so do their sites
    root_boxes = []
    for port in ("core_clk", "ts_clk", "host_clk", "scan_clk"):
        net = layout.ports.get(port)
        if net is None:
            sys.exit(f"no net on the clock port {port}")
        root_nets = [net] + [cell.pins[pin] for cell, _ in layout.loads(net) if cell.name.startswith("clock_")
                             for pin in cell.pins if layout.direction(cell, pin) == "OUTPUT"]
        for each in root_nets:
            root_boxes += [box for _, box in wire_boxes(layout.net_wiring.get(each, ""), layout.scale)]

    def near_clock_input(x, y):
        return any(x1 - root_keep_off <= x <= x2 + root_keep_off and y1 - root_keep_off <= y <= y2 + root_keep_off
                   for x1, y1, x2, y2 in root_boxes)

    parent_fed = []
    for tree in trees:
        centres = [centre for line in site_lines if line[1] == tree for centre in flop_centres[line[0]]]
        points = [layout.centre(cell) for cell in tree_flops[tree]]
        left = [(fx, fy) for fx, fy in points
                if not any(abs(fx - cx) + abs(fy - cy) <= reach for cx, cy in centres)]
        if not left:
            continue
        clock = CLOCK_OF[tree]
        window = earliest[clock] + skew_limit[clock] - skew_margin
        feeders = []
        for leaf in list(leaves[tree].values()) + list(port_leaf_cells[tree].values()) \
                + list(no_flop_leaves[tree].values()):
            if sites_free.crowded(*layout.centre(leaf)) > feed_limit or near_clock_input(*layout.centre(leaf)):
                continue
            driver, _ = layout.driver(leaf.pins.get("A"))
            if driver in (None, "PIN") or "__clkbuf_" not in driver.master:
                continue
            feeders.append(leaf)

        def sibling_options(x, y):
            options = []
            for leaf in feeders:
                lx, ly = layout.centre(leaf)
                length = routed_length(lx, ly, x, y)
                if abs(lx - x) + abs(ly - y) > SIBLING_REACH or length > SIBLING_REACH:
                    continue
                master = child_cell(leaf, x, y, tree)
                if sibling_fits(tree, leaf, master) is None:
                    continue
                if sibling_arrival(leaf, master, length) > window:
                    continue
                options.append((abs(lx - x) + abs(ly - y), leaf.name, leaf, master))
            return options

        spots = {((int(px // BIN) + dx + 0.5) * BIN, (int(py // BIN) + dy + 0.5) * BIN)
                 for px, py in left for dx in range(-15, 16) for dy in range(-15, 16)}
        near = [(x, y, None) for x, y in sorted(spots)
                if room_near(used, x, y, 3 * site_area, 2) and sites_free.crowded(x, y) <= sites_free.limit
                and not inside_macro(x, y, macros, 12)
                and sites_free.room_for(site_masters, x, y, 20) is not None
                and not near_clock_input(x, y) and sibling_options(x, y)]
        more, still = landed_cover(left, near)
        next_number = 1 + max((int(line[0].rsplit("_", 1)[1]) for line in site_lines if line[1] == tree), default=0)
        for x, y, _ in more:
            options = sibling_options(x, y)
            if not options:
                report.append(f"{tree}: no sibling leaf left for a site near ({x:.0f}, {y:.0f})")
                continue
            _, _, leaf, master = min(options)
            gained[leaf.pins.get("A")] += gain(liberty[master]["pins"]["A"], child_distance(leaf, master))
            name = f"spare_{tree}_{next_number}"
            next_number += 1
            line = place_site(name, tree, leaf, master, x, y)
            site_lines.append(line)
            parent_fed.append(line[3])
            expected = sibling_arrival(leaf, master, routed_length(*layout.centre(leaf), line[4], line[5]))
            report.append(f"{name}: new leaf {master.split('__')[-1]} beside {leaf.name}, a sibling on its parent"
                          f" net, clock at about {expected:.3f} ns at ss")
        report.append(f"tree {tree}: {len(more)} sites on siblings of leaves, {len(still)} flip-flops still beyond reach")

    # Scan: each site's flip-flops go ahead of the nearest flip-flop of their
    # clock in a chain that stays no longer than the longest of 1.1. The
    # core_clk trees are balanced together and 1.0 stitched across them
    # without lockup latches, so a flip-flop of another core_clk tree may
    # take the place, at a cost of TREE_PENALTY um. A clock whose every
    # chain is full (host_clk sits in one chain), or whose own flip-flops
    # nearby take their scan input from a logic net (ts_clk's, but for the
    # chains' first flip-flops), enters a core_clk chain as one run, behind
    # a lockup latch on its own clock, since its tree is earlier than
    # core_clk's and the next flip-flop would miss hold.
    chains = trace_chains(layout)
    chain_of = {name: chain for chain, order in chains.items() for name in order}
    longest = max(len(order) for order in chains.values())
    added = Counter()
    flop_tree = {}
    for tree, cells in tree_flops.items():
        for cell in cells:
            flop_tree[cell.name] = tree
    per_site = len(site)

    def nearest_place(x, y, size, usable, cut=False):
        # the shortest hop, always away from crowded wiring, where the
        # router found no way for the new wires (run r21)
        for hop, strict in ((HOP_REACH, True), (2 * HOP_REACH, True), (4 * HOP_REACH, True)):
            best = nearest_within(x, y, size, usable, hop, strict)
            if best is None and cut:
                best = nearest_within(x, y, size, usable, hop, strict, cut=True)
            if best:
                return best
        return None

    def crowded_path(x1, y1, x2, y2, limit=HOP_PATH_LIMIT):
        """Whether the path across, then up, from (x1, y1) to (x2, y2) meets wiring over limit."""
        length = abs(x2 - x1) + abs(y2 - y1)
        for step in range(int(length // 10) + 1):
            run = min(length, 10.0 * step)
            across = min(run, abs(x2 - x1))
            if sites_free.crowded(x1 + math.copysign(across, x2 - x1),
                                  y1 + math.copysign(run - across, y2 - y1)) > limit:
                return True
        return False

    def nearest_within(x, y, size, usable, hop_reach, strict, cut=False, off_macros=False):
        best = None
        for cell in flops:
            # one site or run ahead of a flip-flop, so that every new scan
            # wire runs between the places it was planned for
            if cell.name not in chain_of or cell.name in taken_ahead or not usable(cell):
                continue
            chain = chain_of[cell.name]
            if len(chains[chain]) + added[chain] + size > longest:
                continue
            # a chain's first flip-flop keeps its scan input, whose port
            # timing follows that flip-flop's clock
            if chains[chain][0] == cell.name:
                continue
            # The new wires run from the driver of the flip-flop's scan input
            # to the site, and from the site to the flip-flop, and neither end
            # may sit in crowded wiring
            cx, cy = layout.centre(cell)
            driver, _ = layout.driver(cell.pins["SCD"])
            if driver is None or driver == "PIN":
                continue
            # a synchroniser's first stage feeds its second stage alone
            source = driver
            while not layout.is_flop(source) and "A" in source.pins:
                source, _ = layout.driver(source.pins["A"])
                if source in (None, "PIN"):
                    break
            if source not in (None, "PIN") and ".meta" in source.name:
                continue
            dx, dy = layout.centre(driver)
            # A logic net that also feeds the next scan input is cut only in
            # the trees of SPARE_CUT_TREES: routed again under the logic's
            # own load, such nets ran along the scan-enable tree and a scan
            # input's port net and moved their timing by up to 7 ps (run
            # r21). ts_clk's chains hold no other place, since every scan
            # input there shares its net with the FIFO's read multiplexers.
            # The net must come straight from a register, off the port
            # paths, whose wiring is now held with room beside it.
            if len(layout.nets[cell.pins["SCD"]]) > 2:
                if not cut or not layout.is_flop(driver) or cell.pins["SCD"] in port_nets:
                    continue
                # every pin of the cut net is routed again, so none may sit
                # in crowded wiring
                if any(sites_free.crowded(*layout.centre(load)) > sites_free.limit
                       for load, _ in layout.loads(cell.pins["SCD"])):
                    continue
            if strict and (sites_free.crowded(cx, cy) > sites_free.limit
                           or sites_free.crowded(dx, dy) > sites_free.limit):
                continue
            if abs(cx - x) + abs(cy - y) > hop_reach or abs(dx - x) + abs(dy - y) > hop_reach:
                continue
            # a buffered hop keeps out of crowded wiring all along, where
            # its buffers found no room for their wires (run r21), and for a
            # sibling's site off the macros too, where the way across and
            # then up from a strip crossed a macro row (r30)
            cost = abs(cx - x) + abs(cy - y) + abs(dx - x) + abs(dy - y)
            if off_macros and hop_reach > 4 * HOP_REACH:
                paths = (leg_path(dx, dy, x, y), leg_path(x, y, cx, cy))
                if None in paths:
                    continue
                cost = sum(path_length(path) for path in paths)
            elif hop_reach > 4 * HOP_REACH and (crowded_path(dx, dy, x, y) or crowded_path(x, y, cx, cy)):
                continue
            cost += TREE_PENALTY if flop_tree[cell.name] != tree else 0
            if best is None or cost < best[0]:
                best = (cost, cell.name, chain)
        return best

    # Sites with the fewest chains in reach choose first, so that a chain
    # with room is not filled by sites that have others
    def chains_in_reach(line):
        name, tree, leaf, sibling, x, y = line[:6]
        found = set()
        for cell in flops:
            if cell.name not in chain_of or CLOCK_OF[flop_tree[cell.name]] != CLOCK_OF[tree]:
                continue
            driver, _ = layout.driver(cell.pins["SCD"])
            if driver is None or driver == "PIN":
                continue
            cx, cy = layout.centre(cell)
            dx, dy = layout.centre(driver)
            if max(abs(cx - x) + abs(cy - y), abs(dx - x) + abs(dy - y)) <= 4 * HOP_REACH:
                found.add(chain_of[cell.name])
        return len(found)

    hop_names = []
    hold_names = []
    taken_ahead = set()

    # Gaps between neighbouring macros of a row, where a scan leg from an
    # outer strip can pass to the trunk
    channels = sorted({(right + left) / 2 for lx1, ly1, right, ly2 in macros for left, ry1, rx2, ry2 in macros
                       if 0 < left - right <= 200 and min(ly2, ry2) > max(ly1, ry1)})

    def path_length(path):
        return sum(abs(bx - ax) + abs(by - ay) for (ax, ay), (bx, by) in zip(path, path[1:]))

    def path_points(path, runs):
        """Points at the given distances along a path of corners."""
        points = []
        for run in runs:
            for (ax, ay), (bx, by) in zip(path, path[1:]):
                step = abs(bx - ax) + abs(by - ay)
                if run <= step:
                    points.append((ax + math.copysign(min(run, abs(bx - ax)), bx - ax),
                                   ay + math.copysign(max(0.0, run - abs(bx - ax)), by - ay)))
                    break
                run -= step
        return points

    def hop_runs(length):
        runs = [HOP_START]
        while runs[-1] + HOP_STEP < length - HOP_START:
            runs.append(runs[-1] + HOP_STEP)
        return runs

    def leg_path(x1, y1, x2, y2):
        """The shortest way for a buffered scan leg, across then up, up then
        across, or across to a channel between macros, along it and across
        again, whose buffers keep off the macros and out of crowded wiring;
        None where there is none."""
        options = [[(x1, y1), (x2, y1), (x2, y2)], [(x1, y1), (x1, y2), (x2, y2)]]
        options += [[(x1, y1), (channel, y1), (channel, y2), (x2, y2)] for channel in channels]
        best = None
        for path in options:
            length = path_length(path)
            if best is not None and length >= path_length(best):
                continue
            if length <= 4 * HOP_REACH:
                return path
            probes = path_points(path, [10.0 * step for step in range(int(length // 10) + 1)])
            if any(sites_free.crowded(px, py) > HOP_PATH_LIMIT for px, py in probes):
                continue
            if any(inside_macro(px, py, macros, 0) for px, py in path_points(path, hop_runs(length))):
                continue
            best = path
        return best

    def hop_buffers(x, y, ahead, off_macros=False):
        """Buffers on the scan wires from the driver of ahead's scan input to the site, and on to ahead."""
        cell = layout.cells[ahead]
        driver, _ = layout.driver(cell.pins["SCD"])
        legs = []
        for leg, ((x1, y1), (x2, y2)) in enumerate(((layout.centre(driver), (x, y)), ((x, y), layout.centre(cell)))):
            length = abs(x2 - x1) + abs(y2 - y1)
            path = [(x1, y1), (x2, y1), (x2, y2)]
            if off_macros and length > 4 * HOP_REACH:
                path = leg_path(x1, y1, x2, y2)
                length = path_length(path)
            # a leg that a spare's output reaches takes none; a longer one
            # takes the first beside its driver and then one every HOP_STEP
            runs = []
            if length > 4 * HOP_REACH:
                runs = hop_runs(length)
            # A leg of half that length through crowded wiring takes the
            # first alone: the router's detours there made a spare's output
            # of 297 um into 558 um, at 0.84 ns of slew against 0.75, and a
            # second buffer near the far end shorted (run r23); a hold
            # buffer of 1.1 drove 296 um as 757 um and 2.5 ns (run r27)
            elif length > 2 * HOP_REACH and crowded_path(x1, y1, x2, y2, sites_free.limit):
                runs = [HOP_START]
            names = []
            for px, py in path_points(path, runs):
                name = f"scan_hop_spare_{len(hop_names)}"
                hop_names.append(name)
                put(name, HOP_BUFFER, px, py)
                names.append(name)
            legs.append(names)
        return legs

    runs = defaultdict(list)
    unchained = []
    # Sites on siblings of leaves come last, so that they take no chain's
    # room from the sites of the earlier rounds: two in the outer strips
    # took the last places of chains 3 and 5, and three central sites went
    # without (run r30)
    sibling_sites = set(parent_fed)
    for line in sorted(site_lines, key=lambda line: (line[3] in sibling_sites, chains_in_reach(line))):
        name, tree, leaf, sibling, x, y = line
        detoured = False
        best = nearest_place(x, y, per_site, lambda cell: CLOCK_OF[flop_tree[cell.name]] == CLOCK_OF[tree],
                             tree in cut_trees)
        if best is None:
            # No flip-flop of its clock within a short hop in a chain with
            # room: the site goes ahead of the nearest one at any distance,
            # with buffers on the new scan wires at most HOP_STEP apart
            best = nearest_within(x, y, per_site, lambda cell: CLOCK_OF[flop_tree[cell.name]] == CLOCK_OF[tree],
                                  math.inf, True, off_macros=line[3] in sibling_sites)
            # then by the ways that a sibling site's hops may take
            if best is None and line[3] not in sibling_sites:
                best = nearest_within(x, y, per_site, lambda cell: CLOCK_OF[flop_tree[cell.name]] == CLOCK_OF[tree],
                                      math.inf, True, off_macros=True)
                detoured = best is not None
            if best is None and CLOCK_OF[tree] == "core_clk":
                unchained.append(line)
                continue
        if best is None:
            runs[tree].append(line)
            continue
        hops = hop_buffers(x, y, best[1], line[3] in sibling_sites or detoured)
        cost, ahead, chain = best
        added[chain] += per_site
        taken_ahead.add(ahead)
        # A site that takes a logic net's scan input is clocked a buffer
        # later than the register that drives that net (ts_clk's storage,
        # under its gate), so its scan input takes a delay cell beside it
        # against hold at ff in shift
        if len(layout.nets[layout.cells[ahead].pins["SCD"]]) > 2:
            hold_name = f"scan_hold_spare_{len(hold_names)}"
            hold_names.append(hold_name)
            put(hold_name, hold_cell, x, y)
            hops = (hops[0] + [hold_name], hops[1])
        line += [ahead, 0, *hops]
        report.append(f"{name}: {sibling + ' beside ' if sibling else ''}leaf {leaf}, chain {chain} ahead of {ahead}"
                      + (" on a cut logic net" if len(layout.nets[layout.cells[ahead].pins["SCD"]]) > 2 else "")
                      + (f", {len(hops[0]) + len(hops[1])} scan buffers" if hops[0] or hops[1] else ""))
    # A tree's sites go as one run where one hop reaches them all, else
    # each site as a run of its own with its own lockup latch
    groups = []
    for tree, lines in runs.items():
        x = sum(line[4] for line in lines) / len(lines)
        y = sum(line[5] for line in lines) / len(lines)
        best = nearest_place(x, y, per_site * len(lines), lambda cell: CLOCK_OF[flop_tree[cell.name]] == "core_clk")
        if best is not None:
            groups.append((lines, best))
            added[best[2]] += per_site * len(lines)
            taken_ahead.add(best[1])
            continue
        for line in lines:
            best = nearest_place(line[4], line[5], per_site, lambda cell: CLOCK_OF[flop_tree[cell.name]] == "core_clk")
            if best is None:
                unchained.append(line)
            else:
                groups.append(([line], best))
                added[best[2]] += per_site
                taken_ahead.add(best[1])
    for lines, (cost, ahead, chain) in groups:
        # the run ends at the site nearest the flip-flop that it goes ahead of
        ax, ay = layout.centre(layout.cells[ahead])
        lines.sort(key=lambda line: -(abs(line[4] - ax) + abs(line[5] - ay)))
        for index, line in enumerate(lines):
            line += [ahead, int(index == len(lines) - 1), [], []]
            report.append(f"{line[0]}: leaf {line[2]}, chain {chain} ahead of {ahead}"
                          + (", then a lockup latch" if index == len(lines) - 1 else ""))
    for chain in sorted(chains):
        report.append(f"chain {chain}: {len(chains[chain])} flip-flops, {added[chain]} spares")

    # The chain report of 1.1 with the new lengths, for the scan-shift check
    lines = []
    for line in Path(arguments.chains).read_text().splitlines():
        match = re.match(r"^chain (\d+)\s+(\d+)( flip-flops.*)$", line)
        if match:
            chain = int(match[1])
            line = f"chain {chain}  {int(match[2]) + added[chain]:4d}{match[3]}"
        lines.append(line)
    Path(arguments.chain_report).write_text("\n".join(lines) + "\n")

    for line in unchained:
        report.append(f"{line[0]}: no flip-flop that it may go ahead of within {4 * HOP_REACH:g} um in a chain"
                      f" with room; the site is not built")
        site_lines.remove(line)
        for role, master in site:
            for name in (f"{line[0]}_{role}", f"{line[0]}_{role}_tie"):
                places[:] = [place for place in places if place[0] != name]
        if line[3] and not any(other[3] == line[3] for other in site_lines):
            places[:] = [place for place in places if place[0] != line[3]]
    in_runs = {id(line) for lines, _ in groups for line in lines}
    ordered = [line for line in site_lines if id(line) not in in_runs]
    for lines, _ in groups:
        ordered += lines
    lockup_count = 0
    site_entries = []
    for name, tree, leaf, sibling_name, x, y, ahead, lockup, hops_in, hops_out in ordered:
        lockup_name = ""
        if lockup:
            lockup_name = f"scan_lockup_spare_{lockup_count}"
            lockup_count += 1
            # beside the flip-flop that it feeds, since a latch drives less
            # than the spare's flip-flop
            put(lockup_name, "sky130_fd_sc_hd__dlxtn_1", *layout.centre(layout.cells[ahead]))
        site_entries.append((name, tree, leaf, sibling_name, ahead, lockup_name, hops_in, hops_out))
    report.append(f"spare flip-flops on existing leaves: farthest {farthest[0]:.1f} um from their leaf buffer")

    # New logic of the sites (scan-hop buffers, delay cells, lockup latches)
    # that no cluster reaches gets a cluster of its own
    cluster_points = [(x, y) for _, x, y in cluster_lines]
    far = [(x + layout.masters[master]["size"][0] / 2, y + layout.masters[master]["size"][1] / 2)
           for name, master, x, y, _ in places if name.startswith(("scan_hop_", "scan_hold_", "scan_lockup_"))]
    far = [(x, y) for x, y in far
           if min(abs(x - cx) + abs(y - cy) for cx, cy in cluster_points) > reach - 20]
    if far:
        # a cluster for one or two cells spreads little, so it may stand
        # nearer the limit than the first ones
        more, left = greedy_cover(far, candidates + channel, reach - 5)
        # then in somewhat denser wiring, as the cells of a crowded place do
        if left:
            spots = {((int(px // BIN) + dx + 0.5) * BIN, (int(py // BIN) + dy + 0.5) * BIN)
                     for px, py in left for dx in range(-19, 20) for dy in range(-19, 20)}
            denser = [(x, y, None) for x, y in sorted(spots)
                      if not inside_macro(x, y, macros, 12) and room_near(used, x, y, 3 * cluster_area)
                      and sites_free.crowded(x, y) <= 1.3 * sites_free.limit]
            extra, left = greedy_cover(left, denser, reach - 5)
            more += extra
        for x, y in left:
            report.append(f"scan cell of a site at ({x:.0f}, {y:.0f}): no place with room for a cluster within reach")
        for x, y, _ in sorted(more, key=lambda item: (item[0], item[1])):
            region = region_of(x, y)
            numbered[region] += 1
            cluster_lines.append((f"spare_{region}_{numbered[region]}", x, y))
        report.append(f"gate clusters added for scan cells of the sites: {len(more)}")

    largest = 0.0
    for name, x, y in cluster_lines:
        for role, master in sorted(cluster, key=lambda item: -layout.masters[item[1]]["size"][0]):
            cx, cy = put(f"{name}_{role}", master, x, y)
            largest = max(largest, abs(cx - x) + abs(cy - y))
    report.append(f"gate cluster cells: farthest {largest:.1f} um from their cluster's point")
    report.append(f"cells placed in denser wiring for want of room: {len(relaxed)} {' '.join(relaxed)}".rstrip())

    gates = len(cluster_lines) * len([role for role, master in cluster if not re.search(r"conb|diode", master)])
    report.insert(0, f"gate clusters: {len(cluster_lines)}, {gates} spare gates,"
                     f" {100.0 * gates / len(logic):.2f}% of {len(logic)} logic cells")
    report.insert(1, f"flip-flop sites: {len(site_lines)}")

    dbu = layout.scale
    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# Written by scripts/spare_plan.py from {arguments.def_path}\n")
        tcl.write("set spare_places {\n")
        for name, master, x, y, orient in places:
            tcl.write(f"  {{{name} {master} {round(x * dbu)} {round(y * dbu)} {orient}}}\n")
        tcl.write("}\nset spare_clusters {\n")
        for name, x, y in cluster_lines:
            tcl.write(f"  {name}\n")
        tcl.write("}\nset spare_sites {\n")
        for name, tree, leaf, sibling_name, ahead, lockup_name, hops_in, hops_out in site_entries:
            tcl.write(f"  {{{name} {tree} {{{escape(leaf)}}} {{{sibling_name}}} {{{escape(ahead)}}} {{{lockup_name}}}"
                      f" {{{' '.join(hops_in)}}} {{{' '.join(hops_out)}}}}}\n")
        tcl.write("}\n")
        tcl.write("set spare_sibling_leaves {\n")
        for name in parent_fed:
            if any(place[0] == name for place in places):
                tcl.write(f"  {name}\n")
        tcl.write("}\n")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
