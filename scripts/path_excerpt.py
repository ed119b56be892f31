#!/usr/bin/env python3
"""Worst setup and hold paths and the static drop from a sign-off run."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
RAILS = (("VDD", "VPWR"), ("VSS", "VGND"))

STAGE = re.compile(r"^\s+(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?")
EDGE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class Path_:
    def __init__(self):
        self.start = None
        self.end = None
        self.group = None
        self.stages = []
        self.slack = None
        self.required = []
        self.edges = {}


def parse_report(path):
    """Split a full_clock_expanded report into paths."""
    paths = []
    current = None
    side = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = Path_()
            current.start = line.split(":", 1)[1].strip()
            side = "launch"
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current.end = line.split(":", 1)[1].strip()
        elif line.startswith("Path Group:"):
            current.group = line.split(":", 1)[1].strip()
        elif "data arrival time" in line and side == "launch":
            side = "capture"
        elif match := EDGE.match(line):
            current.edges[side] = (float(match.group(2)), match.group(3), match.group(4))
        elif match := SLACK.match(line):
            current.slack = float(match.group(1))
            current = None
        else:
            match = STAGE.match(line)
            if match:
                delay, time, pin, cell = match.groups()
                current.stages.append((side, float(delay), float(time), pin, cell or ""))
    for item in paths:
        if item.slack is None or item.start is None or item.end is None:
            raise ValueError(f"{path}: a path without start, end or slack")
    return paths


def describe(item):
    """Launch latency, data delay, capture latency and the largest data stage."""
    launch = [s for s in item.stages if s[0] == "launch"]
    capture = [s for s in item.stages if s[0] == "capture"]
    start_pin = item.start.split()[0]
    clock_pins = [s for s in launch if s[3].startswith(start_pin + "/") and s[3].split("/")[-1] in ("CLK", "clk0", "clk1", "GATE_N", "GATE")]
    launch_edge = item.edges.get("launch", (0.0, None, None))[0]
    if clock_pins:
        split = launch.index(clock_pins[0])
        launch_latency = clock_pins[0][2] - launch_edge
        data = launch[split + 1:]
        data_start = clock_pins[0][2]
    else:
        launch_latency = None
        data = launch
        data_start = launch_edge
    data_delay = (data[-1][2] - data_start) if data else 0.0
    largest = max(data, key=lambda s: s[1]) if data else None
    end_pin = item.end.split()[0]
    capture_clock = [s for s in capture if s[3].startswith(end_pin + "/")]
    capture_latency = None
    if capture_clock and "capture" in item.edges:
        capture_latency = capture_clock[0][2] - item.edges["capture"][0]
    return launch_latency, data_delay, largest, capture_latency


def worst(path):
    paths = parse_report(path)
    if not paths:
        raise ValueError(f"{path}: no path")
    return min(paths, key=lambda p: p.slack)


def ir_drop(log):
    text = log.read_text()
    match = re.search(r"Worstcase IR drop:\s*([0-9.eE+-]+)\s*V", text)
    power = re.search(r"Total power\s*:\s*([0-9.eE+-]+)\s*W", text)
    percent = re.search(r"Percentage drop\s*:\s*([0-9.]+)\s*%", text)
    if not (match and percent):
        raise ValueError(f"{log}: no drop figure")
    return float(match.group(1)) * 1000, float(percent.group(1)), float(power.group(1)) * 1000 if power else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="a sign-off run's folder")
    args = parser.parse_args()

    try:
        print("Worst paths (slack in ns; latency of the launching and capturing clock at its register)")
        for mode in MODES:
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    report = args.run / "timing" / mode / corner / f"{check}.rpt"
                    item = worst(report)
                    launch, data, largest, capture = describe(item)
                    stage = f"{largest[3]} ({largest[4]}) {largest[1]:.3f}" if largest else "none"
                    capture_text = f"{capture:.3f}" if capture is not None else "none (port)"
                    launch_text = f"{launch:.3f}" if launch is not None else "none (port)"
                    print(f"{mode} {corner} {check}: slack {item.slack:+.3f}")
                    print(f"  from {item.start}")
                    print(f"  to   {item.end}")
                    print(f"  launch clock {launch_text}, data {data:.3f}, capture clock {capture_text}, largest stage {stage}")
        print("Static IR drop")
        for net, rail in RAILS:
            drop_mv, percent, power = ir_drop(args.run / "ir" / f"{net}.log")
            power_text = f", analysed at {power:.1f} mW" if power is not None else ""
            print(f"  {rail} ({net}): worst {drop_mv:.3f} mV, {percent:.2f} %{power_text}")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
