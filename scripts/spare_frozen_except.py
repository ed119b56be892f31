#!/usr/bin/env python3
"""Rewrite the lists of release 1.2's configuration that name registers of 1.1.

A spare run goes into a scan chain ahead of a register of 1.1, whose scan
input then comes from the spare (or the lockup latch behind it), which the
logic comparison sees as a change of that register's cone: those registers
go into the [frozen] except list. A run of host_clk spares takes its scan
input from a core_clk register, and with scan enable tied high it samples
it in functional mode too: that register goes into the crossing entry of
the spares. The names come from the plan's edit list and the DEF of 1.1.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import Layout  # noqa: E402

START_MARK = "  # registers of 1.1 whose scan input now comes from a spare, written by scripts/spare_frozen_except.py"
END_MARK = "  # end of the registers"
CROSSING_START = "  # registers of 1.1 ahead of a run of host_clk spares, written by scripts/spare_frozen_except.py"
CROSSING_END = "  # end of the crossing registers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edits", help="the plan's Tcl edit list")
    parser.add_argument("config", help="the sign-off configuration to rewrite")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of release 1.1")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()
    layout = Layout(arguments.def_path, arguments.lef)

    text = Path(arguments.edits).read_text()
    sites = re.search(r"^set spare_sites \{\n(.*?)^\}", text, re.M | re.S)
    if not sites:
        sys.exit(f"{arguments.edits}: no spare_sites list")
    names = set()
    crossing = set()
    for line in sites[1].splitlines():
        fields = re.findall(r"\{([^{}]*)\}", line)
        if len(fields) < 4:
            sys.exit(f"unparsed site: {line.strip()}")
        register = fields[2].replace("\\", "")
        names.add(re.sub(r"\$_[A-Z0-9_]+$", "", register))
        if fields[3]:
            # the register that drove this flip-flop's scan input in 1.1
            cell, _ = layout.driver(layout.cells[register].pins["SCD"])
            while cell not in (None, "PIN") and not layout.is_flop(cell) and "A" in cell.pins:
                cell, _ = layout.driver(cell.pins["A"])
            if cell in (None, "PIN") or not layout.is_flop(cell):
                sys.exit(f"no register drives the scan input of {register}")
            crossing.add(re.sub(r"\$_[A-Z0-9_]+$", "", cell.name))
    if not names:
        sys.exit("no registers ahead of the spares")

    config = Path(arguments.config).read_text()
    for start, end, listed in ((START_MARK, END_MARK, names), (CROSSING_START, CROSSING_END, crossing)):
        if start not in config or end not in config:
            sys.exit(f"{arguments.config}: no marks {start.strip()}")
        head, rest = config.split(start, 1)
        _, tail = rest.split(end, 1)
        body = "".join(f'  "{name}",\n' for name in sorted(listed))
        config = f"{head}{start}\n{body}{end}{tail}"
    Path(arguments.config).write_text(config)
    print(f"{len(names)} registers in the except list, {len(crossing)} in the crossing entry")


if __name__ == "__main__":
    main()
