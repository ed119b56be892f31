#!/usr/bin/env python3
"""Splice the routed wiring of the named nets into the placed DEF.

Every other net keeps the entry of the placed DEF, wiring and all, byte for
byte. The cells come from the routed DEF, which may add antenna diodes.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def split_section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no {name} section")
    return match


def entries(body):
    """Entries of a DEF section as (name, text), each from its '- ' line to the line ending in ';'."""
    result = []
    current = None
    for line in body.splitlines(keepends=True):
        if current is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                sys.exit(f"unparsed line: {line.strip()}")
            current = [match[1], line]
        else:
            current[1] += line
        if line.rstrip().endswith(";"):
            result.append(tuple(current))
            current = None
    if current is not None:
        sys.exit(f"entry {current[0]} has no end")
    return result


def via_points(wiring, via):
    return {(int(x), int(y)) for x, y in re.findall(rf"\( (\d+) (\d+) \) {via}\b", wiring)}


def land_on_parent(wiring, parent, name):
    """The branch's wiring as it joins the parent's at the leaf's pin.

    A via of the branch on the very place of one of the parent's is dropped,
    since the router's check takes two cuts there for a short. A via stack
    of the branch a few tenths of a micron from the parent's, in its column,
    is dropped too, and the branch's met2 runs on to the parent's via, since
    the two stacks would break the mcon and metal spacing rules."""
    segments = wiring.split("\n      NEW ")
    parent_vias = set(re.findall(r"\( (\d+) (\d+) \) (\w+_PR)\b", parent))
    kept = []
    for segment in segments:
        match = re.fullmatch(r"\S+ \( (\d+) (\d+) \) (\w+_PR)", segment.strip())
        if not (match and tuple(match.groups()) in parent_vias):
            kept.append(segment)
    if not kept:
        sys.exit(f"branch to {name} has no wiring of its own")
    wiring = "\n      NEW ".join(kept)

    parent_stacks = via_points(parent, "L1M1_PR") & via_points(parent, "M1M2_PR")
    branch_stacks = via_points(wiring, "L1M1_PR") & via_points(wiring, "M1M2_PR")
    near = [(own, other) for own in branch_stacks for other in parent_stacks
            if own[0] == other[0] and 0 < abs(own[1] - other[1]) <= 1000]
    if not near:
        if any(abs(own[0] - other[0]) + abs(own[1] - other[1]) <= 1000
               for own in via_points(wiring, "L1M1_PR") for other in via_points(parent, "L1M1_PR")):
            sys.exit(f"branch to {name} has an mcon beside the parent's off its column")
        return wiring
    if len(near) > 1:
        sys.exit(f"branch to {name} has {len(near)} via stacks beside the parent's")
    (x, y), (_, target) = near[0]
    segment = re.compile(rf"met2 \( {x} (\d+) \) \( \* {y} \)|met2 \( {x} {y} \) \( \* (\d+) \)")
    runs = segment.findall(wiring)
    if len(runs) != 1:
        sys.exit(f"branch to {name} has {len(runs)} met2 runs to its stack at ({x} {y})")
    start = int(runs[0][0] or runs[0][1])
    wiring = segment.sub(f"met2 ( {x} {start} ) ( * {target} )", wiring, count=1)
    for via, layer in (("M1M2_PR", "met1"), ("L1M1_PR", "li1")):
        stack = f"\n      NEW {layer} ( {x} {y} ) {via}"
        if stack in wiring:
            wiring = wiring.replace(stack, "", 1)
        elif wiring.startswith(f"{layer} ( {x} {y} ) {via}"):
            sys.exit(f"branch to {name} begins with its stack at the leaf's pin")
        else:
            sys.exit(f"branch to {name} has no {via} at ({x} {y})")
    return wiring


def join_branch(parent, branch, name):
    """The parent net's entry with the branch net's wiring, and any pin that the
    branch gained besides the leaf's and the sibling's (an antenna diode), added."""
    if "+ ROUTED" not in branch:
        sys.exit(f"branch to {name} has no wiring")
    wiring = branch.split("+ ROUTED", 1)[1]
    wiring = re.split(r"\n\s*\+ |;\s*$", wiring)[0].strip()
    pins = re.findall(r"\( (\S+) (\S+) \)", branch.split("+")[0])
    heading = parent.split("+")[0]
    extra = [f"( {inst} {pin} )" for inst, pin in pins if f"( {inst} {pin} )" not in heading]
    if "+ ROUTED" not in parent:
        sys.exit(f"parent net {name} has no wiring")
    wiring = land_on_parent(wiring, parent, name)
    body = parent.rstrip()
    if not body.endswith(";"):
        sys.exit(f"parent net {name} has no end")
    body = body[:-1].rstrip() + f"\n      NEW {wiring} ;\n"
    if extra:
        first = body.index("\n") if "\n" in body else len(body)
        head, rest = body[:first], body[first:]
        if "+" in head:
            cut = head.index("+")
            head = head[:cut] + " ".join(extra) + " " + head[cut:]
        else:
            head = head + " " + " ".join(extra)
        body = head + rest
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="names of the nets to take from the routed DEF, one a line")
    parser.add_argument("--taps", help="parent net, leaf and sibling leaf a line: each leaf's branch net"
                        " (eco2_tap_<leaf>) is joined to the parent net's entry")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    placed = Path(arguments.placed).read_text()
    routed = Path(arguments.routed).read_text()
    # names as the database writes them may keep the DEF's escapes
    changed = {name.replace("\\", "") for name in Path(arguments.nets).read_text().split()}
    taps = Path(arguments.taps).read_text().splitlines() if arguments.taps else []

    routed_nets = dict(entries(split_section(routed, "NETS")[2]))
    branches = defaultdict(set)
    if taps:
        for line in taps:
            parent, leaf, _ = line.split()
            branches[parent.replace("\\", "")].add(f"eco2_tap_{leaf}")
    placed_match = split_section(placed, "NETS")
    spliced = []
    replaced = 0
    joined = 0
    for name, text in entries(placed_match[2]):
        plain = name.replace("\\", "")
        if plain in branches:
            for branch in sorted(branches.pop(plain)):
                if branch not in routed_nets:
                    sys.exit(f"branch net {branch} is not in the routed DEF")
                text = join_branch(text, routed_nets[branch], plain)
                joined += 1
            spliced.append(text)
        elif plain in changed:
            if name not in routed_nets:
                sys.exit(f"net {plain} is not in the routed DEF")
            new = routed_nets[name]
            if "ROUTED" not in new and len(re.findall(r"\( \S+ \S+ \)", new.split("+")[0])) > 1:
                sys.exit(f"net {plain} has no wiring in the routed DEF")
            spliced.append(new)
            replaced += 1
        else:
            spliced.append(text)
    if branches:
        sys.exit(f"parent nets missing from the placed DEF: {' '.join(sorted(branches))}")
    if replaced != len(changed):
        sys.exit(f"{len(changed) - replaced} changed nets are missing from the placed DEF")

    # Cells from the routed DEF, where antenna repair may have added diodes
    routed_cells = split_section(routed, "COMPONENTS")
    placed_cells = split_section(placed, "COMPONENTS")
    placed_names = {name for name, _ in entries(placed_cells[2])}
    added = [name for name, _ in entries(routed_cells[2]) if name not in placed_names]
    routed_names = {name for name, _ in entries(routed_cells[2])}
    lost = placed_names - routed_names
    if lost:
        sys.exit(f"{len(lost)} cells of the placed DEF are missing from the routed one")

    nets_block = f"NETS {placed_match[1]} ;\n{''.join(spliced)}END NETS\n"
    text = placed[:placed_match.start()] + nets_block + placed[placed_match.end():]
    cells_match = split_section(text, "COMPONENTS")
    text = text[:cells_match.start()] + routed_cells[0] + text[cells_match.end():]
    Path(arguments.output).write_text(text)

    report = [f"nets spliced from the routed DEF: {replaced}",
              f"nets kept from the placed DEF: {len(spliced) - replaced}",
              f"branches joined to their parent nets: {joined}",
              f"cells added by the routing session: {len(added)} {' '.join(sorted(added))}".rstrip()]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
