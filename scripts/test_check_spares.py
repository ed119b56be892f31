#!/usr/bin/env python3
"""The spare check fails damaged copies of the layout with spares, each for its own fault."""

import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

CHECK = Path(__file__).with_name("check_spares.py")
PARALLEL = 4


def option(arguments, name):
    return arguments[arguments.index(name) + 1]


def failures(output):
    """Failed items of a run, each with its line."""
    return {line[6:30].strip(): line for line in output.splitlines() if line.startswith("FAIL  ")}


class Layout:
    """Text edits on a DEF: components, and pins on the nets."""

    def __init__(self, text):
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS", start)
        self.head, self.nets, self.tail = text[:start], text[start:end], text[end:]

    def text(self):
        return self.head + self.nets + self.tail

    def spare(self, pattern):
        match = re.search(rf"^\s*- ({pattern}) \S+ \+", self.head, re.M)
        if not match:
            raise LookupError(f"no component matches {pattern}")
        return match[1]

    def net_of(self, inst, pin):
        """Name of the net that holds a pin, or None."""
        at = self.nets.find(f"( {inst} {pin} )")
        if at < 0:
            return None
        start = self.nets.rfind("\n    - ", 0, at)
        return self.nets[start:].split(None, 2)[1]

    def detach(self, inst, pin):
        self.nets, count = re.subn(rf"\s*\( {re.escape(inst)} {re.escape(pin)} \)", "", self.nets, count=1)
        return count

    def attach(self, inst, pin, net):
        self.nets, count = re.subn(rf"^(\s*- {re.escape(net)})(?= |$)", rf"\g<1> ( {inst} {pin} )",
                                   self.nets, count=1, flags=re.M)
        if count != 1:
            raise LookupError(f"no net {net}")

    def remove(self, inst):
        self.head, count = re.subn(rf"^\s*- {re.escape(inst)} \S+ .*?;\n", "", self.head, count=1, flags=re.M)
        if count != 1:
            raise LookupError(f"no component {inst}")
        self.nets = re.sub(rf"\s*\( {re.escape(inst)} \S+ \)", "", self.nets)

    def move(self, inst, dx):
        pattern = rf"^(\s*- {re.escape(inst)} \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)"
        self.head, count = re.subn(pattern, lambda m: f"{m[1]}{int(m[2]) + dx}", self.head, count=1, flags=re.M)
        if count != 1:
            raise LookupError(f"no placed component {inst}")

    def scan_successor(self, inst_pattern):
        """A scan flip-flop matching the pattern whose Q net holds the next SCD pin, and that pin's cell."""
        flop = re.compile(inst_pattern)
        for match in re.finditer(r"^\s*- \S+([^+;]*)", self.nets, re.M):
            pins = re.findall(r"\( (\S+) (\S+) \)", match[1])
            followers = [inst for inst, pin in pins if pin == "SCD"]
            for inst, pin in pins:
                if pin == "Q" and flop.fullmatch(inst) and followers and self.net_of(inst, "SCD"):
                    return inst, followers[0]
        raise LookupError(f"no flip-flop {inst_pattern} drives an SCD pin directly")


def damage(text, dont_touch, folder):
    """Damaged copies of the inputs, each with the options it changes and the item that must catch it."""
    cases = []

    def save(name, layout, expected):
        path = folder / f"{name}.def"
        path.write_text(layout.text())
        cases.append((name, {"--def": path}, expected))

    base = Layout(text)
    cluster = base.spare(r"spare_[a-z][a-z0-9]*_\d+_xor2")[:-len("_xor2")]
    flop = base.spare(r"spare_[a-z][a-z0-9]*_\d+_reset")
    signal = re.search(r"^\s*- (?!\S*spare_)(\S+) \( (?!PIN)\S+ \S+ \) \( (?!\S*spare_)\S+ \S+ \).*?\+ USE SIGNAL",
                       base.nets, re.M)[1]

    layout = Layout(text)
    layout.detach(f"{cluster}_nand2", "Y")
    layout.attach(f"{cluster}_nand2", "Y", signal)
    save("gate_output_used", layout, "cluster outputs free")

    layout = Layout(text)
    if not layout.detach(f"{cluster}_nand2", "B"):
        raise LookupError(f"{cluster}_nand2/B is on no net")
    save("gate_input_open", layout, "cluster inputs tied")

    layout = Layout(text)
    layout.remove(f"{cluster}_xor2")
    save("cluster_without_xor2", layout, "cluster cells")

    layout = Layout(text)
    layout.head = layout.head.replace(f"- {cluster}_inv_b ", f"- {cluster}_inv_c ", 1)
    layout.nets = layout.nets.replace(f"( {cluster}_inv_b ", f"( {cluster}_inv_c ")
    save("unknown_role", layout, "spare names")

    # a spare on a leaf net of 1.1, since the distance of those on new
    # leaves is that of the new leaf from its feeder
    layout = Layout(text)
    on_leaf = [name for name in re.findall(r"^\s*- (spare_[a-z][a-z0-9]*_\d+_reset) ", layout.head, re.M)
               if (layout.net_of(name, "CLK") or "").startswith("clknet_leaf_")]
    if not on_leaf:
        raise LookupError("no spare flip-flop hangs on a leaf net of 1.1")
    die_x = int(re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) ", text)[1])
    at = int(re.search(rf"^\s*- {on_leaf[0]} \S+ .*?\( (-?\d+) ", layout.head, re.M)[1])
    layout.move(on_leaf[0], 300000 if at + 300000 < die_x else -300000)
    save("spare_flop_far_from_leaf", layout, "site near leaf")

    # a sibling leaf on a parent net, away from every leaf on that net
    layout = Layout(text)
    sibling = [name for name in re.findall(r"^\s*- (eco2_clock_leaf_\d+) ", layout.head, re.M)
               if not (layout.net_of(name, "A") or "").startswith("clknet_leaf_")]
    if not sibling:
        raise LookupError("no new leaf hangs on a parent net")
    at = int(re.search(rf"^\s*- {sibling[0]} \S+ .*?\( (-?\d+) ", layout.head, re.M)[1])
    layout.move(sibling[0], 300000 if at + 300000 < die_x else -300000)
    save("sibling_leaf_far_from_leaves", layout, "site near leaf")

    layout = Layout(text)
    if not layout.detach(flop, "SCE"):
        raise LookupError(f"{flop}/SCE is on no net")
    save("spare_flop_scan_enable_open", layout, "site scan enable")

    for name, pattern, expected in (("spare_flop_out_of_chain", r"spare_\w+", "site in a scan chain"),
                                    ("flop_out_of_chain", r"(?!spare_)\S+", "chain")):
        layout = Layout(text)
        skipped, follower = layout.scan_successor(pattern)
        layout.detach(follower, "SCD")
        layout.attach(follower, "SCD", layout.net_of(skipped, "SCD"))
        save(name, layout, expected)

    touch = folder / "dont_touch_short.txt"
    lines = Path(dont_touch).read_text().splitlines()
    kept = [line for line in lines if line.strip() != f"{cluster}_xor2"]
    if len(kept) == len(lines):
        raise LookupError(f"{cluster}_xor2 is not in {dont_touch}")
    touch.write_text("\n".join(kept) + "\n")
    cases.append(("dont_touch_entry_missing", {"--dont-touch": touch}, "cluster dont_touch"))
    cases.append(("settings_missing", {"--settings": folder / "absent.mk"}, "readable inputs"))
    return cases


def run_all(jobs, folder):
    """Run the check for each (name, arguments), four at a time: exit code and output by name."""
    results = {}
    waiting = list(jobs)
    running = {}
    while waiting or running:
        while waiting and len(running) < PARALLEL:
            name, arguments = waiting.pop(0)
            log = open(folder / f"{name}.log", "w+")
            process = subprocess.Popen([sys.executable, str(CHECK), *arguments], text=True,
                                       stdout=log, stderr=subprocess.STDOUT)
            running[name] = process, log
        for name, (process, log) in list(running.items()):
            if process.poll() is not None:
                log.seek(0)
                results[name] = process.returncode, log.read()
                log.close()
                del running[name]
        time.sleep(0.2)
    return results


def main():
    arguments = sys.argv[1:]
    layout = Path(option(arguments, "--def"))
    start = time.time()
    failed = False

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        try:
            cases = damage(layout.read_text(), option(arguments, "--dont-touch"), folder)
        except (OSError, LookupError, TypeError) as error:
            print(f"FAIL  cannot damage {layout}: {error}")
            cases = []
            failed = True
        cases.append(("release_1_1", {"--def": option(arguments, "--before")}, "spare names"))

        # The hand-off list of the layout with one spare left out
        listed = folder / "spares.csv"
        lefs = [value for key, value in zip(arguments, arguments[1:]) if key == "--lef"]
        made = subprocess.run([sys.executable, str(CHECK.parent / "spare_list.py"), "--def", str(layout),
                               "--settings", option(arguments, "--settings"), "-o", str(listed),
                               *[item for lef in lefs for item in ("--lef", lef)]],
                              capture_output=True, text=True)
        if made.returncode != 0:
            print(f"FAIL  cannot list the spares: {made.stdout}{made.stderr}")
            failed = True
        else:
            rows = listed.read_text().splitlines()
            (folder / "spares_short.csv").write_text("\n".join(rows[:1] + rows[2:]) + "\n")
            cases.append(("handoff_list_short", {"--list": folder / "spares_short.csv"}, "hand-off list"))

        jobs = [("layout", arguments)]
        for name, changes, expected in cases:
            changed = list(arguments)
            for key, value in changes.items():
                if key in changed:
                    changed[changed.index(key) + 1] = str(value)
                else:
                    changed += [key, str(value)]
            jobs.append((name, changed))
        results = run_all(jobs, folder)

    # The layout itself: its verdict is the check's (make check-spares), and
    # here only its own misses are shown, against which the damages count
    code, output = results["layout"]
    baseline = failures(output)
    passed = code == 0 and output.rstrip().endswith("PASS")
    print(f"{'PASS' if passed else 'MISS'}  layout with spares (exit {code}), not judged here")
    for line in output.splitlines():
        if line.startswith("FAIL  ") or not line.startswith(("PASS", "FAIL", " ")):
            print(f"      {line}")
    failed |= code not in (0, 1)

    # Each damage must fail its own item, on a line that differs from the layout's
    for name, changes, expected in cases:
        code, output = results[name]
        new = {item: line for item, line in failures(output).items() if baseline.get(item) != line}
        hits = [item for item in new if item == expected or item.startswith(f"{expected} ")]
        caught = code == 1 and output.rstrip().endswith("FAIL") and bool(hits)
        others = sorted(set(new) - set(hits))
        print(f"{'PASS' if caught else 'FAIL'}  {name:28s} exit {code}, "
              + (new[hits[0]][6:][:140] if hits else f"no new fault in {expected}")
              + (f" (also {len(others)}: {', '.join(others[:3])}{' ...' if len(others) > 3 else ''})" if others else ""))
        failed |= not caught

    print(f"{len(jobs)} runs in {time.time() - start:.0f} s")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
