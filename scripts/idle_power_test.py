#!/usr/bin/env python3
"""Runs the idle power check on the measured results and on broken copies of them."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.py")


def run_check(windows, load_saif, idle_saif, reports, limit):
    command = [sys.executable, CHECK, "--windows", windows, "--load-saif", load_saif,
               "--idle-saif", idle_saif, "--reports", reports, "--limit", str(limit)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def swapped_windows(path, work):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"\b(load|idle)_", lambda match: {"load": "idle_", "idle": "load_"}[match.group(1)], text)
    output = os.path.join(work, "windows_swapped.txt")
    with open(output, "w") as target:
        target.write(text)
    return output


def swapped_reports(reports, work):
    output = os.path.join(work, "reports_swapped")
    os.makedirs(output)
    for name in os.listdir(reports):
        match = re.match(r"power_(load|idle)(.*)$", name)
        if match:
            other = "idle" if match.group(1) == "load" else "load"
            shutil.copy(os.path.join(reports, name), os.path.join(output, f"power_{other}{match.group(2)}"))
    return output


def sparse_reports(reports, work):
    output = os.path.join(work, "reports_sparse")
    shutil.copytree(reports, output)
    path = os.path.join(output, "power_idle.rpt")
    with open(path) as source:
        text = source.read()
    counts = dict((name.strip(), int(count)) for name, count in re.findall(r"(?m)^(\w[\w ]*?)\s+(\d+)\s*$",
                                                                          text.split("Corner")[0]))
    total = sum(counts.values())
    header = f"saif        {total // 2}\nunannotated {total - total // 2}\n"
    with open(path, "w") as target:
        target.write(header + text[text.index("Corner"):])
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--load-saif", required=True)
    parser.add_argument("--idle-saif", required=True)
    parser.add_argument("--reports", required=True)
    arguments = parser.parse_args()

    good = (arguments.windows, arguments.load_saif, arguments.idle_saif, arguments.reports)
    work = tempfile.mkdtemp(prefix="idle_power_test_")
    try:
        windows_swapped = swapped_windows(arguments.windows, work)
        cases = [
            # name, inputs, limit, expected exit, text that the output must hold
            ("measured results, limit 1.0", good, 1.0, 0, "IDLE POWER PASS"),
            ("limit 0.01", good, 0.01, 1, "FAIL idle standard-cell power is"),
            ("windows swapped", (windows_swapped,) + good[1:], 1.0, 1, "but the window is"),
            ("activity and reports of the windows swapped",
             (windows_swapped, arguments.idle_saif, arguments.load_saif, swapped_reports(arguments.reports, work)),
             1.0, 1, "FAIL idle standard-cell power is"),
            ("idle activity missing", good[:2] + (os.path.join(work, "missing.saif"), good[3]), 1.0, 1,
             "idle activity file"),
            ("half the pins annotated", good[:3] + (sparse_reports(arguments.reports, work),), 1.0, 1,
             "of the pins, below"),
        ]
        failed = 0
        for name, inputs, limit, expected, text in cases:
            status, output = run_check(*inputs, limit)
            if status == expected and text in output:
                print(f"ok    {name}: exit {status}")
            else:
                failed += 1
                print(f"wrong {name}: exit {status}, expected {expected} with '{text}'")
                print("      " + "\n      ".join(output.strip().splitlines()))
    finally:
        shutil.rmtree(work)
    print("TEST IDLE POWER FAIL" if failed else "TEST IDLE POWER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
