#!/usr/bin/env python3
"""Places for the new cells of an ECO whose changed nets are routed with the
other nets' wiring held.

A new cell that the legalizer put under held met1 has pins that the router
cannot reach, so each new cell takes the nearest free site from which every
signal pin can be reached, by the rules of the spare plan. Writes the moves
as a Tcl list for the layout tool.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import Layout, read_settings, unescape  # noqa: E402
from spare_plan import Sites  # noqa: E402

# Furthest move of a new cell (um), and the largest share of the tracks that
# the held wiring may take where it goes
FARTHEST = 150.0
WIRE_LIMIT = 0.8
ORIENTS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF with the held wiring")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings, for the macro halo")
    parser.add_argument("--added", required=True, help="names of the ECO's new cells, one a line")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    layout = Layout(arguments.def_path, arguments.lef, wiring=True)
    added = [unescape(name) for name in Path(arguments.added).read_text().split()]
    added = [name for name in added if name in layout.cells]
    if not added:
        sys.exit("fix_sites: no new cell of the list is in the layout")

    # The new cells leave the layout, so that their own sites and metal do
    # not count as taken, and go back one by one, largest first
    new = {name: layout.cells.pop(name) for name in added}
    sites = Sites(layout, float(read_settings(arguments.config)["MACRO_HALO"]), WIRE_LIMIT)
    reach_rows = int(FARTHEST / sites.height) + 1
    reach_sites = int(FARTHEST / sites.step) + 1
    offsets = [(rows, steps) for rows in range(-reach_rows, reach_rows + 1)
               for steps in range(-reach_sites, reach_sites + 1)]
    sites.offsets = sorted(offsets, key=lambda item: abs(item[0]) * sites.height + abs(item[1]) * sites.step)
    order = sorted(new.values(), key=lambda cell: (-layout.masters[cell.master]["size"][0], cell.name))

    lines = []
    report = []
    moved = 0
    for cell in order:
        # a free site on each side where there is room
        for padding in (1, 0):
            place = sites.place(cell.master, cell.x, cell.y, padding=padding, farthest=FARTHEST)
            if place is not None:
                break
        if place is None:
            sys.exit(f"fix_sites: no site within {FARTHEST} um of {cell.name} has its pins clear of the held wiring")
        x, y, orient = place
        distance = abs(x - cell.x) + abs(y - cell.y)
        if distance > 1e-6 or orient != cell.orient:
            moved += 1
            report.append(f"{cell.name} ({cell.master}): ({cell.x:.2f}, {cell.y:.2f}) to ({x:.2f}, {y:.2f}), "
                          f"{distance:.2f} um")
        lines.append(f"  {{{{{cell.name}}} {x:.3f} {y:.3f} {ORIENTS[orient]}}}")

    Path(arguments.tcl).write_text("# written by scripts/fix_sites.py\nset fix_sites {\n" + "\n".join(lines) + "\n}\n")
    report.insert(0, f"new cells: {len(order)}, moved to reach their pins: {moved}")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print(report[0])


if __name__ == "__main__":
    main()
