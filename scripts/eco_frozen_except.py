#!/usr/bin/env python3
"""Rewrite the [frozen] except list of the ECO's sign-off configuration.

The list names the cells of the start layout that the ECO removed, and the
flip-flops and clock leaf buffers that it added, from the two DEF files. Fill and antenna diodes are
left out, since the placement and clock-tree comparisons do not count them.
"""

import argparse
import re
import sys

START_MARK = "# except list, written by scripts/eco_frozen_except.py"
END_MARK = "# end of the except list"


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    if not cells:
        sys.exit(f"eco_frozen_except: {path} has no components")
    return cells


def wrapped(names):
    lines = []
    line = "  "
    for name in names:
        item = f'"{name}", '
        if len(line) + len(item) > 100:
            lines.append(line.rstrip())
            line = "  "
        line += item
    lines.append(line.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the ECO's layout")
    parser.add_argument("config", help="sign-off configuration to rewrite")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of the ECO's new cells")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    ignored = re.compile(r"__(fill|diode)_")
    removed = sorted(name for name, master in start.items() if name not in final and not ignored.search(master))
    added = sorted(name for name, master in final.items()
                   if name not in start and (re.search(r"__s?e?df", master) or name.startswith(args.prefix + "clock")))

    text = open(args.config).read()
    if START_MARK not in text or END_MARK not in text:
        sys.exit(f"eco_frozen_except: {args.config} has no except list between its marks")
    head, rest = text.split(START_MARK, 1)
    _, tail = rest.split(END_MARK, 1)
    body = [START_MARK, "except = ["] + wrapped(removed + added)
    body[-1] = body[-1].rstrip(",")
    body += ["]", END_MARK]
    open(args.config, "w").write(head + "\n".join(body) + tail)
    print(f"{len(removed)} cells removed, {len(added)} flip-flops and clock buffers added")


if __name__ == "__main__":
    main()
