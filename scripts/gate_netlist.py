#!/usr/bin/env python3
"""Scan chain lengths and deliberately broken copies of a routed netlist."""

import argparse
import re
import sys

CHAIN_COUNT = 8
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\d+)\s+flip-flops\b")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM"}
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+|inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df\w*$")
LOCKUP_LATCH = re.compile(r"^sky130_fd_sc_hd__dlxtn_\d+$")


def read_chain_lengths(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            match = CHAIN_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAIN_COUNT)):
        sys.exit(f"{path}: expected chains 0 to {CHAIN_COUNT - 1}, found {sorted(lengths)}")
    return lengths


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), match.group(2).strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.instances[name] = (cell, pins, match.span(3))
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = name
        if not self.instances:
            sys.exit(f"{path}: no cell instances found")

    def driver(self, net):
        name = self.drivers.get(net)
        if name is None:
            return None, None, None
        cell, pins, _ = self.instances[name]
        return name, cell, pins

    def through_buffers(self, net):
        """First cell behind net that is neither a buffer nor an inverter, and the net it drives."""
        while True:
            name, cell, pins = self.driver(net)
            if name is None or not BUFFER.match(cell):
                return name, cell, pins, net
            net = pins["A"]

    def trace_chain(self, chain):
        """Scan flip-flops of a chain in shift order, traced back from scan_out."""
        flops = []
        net = f"scan_out[{chain}]"
        start = f"scan_in[{chain}]"
        while True:
            name, cell, pins, net = self.through_buffers(net)
            if name is None and net == start:
                break
            if name is None:
                sys.exit(f"chain {chain}: net {net} has no driver")
            if SCAN_FLOP.match(cell):
                flops.append(name)
                net = pins["SCD"]
            elif LOCKUP_LATCH.match(cell):
                net = pins["D"]
            else:
                sys.exit(f"chain {chain}: {name} ({cell}) is neither a buffer, a scan flip-flop nor a lockup latch")
        flops.reverse()
        return flops

    def reconnect(self, instance, pin, net):
        _, _, (begin, end) = self.instances[instance]
        body = self.text[begin:end]
        body, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()]*?)\s*\)", f".{pin}({net})", body)
        if count != 1:
            sys.exit(f"{instance}: pin {pin} found {count} times")
        self.text = self.text[:begin] + body + self.text[end:]

    def write(self, path, first_line):
        with open(path, "w") as output:
            output.write(f"// {first_line}\n")
            output.write(self.text)


def plusargs(args):
    lengths = read_chain_lengths(args.report)
    print(" ".join(f"+chain_{chain}={lengths[chain]}" for chain in sorted(lengths)))


def break_chain(args):
    netlist = Netlist(args.netlist)
    flops = netlist.trace_chain(args.chain)
    if not flops:
        sys.exit(f"chain {args.chain}: no scan flip-flops traced")
    victim = flops[len(flops) // 2]
    netlist.reconnect(victim, "SCD", "1'b0")
    netlist.write(args.output, f"Written by scripts/gate_netlist.py break-chain: SCD of {victim} tied to 0")
    print(f"chain {args.chain}: {len(flops)} flip-flops traced, SCD of {victim} (position {len(flops) // 2}) tied to 0")


def hold_output(args):
    netlist = Netlist(args.netlist)
    name, cell, pins, _ = netlist.through_buffers(args.port)
    if name is None or not SCAN_FLOP.match(cell):
        sys.exit(f"{args.port}: driven by {name} ({cell}), not by a flip-flop through buffers")
    # An escaped name ends at white space, which must stay before the bracket
    output = pins["Q"] + " " if pins["Q"].startswith("\\") else pins["Q"]
    netlist.reconnect(name, "D", output)
    netlist.write(args.output, f"Written by scripts/gate_netlist.py hold-output: D of {name} fed from its own Q")
    print(f"{args.port}: {name} now loads its own output and never leaves its start value")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("plusargs", help="chain lengths of the chain report as plusargs")
    command.add_argument("report")
    command.set_defaults(run=plusargs)

    command = commands.add_parser("break-chain", help="tie the scan input of a flip-flop in mid-chain to 0")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--chain", type=int, default=3)
    command.set_defaults(run=break_chain)

    command = commands.add_parser("hold-output", help="make the flip-flop behind an output port hold its value")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--port", default="stamp_ready")
    command.set_defaults(run=hold_output)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
