#!/usr/bin/env python3
"""Hold the release 1.2 layout to its spare-cell plan."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout_def import FLOP, Layout, read_settings, scan_chains, unescape

SPARE = re.compile(r"^spare_([a-z][a-z0-9]*)_(\d+)_(\w+)$")
TIE = re.compile(r"__conb_\d+$")
DIODE = re.compile(r"__diode_\d+$")
ASYNC_PINS = ("RESET_B", "SET_B")
SHOWN = 4


def role_cells(settings, name):
    words = settings[name].split()
    if not words or len(words) % 2:
        raise ValueError(f"{name} must list role and cell pairs")
    return dict(zip(words[0::2], words[1::2]))


def only_role(roles, pattern, name):
    found = [role for role, cell in roles.items() if pattern.search(cell)]
    if len(found) != 1:
        raise ValueError(f"{name} must have exactly one tie cell")
    return found[0]


def read_dont_touch(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.add(unescape(line))
    return names


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def listing(names):
    names = sorted(names)
    shown = ", ".join(names[:SHOWN])
    return shown + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


class Checks:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:24s} {detail}")
        self.failed += not passed

    def every(self, name, subjects, faults, noun, note=""):
        """One line for a rule that every subject must keep, with the faults that break it."""
        note = f", {note}" if note else ""
        if not subjects:
            self.item(name, False, f"no {noun} to check")
        elif faults:
            count = f"{len(faults)} fault" + ("s" if len(faults) > 1 else "")
            self.item(name, False, f"{len(subjects)} {noun}{note}, {count}: {listing(faults)}")
        else:
            self.item(name, True, f"{len(subjects)} {noun}{note}")


class Group:
    """A gate cluster or flip-flop site: its cells by role."""

    def __init__(self, place, members):
        self.place = place
        self.members = members

    def pins(self):
        return {(cell.name, pin) for cell in self.members.values() for pin in cell.pins}


def tie_fault(layout, group, tie_role, allowed, net):
    """Why a pin's net is not driven by the group's own tie through one of the allowed pins, or None."""
    tie = group.members.get(tie_role)
    if net is None:
        return "open"
    driver, pin = layout.driver(net)
    if tie is None or driver is not tie or pin not in allowed:
        return f"on {net}"
    return None


def tie_strays(layout, group, tie_role):
    """Pins outside the group that hang on the group's tie nets."""
    tie = group.members.get(tie_role)
    if tie is None:
        return []
    own = group.pins()
    return [f"{inst}/{pin}" for net in tie.pins.values() for inst, pin in layout.nets.get(net, [])
            if (inst, pin) not in own]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout with spares")
    parser.add_argument("--before", required=True, help="routed DEF of release 1.1")
    parser.add_argument("--settings", required=True, help="the spare plan (make include)")
    parser.add_argument("--dont-touch", required=True, help="instance names held by the layout stage")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--list", help="the hand-off's spare-cell list: only it is held to the layout")
    args = parser.parse_args()

    checks = Checks()
    try:
        run(args, checks)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        checks.item("readable inputs", False, f"{type(error).__name__}: {error}")
    print("FAIL" if checks.failed else "PASS")
    return 1 if checks.failed else 0


def run(args, checks):
    settings = read_settings(args.settings)
    cluster_roles = role_cells(settings, "SPARE_CLUSTER")
    site_roles = role_cells(settings, "SPARE_FLOP_SITE")
    trees = settings["SPARE_TREES"].split()
    reach = float(settings["SPARE_REACH"])
    leaf_distance = float(settings["SPARE_LEAF_DISTANCE"])
    share_low, share_high = map(float, settings["SPARE_SHARE"].split())
    cluster_tie = only_role(cluster_roles, TIE, "SPARE_CLUSTER")
    diodes = [role for role, cell in cluster_roles.items() if DIODE.search(cell)]
    gates = [role for role in cluster_roles if role != cluster_tie and role not in diodes]
    site_flops = [role for role, cell in site_roles.items() if FLOP.match(cell)]

    # A site shares one tie, or with SPARE_FLOP_TIE each flip-flop has its own (<role>_tie)
    if "SPARE_FLOP_TIE" in settings:
        tie_of = {role: f"{role}_tie" for role in site_flops}
        site_roles.update({tie: settings["SPARE_FLOP_TIE"] for tie in tie_of.values()})
    else:
        tie_of = dict.fromkeys(site_flops, only_role(site_roles, TIE, "SPARE_FLOP_SITE"))
    if not trees or not gates or not site_flops:
        raise ValueError(f"{args.settings} names no trees, gates or flip-flops")

    layout = Layout(args.layout, args.lef)

    # Spares by name: a group on a tree with flip-flop site roles alone is a site
    groups = defaultdict(dict)
    strays = []
    for cell in layout.cells.values():
        if not cell.name.startswith("spare_"):
            continue
        match = SPARE.match(cell.name)
        if match:
            groups[f"spare_{match[1]}_{match[2]}"][match[3]] = cell
        else:
            strays.append(cell.name)
    clusters = {}
    sites = {}
    for prefix, members in groups.items():
        place = SPARE.match(next(iter(members.values())).name)[1]
        is_site = place in trees and members.keys() <= site_roles.keys()
        roles = site_roles if is_site else cluster_roles
        (sites if is_site else clusters)[prefix] = Group(place, members)
        strays += [cell.name for role, cell in members.items() if role not in roles]
    spares = {cell.name for members in groups.values() for cell in members.values()} | set(strays)
    if args.list:
        check_list(args, checks, layout, spares)
        return
    checks.item("spare names", bool(spares) and not strays,
                f"{len(spares)} spares in {len(clusters)} clusters and {len(sites)} flip-flop sites"
                + (f", unknown names or roles: {listing(strays)}" if strays else ""))

    try:
        dont_touch = read_dont_touch(args.dont_touch)
    except OSError as error:
        dont_touch = None
        checks.item("dont_touch file", False, f"cannot read it: {error.strerror}")
    else:
        unknown = sorted(dont_touch - layout.cells.keys())
        checks.item("dont_touch file", bool(dont_touch) and not unknown,
                    f"{len(dont_touch)} names" + (f", not in the layout: {listing(unknown)}" if unknown else ""))

    # Gate clusters
    faults = defaultdict(list)
    for prefix, group in sorted(clusters.items()):
        wrong = [role for role, cell in cluster_roles.items()
                 if role not in group.members or group.members[role].master != cell]
        if wrong:
            faults["cells"].append(f"{prefix} ({' '.join(wrong)})")
        for role in gates:
            cell = group.members.get(role)
            if cell is None:
                continue
            for pin, direction in layout.masters[cell.master]["pins"].items():
                if direction == "INPUT":
                    why = tie_fault(layout, group, cluster_tie, ("LO", "HI"), cell.pins.get(pin))
                    if why:
                        faults["inputs"].append(f"{cell.name}/{pin} {why}")
                elif direction == "OUTPUT" and pin in cell.pins:
                    others = [p for p in layout.nets[cell.pins[pin]] if p != (cell.name, pin)]
                    if others:
                        faults["outputs"].append(f"{cell.name}/{pin} drives {len(others)} pins")
        faults["tie loads"] += tie_strays(layout, group, cluster_tie)
        for role in diodes:
            cell = group.members.get(role)
            if cell is not None and cell.pins:
                faults["diodes"].append(f"{cell.name} on {', '.join(cell.pins.values())}")
        if dont_touch is not None:
            faults["dont_touch"] += [cell.name for cell in group.members.values() if cell.name not in dont_touch]
    checks.every("cluster cells", clusters, faults["cells"], "clusters")
    checks.every("cluster inputs tied", clusters, faults["inputs"], "clusters")
    checks.every("cluster outputs free", clusters, faults["outputs"], "clusters")
    checks.every("cluster tie loads", clusters, faults["tie loads"], "clusters")
    checks.every("cluster diodes free", clusters, faults["diodes"], "clusters")
    if dont_touch is None:
        checks.item("cluster dont_touch", False, "no dont_touch file")
    else:
        checks.every("cluster dont_touch", clusters, faults["dont_touch"], "clusters")

    # Flip-flop sites
    chains = scan_chains(layout)
    chained = {name for flops, end in chains.values() for name in flops}
    spare_flops = []
    spares_by_tree = defaultdict(list)
    leaf_worst = 0.0
    faults = defaultdict(list)
    for prefix, group in sorted(sites.items()):
        wrong = [role for role, cell in site_roles.items()
                 if role not in group.members or group.members[role].master != cell]
        if wrong:
            faults["cells"].append(f"{prefix} ({' '.join(wrong)})")
        for tie in set(tie_of.values()):
            faults["tie loads"] += tie_strays(layout, group, tie)
        for role in site_flops:
            cell = group.members.get(role)
            if cell is None:
                continue
            spare_flops.append(cell)
            spares_by_tree[group.place].append(layout.centre(cell))
            why = tie_fault(layout, group, tie_of[role], ("LO", "HI"), cell.pins.get("D"))
            if why:
                faults["data"].append(f"{cell.name}/D {why}")
            for pin in ASYNC_PINS:
                if pin in layout.masters[cell.master]["pins"]:
                    why = tie_fault(layout, group, tie_of[role], ("HI",), cell.pins.get(pin))
                    if why:
                        faults["async"].append(f"{cell.name}/{pin} {why}")
            leaf, tree, sub_gate = layout.clock_path(cell.pins.get("CLK"))
            if tree != group.place or sub_gate:
                faults["clock"].append(f"{cell.name} on {tree}" + (f" under {sub_gate}" if sub_gate else ""))
            if leaf is None:
                faults["leaf"].append(f"{cell.name} has no leaf buffer")
            elif leaf.name.startswith("eco2_clock_leaf_"):
                # a new leaf sits beside the leaf buffer of 1.1 that feeds
                # it, or beside a leaf of 1.1 on the same net, its sibling
                feeder, _ = layout.driver(leaf.pins.get("A"))
                if feeder is None or feeder == "PIN" or feeder.name.startswith("eco2_"):
                    faults["leaf"].append(f"{leaf.name} is fed by no clock buffer of 1.1")
                else:
                    beside = [feeder] + [other for other, _ in layout.loads(leaf.pins.get("A"))
                                         if other.name.startswith("clkbuf_leaf_")]
                    near = min(beside, key=lambda other: distance(layout.centre(leaf), layout.centre(other)))
                    if distance(layout.centre(leaf), layout.centre(near)) > leaf_distance:
                        faults["leaf"].append(f"{leaf.name} {distance(layout.centre(leaf), layout.centre(near)):.1f}"
                                              f" um from {near.name}, the nearest leaf on its net")
            else:
                gap = distance(layout.centre(cell), layout.centre(leaf))
                leaf_worst = max(leaf_worst, gap)
                if gap > leaf_distance:
                    faults["leaf"].append(f"{cell.name} {gap:.1f} um from {leaf.name}")
            if dont_touch is not None and cell.name in dont_touch:
                faults["dont_touch"].append(cell.name)
            # scan enable is tied high, so that the spare shifts in every mode
            why = tie_fault(layout, group, tie_of[role], ("HI",), cell.pins.get("SCE"))
            if why:
                faults["scan enable"].append(f"{cell.name}/SCE {why}")
            if cell.name not in chained:
                faults["chain"].append(cell.name)
    checks.every("site cells", sites, faults["cells"], "sites")
    checks.every("site tie loads", sites, faults["tie loads"], "sites")
    checks.every("site data tied", spare_flops, faults["data"], "spare flip-flops")
    checks.every("site set and reset off", spare_flops, faults["async"], "spare flip-flops")
    checks.every("site clock tree", spare_flops, faults["clock"], "spare flip-flops")
    checks.every("site near leaf", spare_flops, faults["leaf"], "spare flip-flops",
                 f"worst {leaf_worst:.1f} um of {leaf_distance:g}")
    if dont_touch is None:
        checks.item("site not dont_touch", False, "no dont_touch file")
    else:
        checks.every("site not dont_touch", spare_flops, faults["dont_touch"], "spare flip-flops")
    checks.every("site scan enable", spare_flops, faults["scan enable"], "spare flip-flops")
    checks.every("site in a scan chain", spare_flops, faults["chain"], "spare flip-flops")

    # Reach of the gate clusters
    logic = [cell for cell in layout.cells.values() if cell.name not in spares and layout.is_logic(cell)]
    centres = []
    for group in clusters.values():
        points = [layout.centre(cell) for cell in group.members.values()]
        centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    worst, worst_cell, far = 0.0, None, []
    if centres:
        for cell in logic:
            point = layout.centre(cell)
            nearest = min(distance(point, centre) for centre in centres)
            if nearest > worst:
                worst, worst_cell = nearest, cell.name
            if nearest > reach:
                far.append(cell.name)
    checks.item("gate reach", bool(centres and logic) and not far,
                f"worst {worst:.1f} um of {reach:g} ({worst_cell})"
                + (f", {len(far)} of {len(logic)} logic cells beyond: {listing(far)}" if far else ""))

    # Reach of the spare flip-flops, tree by tree
    flops_by_tree = defaultdict(list)
    for cell in layout.cells.values():
        if layout.is_flop(cell) and cell.name not in spares:
            flops_by_tree[layout.clock_path(cell.pins.get("CLK"))[1]].append(cell)
    if None in flops_by_tree:
        checks.item("flip-flops on a tree", False,
                    f"{len(flops_by_tree[None])} reach no tree root: {listing(c.name for c in flops_by_tree[None])}")
    for tree in trees + sorted(set(flops_by_tree) - set(trees) - {None}):
        flops = flops_by_tree.get(tree, [])
        points = spares_by_tree.get(tree, [])
        worst, worst_cell, far = 0.0, None, []
        if points:
            for cell in flops:
                point = layout.centre(cell)
                nearest = min(distance(point, spare) for spare in points)
                if nearest > worst:
                    worst, worst_cell = nearest, cell.name
                if nearest > reach:
                    far.append(cell.name)
        detail = f"{len(flops)} flip-flops, {len(points)} spares, worst {worst:.1f} um of {reach:g}"
        detail += f" ({worst_cell})" if worst_cell else ""
        detail += f", beyond: {listing(far)}" if far else ""
        checks.item(f"tree reach {tree}", bool(flops and points) and not far, detail)

    # Share of spare gates
    spare_gates = sum(role in group.members for group in clusters.values() for role in gates)
    share = 100 * spare_gates / len(logic) if logic else 0.0
    checks.item("spare share", share_low <= share <= share_high,
                f"{spare_gates} spare gates, {share:.2f} % of {len(logic)} logic cells, "
                f"{share_low:g} to {share_high:g} %")
    cells = Counter(layout.cells[name].master.replace("sky130_fd_sc_hd__", "") for name in spares)
    regions = Counter(group.place for group in clusters.values())
    site_trees = Counter(group.place for group in sites.values())
    print(f"      by cell: {', '.join(f'{name} {count}' for name, count in sorted(cells.items()))}")
    print(f"      clusters by region: {', '.join(f'{name} {count}' for name, count in sorted(regions.items()))}")
    print(f"      sites by tree: {', '.join(f'{tree} {site_trees[tree]}' for tree in trees)}")

    # Scan chains against release 1.1
    before = Layout(args.before, args.lef)
    old_chains = scan_chains(before)
    checks.item("chains traced", bool(old_chains) and old_chains.keys() == chains.keys(),
                f"{len(chains)} chains, {len(old_chains)} before")
    for number in sorted(old_chains.keys() | chains.keys()):
        old, old_end = old_chains.get(number, ([], None))
        new, end = chains.get(number, ([], None))
        taken = [name for name in new if name in spares]
        taken_sites = list(dict.fromkeys(name.rsplit("_", 1)[0] for name in taken))
        kept = [name for name in new if name not in spares]
        passed = bool(old) and kept == old and end == f"scan_out[{number}]"
        detail = f"{len(old)} before, {len(new)} after, ends at {end}, took {len(taken)}"
        detail += f" in {', '.join(taken_sites)}" if taken else ""
        if kept != old:
            first = next((i for i, pair in enumerate(zip(kept, old)) if pair[0] != pair[1]), min(len(kept), len(old)))
            detail += f"; order differs from position {first}"
        checks.item(f"chain {number}", passed, detail)
    longest = max((len(flops) for flops, end in chains.values()), default=0)
    old_longest = max((len(flops) for flops, end in old_chains.values()), default=0)
    checks.item("longest chain", 0 < longest <= old_longest, f"{longest} flip-flops, {old_longest} before")


def check_list(args, checks, layout, spares):
    """The hand-off list: every spare of the layout once, with its cell and place."""
    with open(args.list, newline="") as handle:
        rows = list(csv.DictReader(handle))
    listed = {row["instance"]: row for row in rows}
    wrong = []
    for name in sorted(spares):
        cell = layout.cells[name]
        row = listed.get(name)
        if row is None:
            wrong.append(f"{name} missing")
        elif row["cell"] != cell.master or abs(float(row["x_um"]) - cell.x) > 0.001 \
                or abs(float(row["y_um"]) - cell.y) > 0.001:
            wrong.append(f"{name} differs")
    wrong += [f"{name} not in the layout" for name in listed if name not in spares]
    if len(rows) != len(listed):
        wrong.append("an instance listed twice")
    checks.item("hand-off list", bool(rows) and not wrong,
                f"{len(rows)} rows" + (f": {listing(wrong)}" if wrong else ""))


if __name__ == "__main__":
    sys.exit(main())
