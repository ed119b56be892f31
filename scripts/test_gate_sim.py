#!/usr/bin/env python3
"""The gate-level scan and reset benches pass the routed netlist and fail broken inputs."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EDIT = ROOT / "scripts" / "gate_netlist.py"
SCAN_BENCH = (ROOT / "tb" / "gate" / "scan_shift_tb.sv", "scan_shift_tb")
RESET_BENCH = (ROOT / "tb" / "gate" / "reset_x_tb.sv", "reset_x_tb")
BROKEN_CHAIN = 3
TIMEOUT_S = 900


class Runner:
    def __init__(self, simulator, work):
        self.simulator = shlex.split(simulator)
        self.work = work
        self.results = []

    def simulate(self, name, netlist, bench, plusargs=()):
        testbench, top = bench
        command = [*self.simulator, str(netlist), str(testbench), top, *plusargs]
        start = time.monotonic()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
            code, output = result.returncode, result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            code, output = None, f"timed out after {TIMEOUT_S} s\n"
        except OSError as error:
            code, output = None, f"not started: {error}\n"
        seconds = time.monotonic() - start
        (self.work / f"{name}.log").write_text(output)
        return code, output, seconds

    def record(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}", flush=True)
        self.results.append(passed)


def edit(arguments):
    result = subprocess.run([sys.executable, str(EDIT), *arguments], capture_output=True, text=True)
    message = (result.stdout + result.stderr).strip()
    return result.returncode == 0, message


def chain_lines(output):
    return dict(re.findall(r"^chain (\d+)  length found .*  (pass|FAIL)$", output, re.M))


def test_scan(runner, netlist, report):
    ok, plusargs = edit(["plusargs", str(report)])
    if not ok:
        runner.record(False, f"chain report not read: {plusargs}")
        return
    plusargs = plusargs.split()

    code, output, seconds = runner.simulate("scan_good", netlist, SCAN_BENCH, plusargs)
    lines = chain_lines(output)
    passed = code == 0 and "SCAN SHIFT PASS" in output and len(lines) == 8 and set(lines.values()) == {"pass"}
    runner.record(passed, f"routed netlist shifts all eight chains (exit {code}, {seconds:.0f} s)")

    broken = runner.work / "scan_broken.v"
    ok, message = edit(["break-chain", str(netlist), str(broken), "--chain", str(BROKEN_CHAIN)])
    if not ok:
        runner.record(False, f"broken netlist not written: {message}")
        return
    print(f"      {message}")
    code, output, seconds = runner.simulate("scan_broken", broken, SCAN_BENCH, plusargs)
    lines = chain_lines(output)
    expected = {str(chain): "FAIL" if chain == BROKEN_CHAIN else "pass" for chain in range(8)}
    caught = code not in (0, None) and "SCAN SHIFT FAIL" in output and lines == expected
    runner.record(caught, f"broken chain {BROKEN_CHAIN} caught, the other seven pass (exit {code}, {seconds:.0f} s)")


def test_reset(runner, netlist, reset_args):
    code, output, seconds = runner.simulate("reset_good", netlist, RESET_BENCH, reset_args)
    runner.record(code == 0 and "RESET X PASS" in output,
                  f"routed netlist leaves reset with known control outputs (exit {code}, {seconds:.0f} s)")

    for port in ("stamp_ready", "result_valid"):
        held = runner.work / f"reset_{port}_held.v"
        ok, message = edit(["hold-output", str(netlist), str(held), "--port", port])
        if not ok:
            runner.record(False, f"netlist with {port} held not written: {message}")
            continue
        print(f"      {message}")
        code, output, seconds = runner.simulate(f"reset_{port}_held", held, RESET_BENCH, reset_args)
        caught = code not in (0, None) and "RESET X FAIL" in output and f"{port} is " in output
        runner.record(caught, f"{port} left at X caught (exit {code}, {seconds:.0f} s)")

    code, output, seconds = runner.simulate("reset_never", netlist, RESET_BENCH, ["+reset_ns=0"])
    caught = code not in (0, None) and "RESET X FAIL" in output
    runner.record(caught, f"run without a reset caught (exit {code}, {seconds:.0f} s)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["scan", "reset"])
    parser.add_argument("--sim", required=True, help="command that takes NETLIST TESTBENCH TOP [+PLUSARG...]")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "flow" / "8_route.v")
    parser.add_argument("--report", type=Path, default=ROOT / "build" / "flow" / "reports" / "scan_chains.rpt")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "gatesim")
    parser.add_argument("--reset-ns", type=float, help="length of the power-up reset, where not the bench's own")
    args = parser.parse_args()

    # Private copies, so that a flow run that rewrites its results in the
    # meantime cannot mix two layouts into one test
    work = args.work / f"test-{args.check}"
    work.mkdir(parents=True, exist_ok=True)
    runner = Runner(args.sim, work)
    netlist = work / "8_route.v"
    report = work / "scan_chains.rpt"
    try:
        shutil.copyfile(args.netlist, netlist)
        if args.check == "scan":
            shutil.copyfile(args.report, report)
    except OSError as error:
        runner.record(False, f"inputs not copied: {error}")
    else:
        if args.check == "scan":
            test_scan(runner, netlist, report)
        else:
            test_reset(runner, netlist, [f"+reset_ns={args.reset_ns}"] if args.reset_ns else [])

    failed = runner.results.count(False)
    print(f"{len(runner.results) - failed} passed, {failed} failed")
    return 1 if failed or not runner.results else 0


if __name__ == "__main__":
    sys.exit(main())
