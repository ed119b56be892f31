#!/usr/bin/env python3
"""Idle standard-cell power against full-load power, at each sign-off corner."""

import argparse
import json
import os
import re
import sys

WINDOWS = ("load", "idle")
GROUPS = (("clock tree", "Clock"), ("sequential", "Sequential"), ("combinational", "Combinational"))
NS_PER_UNIT = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_windows(path, failures):
    if not os.path.isfile(path):
        failures.append(f"windows file {path} not found")
        return {}
    figures = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"FIGURE\s+(\w+)_ns\s+(-?[\d.]+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    windows = {}
    for window in WINDOWS:
        begin, end = figures.get(f"{window}_begin"), figures.get(f"{window}_end")
        if begin is None or end is None:
            failures.append(f"{window} window missing from {path}")
        elif end <= begin:
            failures.append(f"{window} window ends at {end} ns, not after its start at {begin} ns")
        else:
            windows[window] = (begin, end)
    return windows


def saif_length_ns(path):
    with open(path) as source:
        head = source.read(4096)
    duration = re.search(r"\(DURATION\s+([\d.eE+]+)\s*\)", head)
    scale = re.search(r"\(TIMESCALE\s+([\d.]+)\s*([a-z]+)\s*\)", head)
    if not duration or not scale or scale.group(2) not in NS_PER_UNIT:
        return None
    return float(duration.group(1)) * float(scale.group(1)) * NS_PER_UNIT[scale.group(2)]


def annotated_share(path):
    """Annotated and total pin counts from the head of a power report."""
    counts = {}
    with open(path) as source:
        for line in source:
            if line.startswith("Corner"):
                break
            match = re.match(r"^(\w[\w ]*?)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    return total - counts.get("unannotated", 0), total


def check_window(window, span, saif, reports, arguments, failures):
    length = None
    if not os.path.isfile(saif):
        failures.append(f"{window} activity file {saif} not found")
    else:
        length = saif_length_ns(saif)
        if length is None:
            failures.append(f"{saif} gives no duration")
        elif span and abs(length - (span[1] - span[0])) > arguments.tolerance_ns:
            failures.append(f"{window} activity covers {length / 1000:.3f} us, "
                            f"but the window is {(span[1] - span[0]) / 1000:.3f} us")

    report = os.path.join(reports, f"power_{window}.rpt")
    annotation = "no report"
    if not os.path.isfile(report):
        failures.append(f"{window} power report {report} not found")
    else:
        annotated, total = annotated_share(report)
        share = annotated / total if total else 0.0
        annotation = f"{annotated} of {total} ({share:.1%})"
        if share < arguments.min_annotated:
            failures.append(f"{window} activity covers {share:.1%} of the pins, below {arguments.min_annotated:.0%}")

    times = f"{span[0]:10.1f} {span[1]:10.1f} {(span[1] - span[0]) / 1000:10.3f}" if span else f"{'':32s}"
    activity = f"{length / 1000:12.3f}" if length is not None else f"{'':12s}"
    print(f"{window:8s} {times} {activity}  {annotation}")


def read_power(path, failures):
    if not os.path.isfile(path):
        failures.append(f"power report {path} not found")
        return None
    try:
        with open(path) as source:
            groups = json.load(source)
        return {key: float(groups[key]["total"]) for key in ("Total", "Macro", *(key for _, key in GROUPS))}
    except (ValueError, KeyError, TypeError):
        failures.append(f"{path} is no power report by group")
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", required=True, help="the workload run's FIGURE lines")
    parser.add_argument("--load-saif", required=True)
    parser.add_argument("--idle-saif", required=True)
    parser.add_argument("--reports", required=True, help="folder of power_WINDOW.rpt and power_WINDOW_CORNER.json")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--limit", type=float, default=0.15, help="highest ratio of idle to full-load power")
    parser.add_argument("--min-annotated", type=float, default=0.95,
                        help="lowest share of pins with an activity from the simulation")
    parser.add_argument("--tolerance-ns", type=float, default=0.5,
                        help="largest difference between a window and the length of its activity file")
    arguments = parser.parse_args()

    failures = []
    windows = read_windows(arguments.windows, failures)
    saifs = {"load": arguments.load_saif, "idle": arguments.idle_saif}
    print(f"{'window':8s} {'from ns':>10s} {'to ns':>10s} {'length us':>10s} {'activity us':>12s}  annotated pins")
    for window in WINDOWS:
        check_window(window, windows.get(window), saifs[window], arguments.reports, arguments, failures)

    print()
    print(f"{'corner':6s} {'window':6s} " + " ".join(f"{name:>14s}" for name, _ in GROUPS)
          + f" {'standard cells':>15s} {'macros':>9s}  (mW)")
    ratios = {}
    for corner in arguments.corners:
        cells = {}
        for window in WINDOWS:
            power = read_power(os.path.join(arguments.reports, f"power_{window}_{corner}.json"), failures)
            if power is None:
                continue
            cells[window] = power["Total"] - power["Macro"]
            print(f"{corner:6s} {window:6s} " + " ".join(f"{power[key] * 1e3:14.3f}" for _, key in GROUPS)
                  + f" {cells[window] * 1e3:15.3f} {power['Macro'] * 1e3:9.3f}")
        if len(cells) == len(WINDOWS):
            if cells["load"] > 0:
                ratios[corner] = cells["idle"] / cells["load"]
            else:
                failures.append(f"no full-load power at {corner}")

    print()
    for corner, ratio in ratios.items():
        print(f"idle / full load at {corner}: {ratio:.3f} (limit {arguments.limit:.3f})")
        if ratio > arguments.limit:
            failures.append(f"idle standard-cell power is {ratio:.1%} of full load at {corner}, "
                            f"above {arguments.limit:.1%}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("IDLE POWER FAIL" if failures else "IDLE POWER PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
