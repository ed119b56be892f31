#!/usr/bin/env python3
"""The hand-off check passes the set and fails each damaged copy of it."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_handoff.py")


def shift_values(text, pin, timing_type, amount):
    """The Liberty text with one arc's tables of a pin moved by an amount, in ns."""
    start = text.index(f'pin("{pin}")')
    timing = text.index(f"timing_type : {timing_type};", start)
    if timing > text.index("pin(", start + 1):
        raise ValueError(f"{pin} has no {timing_type} arc")
    end = min(position for position in (text.find("timing_type", timing + 1), text.find("pin(", timing)) if position > 0)

    def moved(match):
        return ",".join(f"{float(value) + amount:.5f}" for value in match[0].split(","))

    return text[:timing] + re.sub(r"-?\d+\.\d+(?:,-?\d+\.\d+)+", moved, text[timing:end]) + text[end:]


def damage_gds(source, target, design, label):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    top = layout.cell(design)
    for index in layout.layer_indexes():
        for shape in list(top.shapes(index).each()):
            if shape.is_text() and shape.text_string == label:
                top.shapes(index).erase(shape)
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="hand-off folder")
    parser.add_argument("--work", type=Path, required=True, help="folder of the hand-off runs' reports")
    parser.add_argument("--design", default="cdm_engine")
    parser.add_argument("--timing-run", required=True, help="command of a constraint run of the set")
    parser.add_argument("--log-check", required=True, help="command that fails on a constraint matching nothing")
    options = parser.parse_args()
    design, folder, work = options.design, options.folder, options.work
    test_dir = work / "test"
    shutil.rmtree(test_dir, ignore_errors=True)

    # Each case: what it damages, the file, how, and the words of the miss it must give
    def text_edit(function):
        return lambda source, target: target.write_text(function(source.read_text()))

    def replace_once(old, new):
        def edit(text):
            if old not in text:
                raise ValueError(f"'{old}' not found")
            return text.replace(old, new, 1)
        return edit

    cases = [
        ("setup arc of stamp_data[5] 0.1 ns late in the ss model", folder, f"{design}_ss.lib",
         text_edit(lambda text: shift_values(text, "stamp_data[5]", "setup_rising", 0.1)),
         "ss stamp_data[5] setup"),
        ("ss model in place of the ff model", folder, f"{design}_ff.lib",
         lambda source, target: target.write_text(
             (source.parent / f"{design}_ss.lib").read_text().replace(f"library ({design}_ss)", f"library ({design}_ff)")),
         "ff result_data[0] clock_to_output_late"),
        ("result_valid on met5 in the LEF", folder, f"{design}.lef",
         text_edit(lambda text: re.sub(r"(PIN result_valid\b.*?\n\s*LAYER )met3", r"\1met5", text, count=1, flags=re.S)),
         "LEF pin result_valid has a shape on met5"),
        ("stamp_valid 10 um off in the pin order", folder, f"{design}_pins.csv",
         text_edit(lambda text: re.sub(r"^(stamp_valid,[^\n]*,)([\d.]+)$",
                                       lambda match: f"{match[1]}{float(match[2]) + 10:.3f}", text, flags=re.M)),
         "pin order puts stamp_valid at"),
        ("label of scan_en gone from the GDS", folder, f"{design}.gds",
         lambda source, target: damage_gds(source, target, design, "scan_en"),
         "GDS has no label scan_en"),
        ("ff port timing report missing", work, "arcs_ff.csv", None, "arcs_ff.csv is missing"),
        ("unparsed row in a port slack report", work, "ports_func_ss_block.csv",
         text_edit(lambda text: text + "stamp_valid slack 1.2 ns\n"), "unparsed row"),
        ("stamp_ready slack 50 ps apart under the hand-off constraints", work, "ports_func_ff_handoff.csv",
         text_edit(lambda text: re.sub(r"^stamp_ready,([-\d.]+),",
                                       lambda match: f"stamp_ready,{float(match[1]) + 0.05:.4f},", text, flags=re.M)),
         "func_ff stamp_ready setup slack"),
        ("sign-off procedure left in the hand-off constraints", folder, f"{design}_func_ss.sdc",
         text_edit(replace_once("\n# Functional clocks", "\nsource /opt/signoff/sdc.tcl\n# Functional clocks")),
         "still holds 'source'"),
        ("readout region missing from the clock table", folder, f"{design}_clocks.csv",
         text_edit(lambda text: "".join(line for line in text.splitlines(True) if ",readout," not in line)),
         "no core_clk readout"),
    ]

    def copy_of(case_dir, damaged_folder=None, name=None, edit=None):
        copies = {}
        for source_dir, label in ((folder, "set"), (work, "work")):
            target_dir = case_dir / label
            target_dir.mkdir(parents=True)
            copies[source_dir] = target_dir
            for path in source_dir.iterdir():
                if path.is_file():
                    (target_dir / path.name).symlink_to(path.resolve())
        if name is not None:
            target = copies[damaged_folder] / name
            target.unlink()
            if edit is not None:
                edit(damaged_folder / name, target)
        return copies[folder], copies[work]

    def check(set_dir, work_dir):
        result = subprocess.run([sys.executable, str(CHECK), str(set_dir), "--work", str(work_dir),
                                 "--design", design], capture_output=True, text=True)
        misses = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("FAIL")]
        return result.returncode, misses

    results = []
    code, misses = check(*copy_of(test_dir / "intact"))
    print(f"{'pass' if code == 0 else 'FAIL'}  intact copy passes (exit {code}){': ' + misses[0] if misses else ''}")
    results.append(code == 0)

    for number, (title, damaged_folder, name, edit, expected) in enumerate(cases, start=1):
        code, misses = check(*copy_of(test_dir / f"case{number}", damaged_folder, name, edit))
        hits = [miss for miss in misses if expected in miss]
        caught = code == 1 and bool(hits)
        shown = hits[0] if hits else (misses[0] if misses else "no miss")
        print(f"{'pass' if caught else 'FAIL'}  {title}: caught (exit {code}, {len(misses)} misses): {shown}")
        results.append(caught)

    # A constraint that matches nothing must show in the run's log
    run_dir = test_dir / "timing_run"
    run_dir.mkdir(parents=True)
    sdc = run_dir / f"{design}_func_ss.sdc"
    sdc.write_text((folder / f"{design}_func_ss.sdc").read_text()
                   + "set_false_path -from [get_ports stamp_strobe]\n")
    log = run_dir / "run.log"
    environment = dict(os.environ, HANDOFF_SDC=str(sdc), HANDOFF_REPORT=str(run_dir / "ports.csv"))
    with open(log, "w") as file:
        timing_run = subprocess.run(["bash", "-c", options.timing_run], env=environment, stdout=file, stderr=subprocess.STDOUT)
    result = subprocess.run([options.log_check, str(log)], capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if "stamp_strobe" in line]
    caught = timing_run.returncode != 0 or (result.returncode != 0 and bool(lines))
    print(f"{'pass' if caught else 'FAIL'}  constraint on a missing port caught (run exit {timing_run.returncode},"
          f" log check exit {result.returncode}): {lines[0] if lines else 'no line'}")
    results.append(caught)

    print(f"{sum(results)} of {len(results)} cases as they must be")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
