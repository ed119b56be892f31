#!/usr/bin/env python3
"""Writes the testbench cases of tests/cases from the reference model."""

import argparse
import random
import textwrap
from pathlib import Path

import cdm_model as model
from cdm_model import (CODE_ENABLE, PEAK_FIRST, PEAK_LAST, PEAK_MIN, register_write, table_write, zone_end,
                       zone_start)

SCRIPT = "model/gen_cases.py"
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

STAMP = 0x0
IDLE = 0x1
RESET = 0x2
END = 0xF


class Stream:
    """Stream entries of one case, with a label for every zone that closes."""

    def __init__(self):
        self.entries = []
        self.labels = []
        self.table = [[None] * model.CODES for _ in range(model.SHOTS)]

    def word(self, word):
        self.entries.append((STAMP, word))

    def idle(self, cycles):
        self.entries.append((IDLE, cycles))

    def core_reset(self):
        self.entries.append((RESET, 0))

    def photons(self, photons):
        for shot, fine in photons:
            self.word(model.photon(shot, fine))

    def start(self, ignored=0):
        self.word(zone_start() | ignored)

    def end(self, label=None, ignored=0):
        self.word(zone_end() | ignored)
        if label is not None:
            self.labels.append(label)

    def zone(self, photons, label):
        self.start()
        self.photons(photons)
        self.end(label)

    def register(self, address, data):
        self.word(register_write(address, data))

    def table_byte(self, shot, code, offset, ignored=0):
        self.table[shot][code] = offset
        self.word(table_write(shot, code, offset) | ignored)

    def whole_table(self, table):
        for shot in range(model.SHOTS):
            for code in range(model.CODES):
                self.table_byte(shot, code, table[shot][code])

    def stamps(self):
        return [value for kind, value in self.entries if kind == STAMP]

    def items(self):
        """Stamp words and core resets, as the model runs them."""
        return [value if kind == STAMP else model.CORE_RESET for kind, value in self.entries if kind in (STAMP, RESET)]


# Photon sources

def random_table(rng):
    return [[rng.randrange(256) for _ in range(model.CODES)] for _ in range(model.SHOTS)]


def fine_time(rng, coarse):
    return coarse << 4 | rng.randrange(16)


def background(rng, count, shots=None):
    shots = shots or range(model.SHOTS)
    return [(rng.choice(shots), fine_time(rng, rng.randrange(512))) for _ in range(count)]


def echo(rng, table, code, distance, count, spread=3, shots=None):
    """Photons of one return of a code, spread over a few bins after its offset."""
    shots = [shot for shot in (shots or range(model.SHOTS)) if table[shot][code] + distance + spread <= 512]
    photons = []
    for _ in range(count):
        shot = rng.choice(shots)
        photons.append((shot, fine_time(rng, table[shot][code] + distance + rng.randrange(spread))))
    return photons


def scene(rng, table, count, share=0.12, shots=None, distances=None):
    """A zone of uniform background with one return for every code."""
    distances = distances or [rng.randrange(16, 250) for _ in range(model.CODES)]
    photons = []
    for code in range(model.CODES):
        photons += echo(rng, table, code, distances[code], int(count * share), shots=shots)
    photons += background(rng, count - len(photons), shots)
    rng.shuffle(photons)
    return photons


def in_bin(rng, table, code, position, count, shots=None):
    """Photons that all land in one bin of a code, from varying shots."""
    shots = [shot for shot in (shots or range(model.SHOTS)) if table[shot][code] + position < 512]
    photons = []
    for _ in range(count):
        shot = rng.choice(shots)
        photons.append((shot, fine_time(rng, table[shot][code] + position)))
    return photons


# Cases

def case_workload(rng):
    stream = Stream()
    table = random_table(rng)
    writes = [(CODE_ENABLE, 0xF), (PEAK_FIRST, 0), (PEAK_LAST, 511)]
    for shot in range(model.SHOTS):
        if shot in (128, 256, 384):
            stream.register(*writes[shot // 128 - 1])
        for code in range(model.CODES):
            stream.table_byte(shot, code, table[shot][code])

    # one register write per zone, at its reset value, alternately inside and after the zone
    for index in range(8):
        photons = scene(rng, table, 512)
        address, data = writes[index % len(writes)]
        inside = index % 2 == 0
        stream.start()
        stream.photons(photons[:256])
        if inside:
            stream.register(address, data)
        stream.photons(photons[256:])
        place = "inside" if inside else "after"
        stream.end(f"512 photons, background and one return per code, register write {place} the zone ({index})")
        if not inside:
            stream.register(address, data)
    return stream, ("Eight full zones back to back, for the sustained workload and the zone interval. Register writes "
                    "between the code-table writes and one per zone, which must not stall the stream, rewrite the "
                    "registers with their reset values.")


def case_random(rng):
    stream = Stream()
    table = random_table(rng)
    stream.whole_table(table)

    def maybe_idle():
        if rng.random() < 0.3:
            stream.idle(rng.choice([1, 2, 3, 7, 20, 150, 2000]))

    def register_word():
        address = rng.choice([CODE_ENABLE, CODE_ENABLE, PEAK_FIRST, PEAK_LAST, 0x03, 0x3F])
        if address == PEAK_FIRST:
            data = rng.randrange(0, 256) | rng.choice([0, 0, 0xFE00])
        elif address == PEAK_LAST:
            data = rng.randrange(256, 512) | rng.choice([0, 0, 0xFE00])
        else:
            data = rng.randrange(1 << 16)
        return register_write(address, data)

    sizes = [rng.randrange(601) for _ in range(10)] + [0, rng.randrange(513, 601)]
    rng.shuffle(sizes)
    for size in sizes:
        outside = rng.choice([0, 0, 1, 5, 30])
        stream.photons(background(rng, outside))
        maybe_idle()

        photons = scene(rng, table, size)
        write = register_word()
        place = rng.choice(["before", "inside", "after"])
        where = rng.randrange(size + 1)

        if place == "before":
            stream.word(write)
        stream.start()
        for number, (shot, fine) in enumerate(photons):
            if place == "inside" and number == where:
                stream.word(write)
            stream.word(model.photon(shot, fine))
            if rng.random() < 0.02:
                stream.idle(rng.randrange(1, 40))
        if place == "inside" and where == size:
            stream.word(write)
        stream.end(f"{size} photons, register write {place} the zone")
        if place == "after":
            stream.word(write)
        maybe_idle()

        shot = rng.randrange(model.SHOTS)
        code = rng.randrange(model.CODES)
        offset = rng.randrange(256)
        table[shot][code] = offset
        stream.table_byte(shot, code, offset)

    stream.photons(background(rng, 3))
    return stream, "Random zone sizes, register writes, code-table writes, outside photons and idle gaps."


def case_edges(rng):
    stream = Stream()
    table = random_table(rng)
    table[0] = [0, 0, 0, 0]
    table[1] = [255, 255, 255, 255]
    table[2] = [0, 85, 170, 255]
    stream.whole_table(table)

    # sizes and counters
    stream.zone([], "empty zone")
    stream.end()
    stream.photons(background(rng, 140))
    stream.start(ignored=0x0ABC_DEF0)
    stream.photons(background(rng, 1))
    stream.end("one photon after 140 outside photons", ignored=0x1234_5678)
    stream.zone(scene(rng, table, 512), "512 photons")
    stream.photons(background(rng, 3))
    stream.zone(scene(rng, table, 513), "513 photons, one dropped")
    stream.zone(scene(rng, table, 600), "600 photons, overflow counter saturated")

    # bins
    below = [(1, fine_time(rng, rng.randrange(255))) for _ in range(60)]
    below += [(2, fine_time(rng, rng.randrange(300))) for _ in range(60)]
    below += background(rng, 30)
    rng.shuffle(below)
    stream.zone(below, "bins below 0")
    stream.zone(in_bin(rng, table, 0, 100, 512), "every photon in bin 100 of code 0")
    times = list(range(512))
    rng.shuffle(times)
    stream.zone([(0, fine_time(rng, time)) for time in times], "every bin hit once, zero weight sum")
    stream.register(CODE_ENABLE, 0x1)
    stream.zone(in_bin(rng, table, 0, 37, 512), "code 0 alone, 512 photons in one bin, largest weighted count")
    stream.register(CODE_ENABLE, 0xF)
    stream.zone(background(rng, 300), "background only")
    stream.zone(scene(rng, table, 512, share=0.05), "background and one weak return per code")

    # search window
    distances = [150, 60, 200, 420]
    stream.register(PEAK_FIRST, 300)
    stream.register(PEAK_LAST, 299)
    stream.zone(scene(rng, table, 200, distances=distances), "PEAK_FIRST above PEAK_LAST, empty window")
    stream.register(PEAK_FIRST, 150)
    stream.register(PEAK_LAST, 150)
    stream.zone(scene(rng, table, 200, distances=distances), "window of bin 150 alone")
    stream.register(PEAK_FIRST, 400)
    stream.register(PEAK_LAST, 511)
    stream.zone(scene(rng, table, 200, distances=distances), "window 400 to 511")
    stream.register(PEAK_FIRST, 0xFE00)
    stream.register(PEAK_LAST, 0xFFFF)

    # markers and ignored fields
    stream.photons(background(rng, 7))
    stream.start()
    stream.photons(scene(rng, table, 100))
    stream.start()
    stream.photons(scene(rng, table, 60))
    stream.end("start marker inside a zone, 100 photons and the outside count of 7 lost")
    stream.register(0x03, 0x0000)
    stream.register(0x3F, 0x1234)
    stream.word(register_write(CODE_ENABLE, 0xFFF0) | 0x00FF_0000)
    stream.zone(scene(rng, table, 50), "every code disabled")
    stream.register(CODE_ENABLE, 0x000F)
    stream.start()
    for shot, fine in scene(rng, table, 100):
        stream.word(model.photon(shot, fine) | rng.randrange(256) << 22)
    stream.end("photons with bits 29:22 set")

    # empty zones in both halves, each after a zone with photons in the other,
    # and a zone in which no word has bit 29 clear
    stream.zone([], "empty zone in half 1")
    stream.zone(scene(rng, table, 40), "40 photons")
    stream.start()
    for shot, fine in scene(rng, table, 40):
        stream.word(model.photon(shot, fine) | 1 << 29)
    stream.end("40 photons with bit 29 set, in half 1")
    stream.zone([], "empty zone in half 0")
    return stream, "Zone sizes, counters, bins, weights, search windows and markers at their limits."


def case_collide(rng):
    stream = Stream()
    table = random_table(rng)
    stream.whole_table(table)

    def pair():
        return rng.randrange(model.SHOTS), fine_time(rng, rng.randrange(256, 512))

    fixed = pair()
    stream.zone([fixed] * 512, "one shot and time 512 times, every code in one bin")

    photons = []
    for distance in range(1, 6):
        pairs = [pair() for _ in range(distance)]
        photons += [pairs[number % distance] for number in range(100)]
    stream.zone(photons, "bins repeating at distances 1 to 5")

    photons = []
    while len(photons) < 512:
        photons += [pair()] * rng.randrange(1, 25)
    stream.zone(photons[:512], "runs of 1 to 24 photons in one bin")

    photons = []
    for distance in [1, 2, 3, 4, 5, 3, 1, 2, 5, 4]:
        photons += in_bin(rng, table, 0, 90, 1)
        photons += [pair() for _ in range(distance - 1)]
    photons += in_bin(rng, table, 0, 90, 512 - len(photons))
    stream.zone(photons, "code 0 in one bin from varying shots")

    photons = []
    shot, fine = pair()
    for number in range(512):
        step = [0, 1, 0, 2, 1, 1, 0, 16][number % 8]
        photons.append((shot, fine - (step << 4)))
    stream.zone(photons, "neighbouring bins alternating")

    pairs = [pair() for _ in range(5)] + [(rng.randrange(model.SHOTS), fine_time(rng, 3))]
    stream.zone([rng.choice(pairs) for _ in range(512)], "random draws from six shot and time pairs")

    stream.register(CODE_ENABLE, 0x5)
    pairs = [pair() for _ in range(3)]
    stream.zone([rng.choice(pairs) for _ in range(300)], "codes 0 and 2 enabled, three pairs")
    stream.register(CODE_ENABLE, 0xF)
    return stream, "Photons that hit the same bins at short distances, for the forwarding of both passes."


def case_ordering(rng):
    stream = Stream()
    table = random_table(rng)
    stream.whole_table(table)
    shots = list(range(40, 48))

    def rewrite(codes, chosen):
        for shot in chosen:
            for code in codes:
                offset = (table[shot][code] + rng.randrange(40, 200)) % 256
                table[shot][code] = offset
                stream.table_byte(shot, code, offset)

    distances = [30, 80, 130, 180]
    stream.zone(scene(rng, table, 512, share=0.2, shots=shots, distances=distances), "512 photons on shots 40 to 47")
    stream.zone(scene(rng, table, 512, share=0.2, shots=shots, distances=distances),
                "512 photons on shots 40 to 47, old table")
    rewrite(range(model.CODES), shots)
    stream.register(PEAK_LAST, 150)
    stream.zone(scene(rng, table, 300, share=0.2, shots=shots, distances=distances),
                "new table, PEAK_LAST 150")
    stream.register(CODE_ENABLE, 0x6)
    stream.register(PEAK_FIRST, 50)
    stream.register(PEAK_LAST, 511)

    stream.start()
    stream.photons(scene(rng, table, 200, share=0.2, shots=shots, distances=distances))
    stream.register(CODE_ENABLE, 0xB)
    stream.end("CODE_ENABLE 0xB written before the end marker")

    photons = scene(rng, table, 200, share=0.2, shots=shots, distances=distances)
    stream.start()
    stream.photons(photons[:100])
    rewrite([1, 3], [40, 41, 42, 43])
    stream.photons(photons[100:])
    stream.end("code-table writes inside the open zone")

    stream.zone(scene(rng, table, 60, share=0.2, shots=shots, distances=distances), "60 photons")
    stream.zone(scene(rng, table, 60, share=0.2, shots=shots, distances=distances), "60 photons, old table")
    stream.end()
    rewrite([0], shots)
    stream.register(CODE_ENABLE, 0xF)
    stream.register(PEAK_FIRST, 0)
    stream.register(PEAK_LAST, 511)
    stream.zone(scene(rng, table, 200, share=0.2, shots=shots, distances=distances),
                "new code 0 offsets, reset register values")
    return stream, ("Code-table and register writes right after end markers while earlier zones are queued. "
                    "Zones use shots 40 to 47, which the writes change.")


def case_reset(rng):
    stream = Stream()
    table = random_table(rng)
    stream.whole_table(table)

    # Rewrite shots whose offsets differ from those of shots 0 and 256, and are
    # not 0, so that a rewrite landing on shot 0 or 256 or with a cleared byte
    # would change the peak of every zone.
    def distinct(shot):
        return all(table[shot][code] not in (0, table[0][code], table[256][code]) for code in range(model.CODES))

    rewritten = sorted(rng.sample([shot for shot in range(1, 256) if distinct(shot)], 6)
                       + rng.sample([shot for shot in range(257, 512) if distinct(shot)], 6))
    for shot in rewritten:
        for code in range(model.CODES):
            stream.table_byte(shot, code, table[shot][code])
    marked = [0, 256] + rewritten

    for index in range(6):
        distances = [20 + 40 * index + 9 * code for code in range(model.CODES)]
        photons = [(shot, fine_time(rng, table[shot][code] + distances[code] + 1))
                   for code in range(model.CODES) for shot in marked]
        photons += scene(rng, table, 512 - len(photons), share=0.15, distances=distances)
        rng.shuffle(photons)
        label = "512 photons, returns at bins " + ", ".join(map(str, distances))
        stream.zone(photons, label)
        stream.idle(300)
    note = ("Resets may be applied once the first packet has been received, because the code table is then "
            "complete and a core reset keeps it. Around a reset, packets may be lost or repeated, but every "
            "packet received must equal one of the packets of reset.result.hex, apart from the zone number and "
            "the outside count in the header (bits 30:16). After the whole table, the bytes of shots "
            + ", ".join(map(str, rewritten)) + " are written again with the values they hold, and the testbench "
            "repeats these writes around core resets. Every zone has one photon of each code from each of these "
            "shots and from shots 0 and 256 in the bin after the return, which is then the peak bin.")
    return stream, "Full zones with distinct packets, for core, ts and host resets. " + note


def case_registers(rng):
    stream = Stream()
    table = random_table(rng)
    stream.whole_table(table)
    distances = [40, 110, 180, 250]

    for enable in range(16):
        stream.register(CODE_ENABLE, enable)
        stream.zone(scene(rng, table, 64, share=0.2, distances=distances), f"CODE_ENABLE {enable:#x}")

    for first, last in [(0, 0), (511, 511), (0, 511), (256, 255), (255, 256), (511, 0), (111, 113)]:
        stream.register(PEAK_FIRST, first)
        stream.register(PEAK_LAST, last)
        stream.zone(scene(rng, table, 64, share=0.2, distances=distances), f"window {first} to {last}")

    stream.register(PEAK_FIRST, 0)
    stream.register(PEAK_LAST, 511)
    stream.register(CODE_ENABLE, 0x1)
    tie = in_bin(rng, table, 0, 50, 10) + in_bin(rng, table, 0, 300, 10)
    rng.shuffle(tie)
    stream.zone(tie, "code 0 alone, equal weighted counts in bins 50 and 300")
    stream.register(PEAK_FIRST, 51)
    stream.zone(tie, "the same photons, window from 51")

    stream.register(CODE_ENABLE, 0xF)
    stream.register(PEAK_FIRST, 0)
    stream.start()
    stream.photons(scene(rng, table, 64, share=0.2, distances=distances))
    stream.register(PEAK_LAST, 100)
    stream.register(CODE_ENABLE, 0x9)
    stream.end("PEAK_LAST and CODE_ENABLE written inside the zone")
    stream.register(0x04, 0x0000)
    stream.register(0x21, 0x0003)
    stream.zone(scene(rng, table, 64, share=0.2, distances=distances), "writes to unused addresses")
    return stream, "Every CODE_ENABLE value, search windows, peak ties and register writes inside a zone."


def case_table(rng):
    stream = Stream()
    shots = [0, 1, 254, 255, 256, 257, 510, 511]
    for shot in shots:
        for code in range(model.CODES):
            stream.table_byte(shot, code, rng.randrange(256))
    table = stream.table
    distances = [25, 75, 125, 175]

    photons = scene(rng, table, 300, share=0.2, shots=shots, distances=distances)
    stream.zone(photons, "shots 0, 1, 254 to 257, 510 and 511")
    stream.table_byte(256, 2, 7)
    stream.zone(photons, "the same photons, byte 2 of shot 256 rewritten")
    stream.table_byte(255, 0, 255, ignored=0x3FE0_0300)
    stream.table_byte(255, 3, 0)
    stream.zone(photons, "the same photons, bytes 0 and 3 of shot 255 rewritten")

    photons = scene(rng, table, 300, share=0.2, shots=shots, distances=distances)
    stream.start()
    stream.photons(photons[:150])
    stream.table_byte(511, 1, 200)
    stream.photons(photons[150:])
    stream.end("byte 1 of shot 511 rewritten inside the zone")

    for code in range(model.CODES):
        stream.table_byte(0, code, 0)
    photons = [(rng.choice([0, 1]), fine_time(rng, rng.choice([60, 61, 300, rng.randrange(512)])))
               for _ in range(200)]
    stream.zone(photons, "shots 0 and 1, shot 0 cleared")
    return stream, ("Byte writes to the code table. Only the bytes of shots 0, 1, 254 to 257, 510 and 511 are "
                    "written, and the photons use no other shot.")


def zone_peaks(table, photons, registers=()):
    """Peaks of a zone at PEAK_MIN 0, for thresholds placed around them."""
    copy = dict(model.REGISTER_RESET)
    copy.update(registers)
    copy[PEAK_MIN] = 0
    zone = model.Zone(0, photons, 0, 0, copy)
    model.process_zone(zone, table)
    return [peak.weighted for peak in zone.peaks]


def case_peak_min(rng):
    stream = Stream()
    shots = list(range(1, 17))
    for code in range(model.CODES):
        stream.table_byte(0, code, 0)
    for shot in shots:
        for code in range(model.CODES):
            stream.table_byte(shot, code, rng.randrange(256))
    table = stream.table
    distances = [60, 120, 180, 240]

    def returns(count, strengths):
        photons = []
        for code, strength in enumerate(strengths):
            photons += echo(rng, table, code, distances[code], strength, spread=1, shots=shots)
        photons += background(rng, count - len(photons), shots)
        rng.shuffle(photons)
        return photons

    def distinct(peaks):
        if sorted(set(peaks)) != peaks or peaks[0] < 2:
            raise RuntimeError(f"case peak_min: peaks {peaks} are not distinct and rising")
        return peaks

    # thresholds around each code's peak, one zone each
    photons = returns(48, [3, 5, 8, 12])
    peaks = distinct(zone_peaks(table, photons))
    for address in (0x07, 0x0B, 0x13, 0x23):
        stream.register(address, 0xFFFF)
    stream.zone(photons, "PEAK_MIN 0 after writes of 0xFFFF to 0x07, 0x0B, 0x13 and 0x23")
    stream.word(register_write(PEAK_MIN, peaks[0] - 1) | 0x00FF_0000)
    stream.zone(photons, f"PEAK_MIN {peaks[0] - 1}, one below the peak of code 0, written with bits 23:16 set")
    for code, peak in enumerate(peaks):
        stream.register(PEAK_MIN, peak)
        stream.zone(photons, f"PEAK_MIN {peak}, equal to the peak of code {code}")
        stream.register(PEAK_MIN, peak + 1)
        stream.zone(photons, f"PEAK_MIN {peak + 1}, one above the peak of code {code}")
    stream.register(PEAK_MIN, 0x8001)
    stream.zone(photons, "PEAK_MIN 0x8001")
    stream.register(PEAK_MIN, 0xFFFF)
    stream.zone(photons, "PEAK_MIN 0xFFFF")

    # a stronger return of code 0 outside the search window
    photons = returns(48, [0, 5, 8, 12])
    photons += echo(rng, table, 0, 20, 12, spread=1, shots=shots) + echo(rng, table, 0, 200, 6, spread=1, shots=shots)
    rng.shuffle(photons)
    window = {PEAK_FIRST: 100, PEAK_LAST: 511}
    inside = zone_peaks(table, photons, window)[0]
    if zone_peaks(table, photons)[0] <= inside:
        raise RuntimeError("case peak_min: the return outside the window is not the larger one")
    stream.register(PEAK_FIRST, 100)
    stream.register(PEAK_MIN, inside)
    stream.zone(photons, f"window 100 to 511, PEAK_MIN {inside}, equal to the peak of code 0 in the window")
    stream.register(PEAK_MIN, inside + 1)
    stream.zone(photons, f"window 100 to 511, PEAK_MIN {inside + 1}, above the window's peak of code 0")

    # raw counts without weight, and an empty zone
    times = list(range(512))
    rng.shuffle(times)
    flat = [(0, fine_time(rng, time)) for time in times]
    stream.register(PEAK_MIN, 1)
    stream.zone(flat, "every bin hit once, zero weights, PEAK_FIRST 100 and PEAK_MIN 1")
    stream.zone([], "empty zone, PEAK_FIRST 100 and PEAK_MIN 1")

    # disabled codes
    photons = returns(48, [4, 5, 8, 12])
    stream.register(PEAK_MIN, 0)
    stream.register(PEAK_FIRST, 20)
    stream.register(CODE_ENABLE, 0x5)
    stream.zone(photons, "codes 1 and 3 disabled, PEAK_FIRST 20 and PEAK_MIN 0")
    stream.register(PEAK_MIN, 1)
    stream.zone(photons, "codes 1 and 3 disabled, PEAK_FIRST 20 and PEAK_MIN 1")
    enabled = zone_peaks(table, photons, {PEAK_FIRST: 20, CODE_ENABLE: 0x5})
    stream.register(PEAK_MIN, enabled[0] + 1)
    stream.zone(photons, f"codes 1 and 3 disabled, PEAK_FIRST 20 and PEAK_MIN {enabled[0] + 1}, above code 0")

    # the largest weighted count, 0xFE00
    stream.register(PEAK_FIRST, 0)
    stream.register(CODE_ENABLE, 0x1)
    photons = in_bin(rng, table, 0, 37, 512, shots)
    for minimum in (0xFE00, 0xFE01):
        stream.register(PEAK_MIN, minimum)
        stream.zone(photons, f"code 0 alone, 512 photons in one bin (0xFE00), PEAK_MIN 0x{minimum:04X}")
    stream.register(CODE_ENABLE, 0xF)

    # register copy at the end marker
    photons = returns(200, [6, 10, 16, 24])
    peaks = distinct(zone_peaks(table, photons))
    stream.register(PEAK_MIN, peaks[1])
    stream.start()
    stream.photons(photons[:150])
    stream.register(PEAK_MIN, peaks[2])
    stream.photons(photons[150:])
    stream.end(f"PEAK_MIN {peaks[1]}, then {peaks[2]} written inside the zone")
    stream.register(PEAK_MIN, 0xFFFF)
    stream.zone(photons, "PEAK_MIN 0xFFFF written after the previous end marker")
    stream.register(PEAK_MIN, 0)
    stream.zone(photons, "PEAK_MIN 0 written after the previous end marker")
    stream.register(PEAK_MIN, peaks[3])
    stream.zone(photons, f"PEAK_MIN {peaks[3]}")
    stream.zone(photons, f"PEAK_MIN {peaks[3]}, queued behind the previous zone, 0 written after it")
    stream.register(PEAK_MIN, 0)

    # core reset between zones
    stream.register(PEAK_MIN, peaks[2])
    stream.register(PEAK_LAST, 200)
    stream.zone(photons, f"PEAK_MIN {peaks[2]} and PEAK_LAST 200")
    stream.register(PEAK_MIN, 0xFFFF)
    stream.photons(background(rng, 5, shots))
    stream.core_reset()
    stream.photons(background(rng, 2, shots))
    stream.zone(photons, "first zone after a core reset, PEAK_MIN and PEAK_LAST at their reset values")
    stream.register(PEAK_MIN, peaks[1])
    stream.zone(photons, f"PEAK_MIN {peaks[1]} after the core reset")
    return stream, ("PEAK_MIN of release 1.1: thresholds around the peaks of each code, a stronger return outside "
                    "the search window, bins with raw counts and no weight, empty zones, disabled codes, the "
                    "largest weighted count, writes inside a zone and after end markers, and a core reset between "
                    "zones. Only shots 0 to 16 are written and used. At the core reset the testbench stops the "
                    "stream until every packet before it has arrived.")


CASES = {
    "workload": (case_workload, 1001),
    "random": (case_random, 1002),
    "edges": (case_edges, 1003),
    "collide": (case_collide, 1004),
    "ordering": (case_ordering, 1005),
    "reset": (case_reset, 1006),
    "registers": (case_registers, 1007),
    "table": (case_table, 1008),
    "peak_min": (case_peak_min, 1009),
}

# Cases of each release and their folder under tests/cases. Release 1.1 runs
# the stream of the random case again, because its writes to 0x03 now set
# PEAK_MIN.
RELEASE_CASES = {
    "1.0": ("", ["workload", "random", "edges", "collide", "ordering", "reset", "registers", "table"]),
    "1.1": ("release_1.1", ["random", "peak_min"]),
}
RELEASE_NOTES = {
    "random": "The stream is that of release 1.0, whose writes to 0x03 set PEAK_MIN in release 1.1.",
}


# Output files

def header(release):
    if release == "1.0":
        return f"// Generated by {SCRIPT}, do not edit."
    return f"// Generated by {SCRIPT} for release {release}, do not edit."


def stream_text(stream, release):
    lines = [header(release)]
    lines += [f"{kind:X}{value:08X}" for kind, value in stream.entries]
    lines.append(f"{END:X}{0:08X}")
    return "\n".join(lines) + "\n"


def result_text(words, release):
    lines = [header(release)]
    lines += [f"{STAMP:X}{word:08X}" for word in words]
    lines.append(f"{END:X}{0:08X}")
    return "\n".join(lines) + "\n"


def info_text(name, stream, summary, engine):
    photons = sum(1 for word in stream.stamps() if word >> 30 == model.PHOTON)
    idle = sum(value for kind, value in stream.entries if kind == IDLE)
    resets = sum(1 for kind, _ in stream.entries if kind == RESET)
    threshold = PEAK_MIN in engine.registers
    title = f"Case {name}" if engine.release == "1.0" else f"Case {name}, release {engine.release}"
    counts = f"Stream entries: {len(stream.entries) + 1}, photon words: {photons}, idle cycles: {idle}"
    counts += f", core resets: {resets}." if resets else "."
    lines = [
        header(engine.release),
        title,
        "",
        textwrap.fill(summary, 100),
        "",
        counts,
        f"Zones closed: {len(engine.zones)}, zones abandoned: {engine.abandoned}, result words: {len(engine.words)}.",
        "Interval R1 and R2 are the scheduled zone intervals in core_clk cycles at REASSIGN_CYCLES 1 and 2.",
    ]
    columns = f"{'zone':>4}  {'stored':>6}  {'overflow':>8}  {'outside':>7}  {'R1':>5}  {'R2':>5}"
    if threshold:
        lines.append(textwrap.fill("PEAK_MIN is that of the zone's register copy, and suppressed lists the codes "
                                   "reported as bin 0 because their peak is below it.", 100))
        columns += f"  {'PEAK_MIN':>8}  {'suppressed':<10}"
    lines += ["", columns + "  description"]
    for zone, label in zip(engine.zones, stream.labels):
        line = (f"{zone.number:>4}  {zone.stored:>6}  {zone.overflow:>8}  {zone.outside:>7}  "
                f"{zone.interval(1):>5}  {zone.interval(2):>5}")
        if threshold:
            suppressed = " ".join(map(str, zone.suppressed)) or "-"
            line += f"  {zone.registers[PEAK_MIN]:>8}  {suppressed:<10}"
        lines.append(f"{line}  {label}")
    return "\n".join(lines) + "\n"


def build_cases():
    """Return the text of every case file, keyed by its path under tests/cases."""
    files = {}
    for release, (folder, names) in RELEASE_CASES.items():
        for name in names:
            builder, seed = CASES[name]
            stream, summary = builder(random.Random(seed))
            if release != "1.0" and name in RELEASE_NOTES:
                summary += " " + RELEASE_NOTES[name]
            engine = model.run(stream.items(), release=release)
            if len(stream.labels) != len(engine.zones):
                raise RuntimeError(f"case {name}: {len(stream.labels)} labels for {len(engine.zones)} zones")
            prefix = f"{folder}/" if folder else ""
            files[f"{prefix}{name}.stream.hex"] = stream_text(stream, release)
            files[f"{prefix}{name}.result.hex"] = result_text(engine.words, release)
            files[f"{prefix}{name}.info.txt"] = info_text(name, stream, summary, engine)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="output folder")
    args = parser.parse_args()
    for name, text in build_cases().items():
        path = args.out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


if __name__ == "__main__":
    main()
