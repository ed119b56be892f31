#!/usr/bin/env python3
"""Runs the clock and port comparison of a layout against itself and against damaged copies."""

import argparse
import csv
import os
import shutil
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_clocks.py")
SINK_SHIFT = 0.025
PORT_SHIFT = 0.006


def run_check(sinks, ports, shift, after_sinks, after_ports, after_shift, sink_limit, port_limit):
    command = [sys.executable, CHECK, "--before-sinks", sinks, "--after-sinks", after_sinks,
               "--before-ports", ports, "--after-ports", after_ports,
               "--sink-limit", str(sink_limit), "--port-limit", str(port_limit)]
    if shift:
        command += ["--before-shift-ports", shift, "--after-shift-ports", after_shift]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def read(path):
    with open(path, newline="") as source:
        return list(csv.reader(source))


def write(rows, work, name):
    path = os.path.join(work, name)
    with open(path, "w", newline="") as target:
        csv.writer(target, lineterminator="\n").writerows(rows)
    return path


def first_timed(rows, corner=None):
    """Index of the first row with a number, at the given corner if one is given."""
    for index, row in enumerate(rows[1:], 1):
        if row[-1] != "none" and corner in (None, row[3]):
            return index
    raise SystemExit(f"no timed row{' at ' + corner if corner else ''} to damage")


def shifted(rows, index, shift):
    rows = [list(row) for row in rows]
    rows[index][-1] = f"{float(rows[index][-1]) + shift:.4f}"
    return rows


def cut_short(path, work, at_line):
    with open(path) as source:
        text = source.read()
    end = len(text) // 2
    if at_line:
        end = text.rindex("\n", 0, end) + 1
    while not at_line and (text[end - 1] == "\n" or text[end] == "\n"):
        end -= 1
    output = os.path.join(work, f"sinks_cut_{'line' if at_line else 'inside'}.csv")
    with open(output, "w") as target:
        target.write(text[:end])
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sinks", required=True, help="sink arrivals of one layout (CSV)")
    parser.add_argument("--ports", required=True, help="port slacks of the same layout (CSV)")
    parser.add_argument("--shift-ports", help="port slacks of the same layout in shift mode (CSV)")
    parser.add_argument("--sink-limit", type=float, required=True)
    parser.add_argument("--port-limit", type=float, required=True)
    arguments = parser.parse_args()
    if SINK_SHIFT <= arguments.sink_limit or PORT_SHIFT <= arguments.port_limit:
        print("TEST COMPARE CLOCKS FAIL: the damage must exceed the limits")
        return 1

    sinks, ports = read(arguments.sinks), read(arguments.ports)
    moved_sink = first_timed(sinks, "ff")
    moved_port = first_timed(ports)
    removed_pin = sinks[1][0]
    sink_name, port_name = sinks[moved_sink][0], ports[moved_port][0]

    work = tempfile.mkdtemp(prefix="compare_clocks_test_")
    try:
        untimed = [list(row) for row in ports]
        untimed[moved_port][-1] = "none"
        good = (arguments.sinks, arguments.ports, arguments.shift_ports)
        cases = [
            # name, after sinks, after ports, expected exit, texts that the one FAIL line must hold
            ("layout against itself", *good, 0, ()),
            (f"{sink_name} {SINK_SHIFT * 1000:.0f} ps later at ff",
             write(shifted(sinks, moved_sink, SINK_SHIFT), work, "sinks_moved.csv"), arguments.ports, 1,
             (" at ff: 1 of ", f"most +{SINK_SHIFT * 1000:.1f} ps at {sink_name}")),
            (f"{port_name} slack {PORT_SHIFT * 1000:.0f} ps less",
             arguments.sinks, write(shifted(ports, moved_port, -PORT_SHIFT), work, "ports_moved.csv"), 1,
             (f" at {ports[moved_port][2]}: 1 of ", f"most -{PORT_SHIFT * 1000:.1f} ps at {port_name}")),
            (f"{removed_pin} removed",
             write([row for row in sinks if row[0] != removed_pin], work, "sinks_removed.csv"), arguments.ports, 1,
             (f"sinks of the before set are missing after: {removed_pin}",)),
            ("sink file cut inside a line", cut_short(arguments.sinks, work, False), arguments.ports, 1,
             ("cut short",)),
            ("sink file cut after a line", cut_short(arguments.sinks, work, True), arguments.ports, 1,
             ("no sink at corner ff",)),
            ("port file empty", arguments.sinks, write([], work, "ports_empty.csv"), 1, ("empty file",)),
            (f"{port_name} without a path", arguments.sinks, write(untimed, work, "ports_untimed.csv"), 1,
             (f"gains or loses a path: {port_name} ",)),
        ]
        if arguments.shift_ports:
            # In shift mode a scan port is judged; in func mode its budget
            # follows the mean clock arrival, and a move there is shown only
            shift = read(arguments.shift_ports)
            scan_row = next(index for index, row in enumerate(shift[1:], 1)
                            if row[0].startswith("scan_in") and row[-1] != "none")
            func_row = next(index for index, row in enumerate(ports[1:], 1)
                            if row[0].startswith("scan_in") and row[-1] != "none")
            cases += [
                (f"{shift[scan_row][0]} slack {PORT_SHIFT * 1000:.0f} ps less in shift mode",
                 arguments.sinks, arguments.ports,
                 write(shifted(shift, scan_row, -PORT_SHIFT), work, "shift_moved.csv"), 1,
                 (f"scan input {shift[scan_row][3]} at {shift[scan_row][2]}: 1 of ",)),
                (f"{ports[func_row][0]} slack {PORT_SHIFT * 1000:.0f} ps less in func mode, shown only",
                 arguments.sinks, write(shifted(ports, func_row, -PORT_SHIFT), work, "func_scan_moved.csv"),
                 arguments.shift_ports, 0, ()),
                ("shift-mode file without scan ports", arguments.sinks, arguments.ports,
                 write([row for row in shift if not row[0].startswith("scan")], work, "shift_no_scan.csv"), 1,
                 ("ports of the before set are missing after: scan_en",)),
            ]
        failed = 0
        for name, after_sinks, after_ports, *rest in cases:
            after_shift, expected, texts = rest if len(rest) == 3 else (arguments.shift_ports, *rest)
            status, output = run_check(*good, after_sinks, after_ports, after_shift, arguments.sink_limit,
                                       arguments.port_limit)
            lines = output.strip().splitlines()
            misses = [line for line in lines if line.startswith("FAIL  ")]
            if expected == 0:
                right = status == 0 and lines[-1:] == ["PASS"] and not misses
            else:
                right = (status == expected and lines[-1:] == ["FAIL"] and len(misses) == 1
                         and all(text in misses[0] for text in texts))
            if right:
                print(f"ok    {name}: exit {status}" + (f", {misses[0][6:]}" if misses else ""))
            else:
                failed += 1
                print(f"wrong {name}: exit {status}, expected {expected}"
                      + "".join(f" with '{text}'" for text in texts))
                print("      " + "\n      ".join(lines[-8:]))
    finally:
        shutil.rmtree(work)
    print("TEST COMPARE CLOCKS FAIL" if failed else "TEST COMPARE CLOCKS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
