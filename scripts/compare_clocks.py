#!/usr/bin/env python3
"""Compare the clock arrival at every sink and the port slacks of two routed layouts."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

SINK_COLUMNS = ["pin", "region", "kind", "corner", "arrival_ns"]
PORT_COLUMNS = ["port", "direction", "corner", "check", "slack_ns"]
SINK_KINDS = {"register", "macro"}
SINK_CORNERS = ("ss", "ff")
PORT_DIRECTIONS = {"input", "output"}
PORT_CHECKS = (("setup", "ss"), ("hold", "ss"), ("hold", "ff"))
VALUE = re.compile(r"^-?\d+\.\d{4}$")
SHOWN = 5


class BadInput(Exception):
    pass


def read_rows(path, columns):
    try:
        with open(path, newline="") as source:
            text = source.read()
    except OSError as error:
        raise BadInput(f"{path}: {error.strerror}") from None
    if not text.strip():
        raise BadInput(f"{path}: empty file")
    if not text.endswith("\n"):
        raise BadInput(f"{path}: last line has no line break, the file looks cut short")
    rows = list(csv.reader(text.splitlines()))
    if rows[0] != columns:
        raise BadInput(f"{path}: header is {','.join(rows[0])}, expected {','.join(columns)}")
    if len(rows) == 1:
        raise BadInput(f"{path}: header only, no rows")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            raise BadInput(f"{path} line {number}: {len(row)} fields, expected {len(columns)}")
        if row[-1] != "none" and not VALUE.match(row[-1]):
            raise BadInput(f"{path} line {number}: value '{row[-1]}' is neither none nor a time in ns")
        yield number, row


def value(text):
    return None if text == "none" else float(text)


def read_sinks(path):
    """Region, kind and arrival per corner of every clock pin."""
    sinks = {}
    for number, (pin, region, kind, corner, arrival) in read_rows(path, SINK_COLUMNS):
        if kind not in SINK_KINDS:
            raise BadInput(f"{path} line {number}: unknown kind '{kind}'")
        if corner not in SINK_CORNERS:
            raise BadInput(f"{path} line {number}: unknown corner '{corner}'")
        sink = sinks.setdefault(pin, {"region": region, "kind": kind, "arrival": {}})
        if (region, kind) != (sink["region"], sink["kind"]):
            raise BadInput(f"{path} line {number}: {pin} is in two regions or of two kinds")
        if corner in sink["arrival"]:
            raise BadInput(f"{path} line {number}: {pin} at {corner} a second time")
        sink["arrival"][corner] = value(arrival)
    for corner in SINK_CORNERS:
        lacking = [pin for pin, sink in sinks.items() if corner not in sink["arrival"]]
        if len(lacking) == len(sinks):
            raise BadInput(f"{path}: no sink at corner {corner}")
        if lacking:
            raise BadInput(f"{path}: {len(lacking)} sinks lack corner {corner}, first {lacking[0]}")
    return sinks


def read_ports(path):
    """Direction and worst slack per check and corner of every data port."""
    ports = {}
    for number, (port, direction, corner, check, slack) in read_rows(path, PORT_COLUMNS):
        if direction not in PORT_DIRECTIONS:
            raise BadInput(f"{path} line {number}: unknown direction '{direction}'")
        if (check, corner) not in PORT_CHECKS:
            raise BadInput(f"{path} line {number}: unknown check '{check}' at corner '{corner}'")
        entry = ports.setdefault(port, {"direction": direction, "slack": {}})
        if entry["direction"] != direction:
            raise BadInput(f"{path} line {number}: {port} has two directions")
        if (check, corner) in entry["slack"]:
            raise BadInput(f"{path} line {number}: {port} {check} at {corner} a second time")
        entry["slack"][check, corner] = value(slack)
    for check, corner in PORT_CHECKS:
        lacking = [port for port, entry in ports.items() if (check, corner) not in entry["slack"]]
        if len(lacking) == len(ports):
            raise BadInput(f"{path}: no {check} slack at corner {corner}")
        if lacking:
            raise BadInput(f"{path}: {len(lacking)} ports lack {check} at {corner}, first {lacking[0]}")
    return ports


def port_group(port, direction):
    base = port.split("[")[0]
    name = "reset" if base.endswith("_rst_n") else base.split("_")[0]
    return f"{name} {direction}"


def largest_change(pairs):
    """Count, and the signed change of largest size with its name, over (name, before, after)."""
    count, worst = 0, None
    for name, before, after in pairs:
        if before is None or after is None:
            continue
        count += 1
        change = after - before
        if worst is None or abs(change) > abs(worst[0]):
            worst = (change, name)
    return count, worst


def over(change, limit):
    # Values carry four decimals, so a change exactly at the limit must not fail on rounding.
    return abs(change) > limit + 1e-9


def listed(names):
    names = sorted(names)
    return ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def compare_sinks(before, after, limit, lines, failures):
    lines.append(f"Clock arrival at existing sinks, after minus before (ps), limit {limit * 1000:.1f} ps")
    lines.append(f"{'region':<12} {'corner':<6} {'sinks':>6} {'change':>8}  pin")
    common = [pin for pin in before if pin in after]
    for corner in SINK_CORNERS:
        by_region = defaultdict(list)
        for pin in common:
            by_region[before[pin]["region"]].append(
                (pin, before[pin]["arrival"][corner], after[pin]["arrival"][corner]))
        for region in sorted(by_region):
            count, worst = largest_change(by_region[region])
            if worst is None:
                lines.append(f"{region:<12} {corner:<6} {count:>6} {'none':>8}  -")
                continue
            change, pin = worst
            lines.append(f"{region:<12} {corner:<6} {count:>6} {change * 1000:>+8.1f}  {pin}")
            moved = [name for name, old, new in by_region[region]
                     if old is not None and new is not None and over(new - old, limit)]
            if moved:
                failures.append(f"{region} at {corner}: {len(moved)} of {count} sinks move by more than "
                                f"{limit * 1000:.1f} ps, most {change * 1000:+.1f} ps at {pin}")
        lost = sorted(pin for pin in common
                      if (before[pin]["arrival"][corner] is None) != (after[pin]["arrival"][corner] is None))
        if lost:
            failures.append(f"at {corner}, {len(lost)} of {len(common)} sinks gain or lose their arrival: "
                            f"{listed(lost)}")

    missing = [pin for pin in before if pin not in after]
    if missing:
        failures.append(f"{len(missing)} of {len(before)} sinks of the before set are missing after: "
                        f"{listed(missing)}")
    moved_region = [pin for pin in common if before[pin]["region"] != after[pin]["region"]]
    if moved_region:
        lines.append(f"Sinks now under another root, not judged: {listed(moved_region)}")
    added = Counter(after[pin]["region"] for pin in after if pin not in before)
    lines.append("New sinks, not judged: " + (", ".join(f"{region} {count}" for region, count in
                                                        sorted(added.items())) or "none"))
    lines.append("")


def scan_ports(ports):
    """The scan ports of a port table, and the rest."""
    scan = {port: entry for port, entry in ports.items() if port_group(port, entry["direction"]).startswith("scan ")}
    return scan, {port: entry for port, entry in ports.items() if port not in scan}


def compare_ports(before, after, limit, lines, failures, title="Port slack, after minus before (ps)"):
    lines.append(f"{title}, limit {limit * 1000:.1f} ps")
    lines.append(f"{'ports':<14} {'check':<6} {'corner':<6} {'timed':>6} {'change':>8}  port")
    common = [port for port in before if port in after]
    groups = defaultdict(list)
    for port in common:
        groups[port_group(port, before[port]["direction"])].append(port)
    for group in sorted(groups):
        for check, corner in PORT_CHECKS:
            pairs = [(port, before[port]["slack"][check, corner], after[port]["slack"][check, corner])
                     for port in groups[group]]
            count, worst = largest_change(pairs)
            if worst is None:
                lines.append(f"{group:<14} {check:<6} {corner:<6} {count:>6} {'none':>8}  -")
            else:
                change, port = worst
                lines.append(f"{group:<14} {check:<6} {corner:<6} {count:>6} {change * 1000:>+8.1f}  {port}")
                if over(change, limit):
                    moved = [name for name, old, new in pairs
                             if old is not None and new is not None and over(new - old, limit)]
                    failures.append(f"{group} {check} at {corner}: {len(moved)} of {count} ports change by more "
                                    f"than {limit * 1000:.1f} ps, most {change * 1000:+.1f} ps at {port}")
            lost = sorted(f"{port} ({'none' if old is None else old} to {'none' if new is None else new})"
                          for port, old, new in pairs if (old is None) != (new is None))
            if lost:
                failures.append(f"{group} {check} at {corner} gains or loses a path: {listed(lost)}")

    missing = [port for port in before if port not in after]
    if missing:
        failures.append(f"{len(missing)} of {len(before)} ports of the before set are missing after: "
                        f"{listed(missing)}")
    added = [port for port in after if port not in before]
    if added:
        lines.append(f"New ports, not judged: {listed(added)}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-sinks", required=True, help="sink arrivals of the earlier layout (CSV)")
    parser.add_argument("--after-sinks", required=True, help="sink arrivals of the later layout (CSV)")
    parser.add_argument("--before-ports", required=True, help="port slacks of the earlier layout (CSV)")
    parser.add_argument("--after-ports", required=True, help="port slacks of the later layout (CSV)")
    parser.add_argument("--before-shift-ports", help="port slacks of the earlier layout in shift mode (CSV)")
    parser.add_argument("--after-shift-ports", help="port slacks of the later layout in shift mode (CSV)")
    parser.add_argument("--sink-limit", type=float, required=True, help="largest arrival change allowed (ns)")
    parser.add_argument("--port-limit", type=float, required=True, help="largest slack change allowed (ns)")
    parser.add_argument("--report", help="also write the comparison to this file")
    args = parser.parse_args()

    lines, failures = [], []
    try:
        before_sinks, after_sinks = read_sinks(args.before_sinks), read_sinks(args.after_sinks)
        before_ports, after_ports = read_ports(args.before_ports), read_ports(args.after_ports)
    except BadInput as error:
        failures.append(str(error))
    else:
        compare_sinks(before_sinks, after_sinks, args.sink_limit, lines, failures)
        if (args.before_shift_ports is None) != (args.after_shift_ports is None):
            failures.append("shift-mode port slacks given for one layout only")
        elif args.before_shift_ports is None:
            compare_ports(before_ports, after_ports, args.port_limit, lines, failures)
        else:
            # The scan ports carry data in shift mode alone. In func mode
            # their budget stands against the layout's mean clock arrival,
            # which every new sink moves: those figures are shown, not judged.
            try:
                before_shift, _ = scan_ports(read_ports(args.before_shift_ports))
                after_shift, _ = scan_ports(read_ports(args.after_shift_ports))
            except BadInput as error:
                failures.append(str(error))
            else:
                before_func_scan, before_rest = scan_ports(before_ports)
                after_func_scan, after_rest = scan_ports(after_ports)
                if not before_shift or set(before_shift) != set(before_func_scan):
                    failures.append("the shift-mode port slacks do not hold the scan ports of the func mode")
                compare_ports({**before_rest, **before_shift}, {**after_rest, **after_shift}, args.port_limit,
                              lines, failures, "Port slack, after minus before (ps), scan ports in shift mode")
                compare_ports(before_func_scan, after_func_scan, args.port_limit, lines, [],
                              "Scan ports in func mode, not judged (budget against the mean clock arrival)")

    lines.extend(f"FAIL  {failure}" for failure in failures)
    lines.append("FAIL" if failures else "PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
