#!/usr/bin/env python3
"""Rewrite the registers of 1.1 in the [frozen] except list of release 1.2's configuration.

A spare run goes into a scan chain ahead of a register of 1.1, whose scan
input then comes from the spare (or the lockup latch behind it), which the
logic comparison sees as a change of that register's cone. The names come
from the plan's edit list.
"""

import argparse
import re
import sys
from pathlib import Path

START_MARK = "  # registers of 1.1 whose scan input now comes from a spare, written by scripts/spare_frozen_except.py"
END_MARK = "  # end of the registers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edits", help="the plan's Tcl edit list")
    parser.add_argument("config", help="the sign-off configuration to rewrite")
    arguments = parser.parse_args()

    text = Path(arguments.edits).read_text()
    sites = re.search(r"^set spare_sites \{\n(.*?)^\}", text, re.M | re.S)
    if not sites:
        sys.exit(f"{arguments.edits}: no spare_sites list")
    names = set()
    for line in sites[1].splitlines():
        fields = re.findall(r"\{([^{}]*)\}", line)
        if len(fields) < 4:
            sys.exit(f"unparsed site: {line.strip()}")
        register = fields[2].replace("\\", "")
        names.add(re.sub(r"\$_[A-Z0-9_]+$", "", register))
    if not names:
        sys.exit("no registers ahead of the spares")

    config = Path(arguments.config).read_text()
    if START_MARK not in config or END_MARK not in config:
        sys.exit(f"{arguments.config}: the except list has no marks")
    head, rest = config.split(START_MARK, 1)
    _, tail = rest.split(END_MARK, 1)
    body = "".join(f'  "{name}",\n' for name in sorted(names))
    Path(arguments.config).write_text(f"{head}{START_MARK}\n{body}{END_MARK}{tail}")
    print(f"{len(names)} registers listed")


if __name__ == "__main__":
    main()
