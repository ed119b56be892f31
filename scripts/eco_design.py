#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's own sources."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched copy, relative to the repository root")
    parser.add_argument("--moved", nargs="+", default=["rtl/", "tb/"], help="path prefixes that the copy holds")
    args = parser.parse_args()

    copy = pathlib.Path(args.copy)
    path = copy / "design.json"
    design = json.loads(path.read_text())

    def moved(name):
        if any(name.startswith(prefix) for prefix in args.moved):
            if not (copy / name).is_file():
                sys.exit(f"eco_design: {name} is not in {copy}")
            return str(copy / name)
        return name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
