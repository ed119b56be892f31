#!/usr/bin/env python3
"""The floorplan check passes a placed layout and fails it once a pin has moved."""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).with_name("check_floorplan.py")
MOVED_PIN = "stamp_valid"


def run(arguments):
    result = subprocess.run([sys.executable, str(CHECK), *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    arguments = sys.argv[1:]
    placed = Path(arguments[arguments.index("--placed") + 1])
    text = placed.read_text()

    # The same layout with one stamp pin moved to the east edge
    die_east = int(re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)", text)[1])
    pin = re.compile(rf"(- {MOVED_PIN} \+ NET .*?\+ PLACED \( )(\d+)( \d+ \) )(\w+)( ;)", re.S)
    moved, count = pin.subn(lambda m: f"{m[1]}{die_east}{m[3]}W{m[5]}", text, count=1)
    if count != 1:
        print(f"FAIL  {MOVED_PIN} not found in {placed}")
        return 1

    code, output = run(arguments)
    print(f"{'pass' if code == 0 else 'FAIL'}  placed layout passes (exit {code})")
    failed = code != 0

    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "pin_moved.def"
        bad.write_text(moved)
        arguments[arguments.index("--placed") + 1] = str(bad)
        code, output = run(arguments)
    misses = [line for line in output.splitlines() if line.startswith("FAIL")]
    caught = code == 1 and len(misses) == 1 and MOVED_PIN in misses[0]
    print(f"{'pass' if caught else 'FAIL'}  moved pin caught (exit {code}): {' | '.join(misses) or 'no miss'}")
    failed |= not caught
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
