#!/usr/bin/env python3
"""List of the spare cells of a routed DEF, for the chip team's metal-only changes."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import Layout, read_settings  # noqa: E402
from spare_plan import unit_of  # noqa: E402

NAME = re.compile(r"^spare_([a-z0-9]+)_(\d+)_(\w+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    trees = read_settings(arguments.settings)["SPARE_TREES"].split()
    layout = Layout(arguments.def_path, arguments.lef)

    # Region: the unit that owns most flip-flops within 100 um
    units = []
    for cell in layout.cells.values():
        if layout.is_flop(cell) and not cell.name.startswith("spare_") and unit_of(cell.name):
            units.append((layout.centre(cell), unit_of(cell.name)))

    def region_of(cell):
        x, y = layout.centre(cell)
        votes = {}
        for (ux, uy), unit in units:
            if abs(ux - x) + abs(uy - y) <= 100:
                votes[unit] = votes.get(unit, 0) + 1
        return max(votes, key=votes.get) if votes else "-"

    rows = []
    for cell in sorted(layout.cells.values(), key=lambda cell: cell.name):
        match = NAME.match(cell.name)
        if not match:
            continue
        region, group, role = match.groups()
        tree = "-"
        if layout.is_flop(cell):
            leaf, tree, sub_gate = layout.clock_path(cell.pins.get("CLK"))
            if tree is None:
                sys.exit(f"{cell.name}: its clock reaches no known root")
        kind = ("flip-flop" if layout.is_flop(cell) else "tie" if "__conb_" in cell.master
                else "diode" if "__diode_" in cell.master else "gate")
        rows.append({"instance": cell.name, "cell": cell.master, "kind": kind,
                     "x_um": f"{cell.x:.3f}", "y_um": f"{cell.y:.3f}", "orientation": cell.orient,
                     "group": f"spare_{region}_{group}", "region": region if region not in trees else region_of(cell),
                     "tree": tree})
    if not rows:
        sys.exit("the layout has no spare cells")
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"{len(rows)} spare cells listed in {arguments.output}")


if __name__ == "__main__":
    main()
