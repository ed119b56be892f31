#!/usr/bin/env python3
"""Functional ECO patch: the logic cones that differ between two synthesized netlists.

Both netlists are flat and keep their register names. Every register input,
macro input, clock-gate enable and output port is a sink, and its cone is the
combinational logic back to register outputs, macro outputs, ports and
constants. A sink is changed when its cone differs in structure between the
netlists, or when it is new. The cones of the changed sinks, and the new
registers, are written as a Tcl edit list for the layout database, in which
the gates of the old netlist have other names.
"""

import argparse
import collections
import hashlib
import re
import sys

CLOCK_PINS = {"CLK", "clk0", "clk1", "GATE_N"}
SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(e?df|sdf|sedf|dl|sdl)")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp")


def read_liberty_pins(paths):
    """Pin directions of every cell, and the functions of its outputs, from Liberty files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {}
                    FUNCTIONS[cell] = {}
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    cells[cell].setdefault(pin, match.group(1))
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    FUNCTIONS[cell][pin] = match.group(1)
    return cells


def direction(master, pin):
    """A pin's direction; the bits of a bus take the bus's."""
    pins = PINS[master]
    return pins.get(pin) or pins.get(pin.split("[")[0])


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


class Netlist:
    """A flat structural netlist: ports, cells and their pin connections."""

    def __init__(self, path, pins):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.alias = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = text.split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output"):
                self._ports(keyword, words[1])
            elif keyword in ("wire", "module", "endmodule"):
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.alias[self._net(left)] = self._net(right)
            elif keyword.startswith("sky130_"):
                self._cell(keyword, words[1], pins)
            else:
                sys.exit(f"eco_cones: {path}: statement not understood: {statement[:80]}")
        self._resolve_aliases()
        self._index()

    def _ports(self, direction, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            names = [f"{unescape(name)}[{bit}]" for name in match.group(3).split(",")
                     for bit in range(min(high, low), max(high, low) + 1)]
        else:
            names = [unescape(name) for name in text.split(",")]
        (self.inputs if direction == "input" else self.outputs).extend(names)

    def _net(self, text):
        text = text.strip()
        constant = re.fullmatch(r"1'b([01])", text)
        if constant:
            return f"1'b{constant.group(1)}"
        if text.startswith("\\"):
            return text[1:].strip()
        return text.replace(" ", "")

    def _cell(self, master, text, pins):
        match = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", text, flags=re.S)
        if not match:
            sys.exit(f"eco_cones: cell not understood: {master} {text[:80]}")
        name = unescape(match.group(1))
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|\{[^{}]*\}|[^(){}]*?)\s*\)", match.group(2)):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit for bit in re.split(r",(?![^\[]*\])", net.strip("{} ")) if bit.strip()]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = self._net(bit)
            elif net:
                connections[pin] = self._net(net)
        if master not in pins:
            # Fill, tap and decap cells connect nothing but their supplies
            if connections:
                sys.exit(f"eco_cones: {master} is in no Liberty file")
            return
        self.cells[name] = (master, connections)

    def _resolve_aliases(self):
        def final(net):
            seen = set()
            while net in self.alias and net not in seen:
                seen.add(net)
                net = self.alias[net]
            return net
        for name, (master, connections) in self.cells.items():
            for pin in connections:
                connections[pin] = final(connections[pin])
        self.port_net = {port: final(port) for port in self.inputs + self.outputs}

    def _index(self):
        self.driver = {}
        for port in self.inputs:
            self.driver[self.port_net[port]] = ("port", port)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if direction(master, pin) == "output":
                    self.driver[net] = (name, pin)

    def is_leaf(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master) or CLOCK_GATE.match(master)) or not master.startswith("sky130_fd_sc_hd__")

    def constant(self, net):
        """0 or 1 for a constant or a tie cell's output, else None."""
        if net.startswith("1'b"):
            return net[-1]
        driver = self.driver.get(net)
        if driver and driver[0] != "port" and self.cells[driver[0]][0].endswith("conb_1"):
            return "1" if driver[1] == "HI" else "0"
        return None

    def sinks(self):
        """Every sink pin, as (cell, pin) or ('port', name), with its net."""
        result = {}
        for name, (master, connections) in self.cells.items():
            if not self.is_leaf(name):
                continue
            for pin, net in connections.items():
                if direction(master, pin) == "input" and pin not in CLOCK_PINS:
                    result[(name, pin)] = net
        for port in self.outputs:
            result[("port", port)] = self.port_net[port]
        return result


class Simulation:
    """Values of every net for random values of the cone leaves, many patterns at once.

    A leaf gets the same values in both netlists, taken from its name, so two
    cones with equal values compute the same function of their leaves with
    near certainty. The sign-off equivalence check proves the result.
    """

    BITS = 2048
    MASK = (1 << BITS) - 1
    compiled = {}

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    @classmethod
    def leaf(cls, key):
        value = 0
        for index in range(cls.BITS // 512):
            digest = hashlib.sha512(f"{key}/{index}".encode()).digest()
            value = value << 512 | int.from_bytes(digest, "big")
        return value

    @classmethod
    def function(cls, master, pin):
        key = (master, pin)
        if key not in cls.compiled:
            text = FUNCTIONS.get(master, {}).get(pin)
            if not text:
                sys.exit(f"eco_cones: {master}/{pin} has no Liberty function")
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match.group(0)!r}]", text)
            expression = expression.replace("!", "~")
            cls.compiled[key] = eval(f"lambda v: ({expression}) & {cls.MASK}")
        return cls.compiled[key]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value, pending = self._value(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def _value(self, net):
        constant = self.netlist.constant(net)
        if constant is not None:
            return (self.MASK if constant == "1" else 0), []
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 0, []
        name, pin = driver
        if name == "port":
            return self.leaf(f"port {pin}"), []
        if self.netlist.is_leaf(name):
            return self.leaf(f"pin {name} {pin}"), []
        master, connections = self.netlist.cells[name]
        inputs = {p: n for p, n in connections.items() if direction(master, p) == "input"}
        pending = [n for n in inputs.values() if n not in self.memo]
        if pending:
            return None, pending
        return self.function(master, pin)({p: self.memo[n] for p, n in inputs.items()}), []


def tcl_word(text):
    return "{" + text + "}"


def main():
    global PINS
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist of the frozen release")
    parser.add_argument("new", help="netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_", help="name prefix of new gates and nets")
    parser.add_argument("--layout-netlist", required=True,
                        help="netlist written from the frozen layout, whose nets the patch may reuse")
    parser.add_argument("--tcl", required=True, help="edit list for the layout database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    PINS = read_liberty_pins(args.liberty)
    old = Netlist(args.old, PINS)
    new = Netlist(args.new, PINS)
    old_values = Simulation(old)
    new_values = Simulation(new)

    old_sinks = old.sinks()
    new_sinks = new.sinks()
    new_registers = sorted(name for name in new.cells if new.is_leaf(name) and name not in old.cells)
    gone = sorted(name for name in old.cells if old.is_leaf(name) and name not in new.cells
                  and not old.cells[name][0].endswith("conb_1"))
    if gone:
        sys.exit("eco_cones: the patched netlist lacks registers or macros of the frozen one: " + ", ".join(gone[:10]))
    for name in new_registers:
        if not SEQUENTIAL.match(new.cells[name][0]):
            sys.exit(f"eco_cones: {name} ({new.cells[name][0]}) is new and no register; the ECO adds registers only")

    changed = []
    for sink, net in sorted(new_sinks.items()):
        if sink not in old_sinks:
            changed.append(sink)
        elif new_values.of(net) != old_values.of(old_sinks[sink]):
            changed.append(sink)
    for sink in old_sinks:
        if sink not in new_sinks:
            sys.exit(f"eco_cones: sink {sink} of the frozen netlist is gone")
    for sink in changed:
        if sink[0] == "port":
            sys.exit(f"eco_cones: the cone of output port {sink[1]} changed; the ECO keeps the port logic")

    # Nets of the layout by their values, where a changed cone can stop. The
    # layout's own netlist is simulated, since its repairs may have moved a
    # net name of the synthesis to another function (an inverter pair taken
    # out, say).
    layout = Netlist(args.layout_netlist, PINS)
    layout_values = Simulation(layout)
    reusable = {}
    for net, driver in sorted(layout.driver.items()):
        if driver[0] == "port" or layout.constant(net) is not None:
            continue
        value = layout_values.of(net)
        if value not in (0, Simulation.MASK):
            reusable.setdefault(value, net)

    def reused(net):
        """The frozen layout's net with the same function, if any."""
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or new.is_leaf(driver[0]) or new.constant(net) is not None:
            return None
        return reusable.get(new_values.of(net))

    # Gates of the changed cones, shared gates once
    gates = set()
    stack = [new_sinks[sink] for sink in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or new.is_leaf(driver[0]) or new.constant(net) is not None:
            continue
        if reused(net):
            continue
        gates.add(driver[0])
        master, connections = new.cells[driver[0]]
        for pin, input_net in connections.items():
            if direction(master, pin) == "input":
                stack.append(input_net)

    # A net of the patch is new when a new gate or register drives it, and
    # otherwise the output of a frozen register, macro, gate or port
    def reference(net):
        if new.constant(net) is not None:
            return f"const {new.constant(net)}"
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: net {net} has no driver")
        name, pin = driver
        if name == "port":
            return f"port {tcl_word(pin)}"
        if reused(net):
            return f"net {tcl_word(reused(net))}"
        if name in gates or name in new_registers:
            return f"new {tcl_word(args.prefix + 'net_' + re.sub(r'[^A-Za-z0-9_]', '_', net))}"
        return f"pin {tcl_word(name)} {pin}"

    lines = ["# Generated by scripts/eco_cones.py: the edits of the functional ECO"]
    lines.append("set eco_registers {")
    for name in new_registers:
        master, connections = new.cells[name]
        clock_net = connections.get("CLK")
        clock_driver = new.driver.get(clock_net, ("port", "?"))
        lines.append(f"  {{{tcl_word(name)} {master} {tcl_word(clock_driver[0])}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for name in sorted(gates):
        lines.append(f"  {{{tcl_word(args.prefix + name)} {new.cells[name][0]}}}")
    lines.append("}")

    # Pins of new gates and registers; the Q outputs of new registers and the
    # outputs of new gates create their nets
    lines.append("set eco_pins {")
    for name in sorted(gates) + new_registers:
        master, connections = new.cells[name]
        target = name if name in new_registers else args.prefix + name
        for pin, net in sorted(connections.items()):
            if pin in CLOCK_PINS:
                continue
            pin_direction = direction(master, pin)
            if pin_direction == "output":
                if name in gates or name in new_registers:
                    lines.append(f"  {{{tcl_word(target)} {pin} {reference(net)}}}")
            else:
                lines.append(f"  {{{tcl_word(target)} {pin} {reference(net)}}}")
    lines.append("}")

    # Frozen sinks moved to their new cones
    lines.append("set eco_sinks {")
    for name, pin in changed:
        if name in new_registers:
            continue
        lines.append(f"  {{{tcl_word(name)} {pin} {reference(new_sinks[(name, pin)])}}}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    masters = collections.Counter(new.cells[name][0] for name in gates)
    with open(args.report, "w") as report:
        report.write(f"frozen netlist: {len(old.cells)} cells; patched netlist: {len(new.cells)} cells\n")
        report.write(f"new registers: {len(new_registers)}\n")
        report.write(f"changed sinks of frozen cells: {sum(1 for sink in changed if sink[0] not in new_registers)}\n")
        report.write(f"gates in the changed cones: {len(gates)}\n")
        for master, count in masters.most_common():
            report.write(f"  {count:5d} {master}\n")
        report.write("changed sinks:\n")
        for name, pin in changed:
            if name not in new_registers:
                report.write(f"  {name}/{pin}\n")
        report.write("new registers:\n")
        for name in new_registers:
            report.write(f"  {name} ({new.cells[name][0]})\n")
    print(open(args.report).read().split("changed sinks:")[0], end="")


PINS = {}
FUNCTIONS = {}

if __name__ == "__main__":
    main()
