#!/usr/bin/env python3
"""Pin activity of every cell of a flat netlist, from a SAIF file of its nets."""

import argparse
import re
import sys

WORD = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
SAIF_TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", "", text)
    for match in WORD.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    """Ports, vector widths and the pin connections of one flat module."""

    def __init__(self, path, top):
        with open(path) as source:
            self.words = list(tokens(source.read()))
        self.position = 0
        self.ports = set()
        self.ranges = {}
        self.instances = []
        self.find_module(top)
        self.read_body()

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else ("end", "")

    def take(self, expected=None):
        kind, text = self.peek()
        if kind == "end" or (expected is not None and text != expected):
            sys.exit(f"netlist: expected {expected or 'more text'}, found {text or 'the end'}")
        self.position += 1
        return text

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def find_module(self, top):
        while self.peek()[0] != "end":
            if self.take() == "module" and self.take() == top:
                self.skip_to(";")
                return
        sys.exit(f"netlist: module {top} not found")

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def read_body(self):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = self.read_range()
                while True:
                    name = self.take()
                    if bits is not None:
                        self.ranges[name] = bits
                    if word != "wire":
                        self.ports.add(name)
                    if self.take() == ";":
                        break
            elif word == "assign":
                sys.exit("netlist: assign statements are not handled")
            else:
                self.read_instance(word)

    def read_instance(self, cell):
        name = self.take()
        self.take("(")
        pins = []
        while self.peek()[1] == ".":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.read_expression() if self.peek()[1] != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins.append((pin, bits[0]))
            else:
                pins.extend((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))

    def read_expression(self):
        """Bits of a connection, most significant first; None for a constant bit."""
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = self.read_expression()
            while self.take() == ",":
                bits += self.read_expression()
            return bits
        self.take()
        if kind == "number":
            width = int(text.split("'")[0]) if "'" in text and text.split("'")[0] else 1
            return [None] * width
        if self.peek()[1] == "[":
            self.take("[")
            index = int(self.take())
            self.take("]")
            return [f"{text}[{index}]"]
        if text in self.ranges:
            high, low = self.ranges[text]
            step = -1 if high >= low else 1
            return [f"{text}[{index}]" for index in range(high, low + step, step)]
        return [text]


def read_saif(path):
    with open(path) as source:
        words = SAIF_TOKEN.findall(source.read())
    stack = [[]]
    for word in words:
        if word == "(":
            stack.append([])
        elif word == ")":
            if len(stack) < 2:
                sys.exit(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(word)
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        sys.exit(f"{path}: not a SAIF file")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def find_scope(entries, path):
    for name in path:
        found = [entry for entry in entries
                 if isinstance(entry, list) and entry[:1] == ["INSTANCE"] and unescape(entry[1]) == name]
        if not found:
            return None
        entries = found[0]
    return entries


def net_activity(scope):
    activity = {}
    for entry in scope:
        if isinstance(entry, list) and entry[:1] == ["NET"]:
            for net in entry[1:]:
                states = " ".join(f"({' '.join(state)})" for state in net[1:])
                activity[unescape(net[0])] = states
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("saif", help="activity of the nets, from the simulator")
    parser.add_argument("output", help="activity of the cell pins, for the power tool")
    parser.add_argument("--top", default="cdm_engine")
    parser.add_argument("--scope", required=True, help="instance path of the design in the input, with /")
    parser.add_argument("--min-nets", type=float, default=0.95,
                        help="share of the connected nets that must have activity")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    saif = read_saif(arguments.saif)
    header = {entry[0]: entry[1:] for entry in saif[1:] if isinstance(entry, list) and entry[0] != "INSTANCE"}
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            sys.exit(f"{arguments.saif}: no {key}")
    scope = find_scope(saif[1:], arguments.scope.split("/"))
    if scope is None:
        sys.exit(f"{arguments.saif}: no instance {arguments.scope}")
    activity = net_activity(scope)

    connected = {net for _, _, pins in netlist.instances for _, net in pins if net is not None}
    missing = sorted(connected - activity.keys())
    share = 1 - len(missing) / len(connected) if connected else 0.0
    print(f"{len(connected) - len(missing)} of {len(connected)} connected nets have activity ({share:.1%})")
    if missing:
        print("without activity: " + " ".join(missing[:10]) + (" ..." if len(missing) > 10 else ""))

    pins_written = 0
    with open(arguments.output, "w") as output:
        output.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        output.write(f'(DESIGN "{arguments.top}")\n(DIVIDER / )\n')
        output.write(f"(TIMESCALE {' '.join(header['TIMESCALE'])})\n(DURATION {header['DURATION'][0]})\n")
        output.write(f"(INSTANCE {escape(arguments.top)}\n(NET\n")
        for port in sorted(netlist.ports):
            bits = [port]
            if port in netlist.ranges:
                high, low = netlist.ranges[port]
                bits = [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                if bit in activity:
                    output.write(f"({escape(bit)} {activity[bit]})\n")
        output.write(")\n")
        for _, name, pins in netlist.instances:
            known = [(pin, net) for pin, net in pins if net in activity]
            if not known:
                continue
            output.write(f"(INSTANCE {escape(name)}\n(NET\n")
            for pin, net in known:
                output.write(f"({escape(pin)} {activity[net]})\n")
            output.write("))\n")
            pins_written += len(known)
        output.write(")\n)\n")
    print(f"{pins_written} cell pins written to {arguments.output}")

    if share < arguments.min_nets:
        print(f"FAIL only {share:.1%} of the connected nets have activity, below {arguments.min_nets:.0%}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
