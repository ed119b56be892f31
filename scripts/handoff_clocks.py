#!/usr/bin/env python3
"""Write the clock report of the routed block as the hand-off set's clock table."""

import argparse
import csv
import re
import sys
from pathlib import Path

# Report region, clock, name in the hand-off table, gate instance
REGIONS = [
    ("gate 1", "core_clk", "photon buffer", "u_gate1.u_gate"),
    ("gate 2", "core_clk", "scoring and histogram", "u_gate2.u_gate"),
    ("gate 3", "core_clk", "reassignment", "u_gate3.u_gate"),
    ("gate 4", "core_clk", "readout", "u_gate4.u_gate"),
    ("ungated", "core_clk", "ungated", ""),
    ("records", "core_clk", "storage-gated: configuration records", "u_config.u_record_gate.u_gate"),
    ("fields", "core_clk", "storage-gated: parser fields", "u_intake.u_parser.u_field_gate.u_gate"),
    ("ts_clk", "ts_clk", "ungated", ""),
    ("ts storage", "ts_clk", "storage-gated: stamp FIFO words", "u_intake.u_stamp_fifo.u_memory_gate.u_gate"),
    ("host_clk", "host_clk", "ungated", ""),
]
REGIONAL_GATE_LEVEL_LIMIT = 2
CORNERS = ("ss", "ff")

ROW = re.compile(r"^(?P<region>\S.*?)\s+(?P<kind>register|macro)\s+(?P<count>\d+)\s+(?P<corner>ss|ff)"
                 r"\s+(?P<min>-?[\d.]+)\s+(?P<mean>-?[\d.]+)\s+(?P<max>-?[\d.]+)\s+(?P<spread>-?[\d.]+)\s+\S+$")
SUMMARY = re.compile(r"^(?P<clock>\w+)\s+at (?P<corner>ss|ff): insertion (?P<min>[\d.]+) to (?P<max>[\d.]+) ns"
                     r" \(limit (?P<insertion_limit>[\d.]+)\), skew (?P<skew>[\d.]+) ns \(limit (?P<skew_limit>[\d.]+)\)$")
LEVEL = re.compile(r"^(?P<gate>\S+): level (?P<level>\d+) below (?P<root>\S+)$")
SLEW = re.compile(r"^slowest clock edge at \w+: [\d.]+ ns at \S+$")
KNOWN = [re.compile(pattern) for pattern in (
    r"^Latency from the clock pin to every register and macro clock pin, without OCV derates \(ns\)$",
    r"^region\s+sinks\s+count\s+at\s+min\s+mean\s+max\s+spread\s+latest$",
)]


def parse_report(path):
    rows, summaries, levels, verdict, problems = [], {}, {}, None, []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip():
            continue
        if match := ROW.match(line):
            rows.append(match.groupdict())
        elif match := SUMMARY.match(line):
            summaries[match["clock"], match["corner"]] = match.groupdict()
        elif match := LEVEL.match(line):
            levels[match["gate"]] = int(match["level"])
        elif line in ("PASS", "FAIL"):
            verdict = line
        elif verdict == "FAIL" and line.startswith("  "):
            problems.append(line.strip())
        elif not SLEW.match(line) and not any(pattern.match(line) for pattern in KNOWN):
            raise ValueError(f"{path.name}:{number}: unparsed line: {line}")
    if verdict is None:
        raise ValueError(f"{path.name} has no PASS or FAIL line")
    return rows, summaries, levels, verdict, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="clock report of the routed block")
    parser.add_argument("--gates", type=Path, required=True, help="clock gates and their levels below the clock muxes")
    parser.add_argument("-o", "--output", type=Path, required=True)
    options = parser.parse_args()

    try:
        rows, summaries, report_levels, verdict, problems = parse_report(options.report)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    with open(options.gates, newline="") as file:
        gate_levels = {row["gate"]: row for row in csv.DictReader(line for line in file if not line.startswith("#"))}

    failures = [f"the clock report ends in FAIL: {problem}" for problem in problems]
    if verdict == "FAIL" and not problems:
        failures.append("the clock report ends in FAIL")
    known = {region for region, *_ in REGIONS}
    for row in rows:
        if row["region"] not in known:
            failures.append(f"region {row['region']} of the clock report has no name in the table")
    for gate, level in report_levels.items():
        if gate in gate_levels and int(gate_levels[gate]["level"]) != level:
            failures.append(f"{gate} is at level {gate_levels[gate]['level']} here and {level} in the clock report")

    table = []
    for corner in CORNERS:
        for clock in ("core_clk", "ts_clk", "host_clk"):
            summary = summaries.get((clock, corner))
            if summary is None:
                failures.append(f"the clock report has no {clock} summary at {corner}")
                continue
            sinks = [row for row in rows if row["corner"] == corner
                     and any(region == row["region"] and region_clock == clock for region, region_clock, *_ in REGIONS)]
            table.append({
                "clock": clock, "region": "all", "corner": corner,
                "registers": sum(int(row["count"]) for row in sinks if row["kind"] == "register"),
                "macro_pins": sum(int(row["count"]) for row in sinks if row["kind"] == "macro"),
                "insertion_min_ns": summary["min"], "insertion_max_ns": summary["max"], "skew_ns": summary["skew"],
                "gate": "", "gate_level": "", "insertion_limit_ns": summary["insertion_limit"],
                "skew_limit_ns": summary["skew_limit"], "gate_level_limit": "",
            })
            for region, region_clock, name, gate in REGIONS:
                if region_clock != clock:
                    continue
                found = [row for row in rows if row["region"] == region and row["corner"] == corner]
                if not found:
                    failures.append(f"the clock report has no region {region} at {corner}")
                    continue
                low = min(float(row["min"]) for row in found)
                high = max(float(row["max"]) for row in found)
                level = ""
                if gate:
                    if gate not in gate_levels or gate_levels[gate]["clock"] != clock:
                        failures.append(f"no level for the {clock} gate {gate}")
                        continue
                    level = gate_levels[gate]["level"]
                table.append({
                    "clock": clock, "region": name, "corner": corner,
                    "registers": sum(int(row["count"]) for row in found if row["kind"] == "register"),
                    "macro_pins": sum(int(row["count"]) for row in found if row["kind"] == "macro"),
                    "insertion_min_ns": f"{low:.3f}", "insertion_max_ns": f"{high:.3f}", "skew_ns": f"{high - low:.3f}",
                    "gate": gate, "gate_level": level, "insertion_limit_ns": summary["insertion_limit"],
                    "skew_limit_ns": "",
                    "gate_level_limit": REGIONAL_GATE_LEVEL_LIMIT if gate.startswith("u_gate") else "",
                })

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    with open(options.output, "w", newline="") as file:
        file.write("# cdm_engine clock insertion in ns from each clock pin to the register and SRAM clock pins"
                   " on the extracted layout without OCV derates\n")
        file.write("# skew_limit_ns holds for a whole clock with its gated and ungated regions together."
                   " gate_level is 1 where the clock mux drives the gate directly\n")
        writer = csv.DictWriter(file, fieldnames=list(table[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)
    print(f"{options.output}: {len(table)} rows, clock report {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
