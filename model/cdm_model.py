"""Bit-exact reference model of the cdm_engine code demultiplexer."""

from dataclasses import dataclass, field

CODES = 4
BINS = 512
SHOTS = 512
ZONE_PHOTONS = 512

OUTSIDE_MAX = 127
OVERFLOW_MAX = 63
ZONE_NUMBERS = 256
WEIGHT_MAX = 128
COUNT_MAX = 0xFFFF

CODE_ENABLE = 0x00
PEAK_FIRST = 0x01
PEAK_LAST = 0x02
PEAK_MIN = 0x03

REGISTER_RESET = {CODE_ENABLE: 0xF, PEAK_FIRST: 0, PEAK_LAST: 511, PEAK_MIN: 0}
REGISTER_MASK = {CODE_ENABLE: 0xF, PEAK_FIRST: 0x1FF, PEAK_LAST: 0x1FF, PEAK_MIN: 0xFFFF}

# Registers of each release. Release 1.0 ignores a write to PEAK_MIN.
RELEASES = {
    "1.0": (CODE_ENABLE, PEAK_FIRST, PEAK_LAST),
    "1.1": (CODE_ENABLE, PEAK_FIRST, PEAK_LAST, PEAK_MIN),
}
RELEASE = "1.1"

# Stream item of run() for a core reset at a quiet point
CORE_RESET = "core reset"

PHOTON = 0
REGISTER_WRITE = 1
TABLE_WRITE = 2
MARKER = 3


# Stream words

def _field(value, width, name):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{name} {value} does not fit in {width} bits")
    return value


def photon(shot, fine):
    return _field(shot, 9, "shot") << 13 | _field(fine, 13, "fine time")


def register_write(address, data):
    return REGISTER_WRITE << 30 | _field(address, 6, "address") << 24 | _field(data, 16, "data")


def table_write(shot, code, offset):
    return (TABLE_WRITE << 30 | _field(shot, 9, "shot") << 12
            | _field(code, 2, "code") << 10 | _field(offset, 8, "offset"))


def zone_start():
    return MARKER << 30 | 1 << 29


def zone_end():
    return MARKER << 30


# Pass-2 arithmetic

def subtracted_count(raw, hits):
    return max(512 * raw - hits, 0)


def reciprocal(total):
    """Return (p, m, R) for a weight sum S greater than 0."""
    p = total.bit_length() - 1
    if p >= 8:
        mantissa = total >> (p - 8)
    else:
        mantissa = total << (8 - p)
    return p, mantissa, (1 << 18) // mantissa


def weights(counts):
    """Weights w_c of one photon from its background-subtracted counts n_c."""
    total = sum(counts)
    if total == 0:
        return [0] * len(counts)
    p, _, inverse = reciprocal(total)
    return [min(WEIGHT_MAX, (count * inverse) >> (p + 3)) for count in counts]


def saturating_add(count, weight):
    return min(COUNT_MAX, count + weight)


# Zone schedule

def zone_interval(photons, reassign_cycles=1):
    """Core cycles from a zone's first pass-1 read to the next zone's."""
    if reassign_cycles not in (1, 2):
        raise ValueError("REASSIGN_CYCLES is 1 or 2")
    if photons == 0:
        sweep = 8
    else:
        sweep = photons + 2 + reassign_cycles * (photons - 1) + 8
    return sweep + 516


# Zone processing

@dataclass
class Peak:
    bin: int = 0
    raw: int = 0
    weighted: int = 0


@dataclass
class Zone:
    number: int
    photons: list
    overflow: int
    outside: int
    registers: dict
    raw: list = field(default_factory=list)
    weighted: list = field(default_factory=list)
    hits: list = field(default_factory=list)
    peaks: list = field(default_factory=list)
    suppressed: list = field(default_factory=list)

    @property
    def stored(self):
        return len(self.photons)

    def interval(self, reassign_cycles=1):
        return zone_interval(self.stored, reassign_cycles)

    def packet(self):
        words = [1 << 31 | self.number << 23 | self.outside << 16 | self.overflow << 10 | self.stored]
        for code, peak in enumerate(self.peaks):
            words.append(code << 29 | peak.bin << 16 | peak.raw)
            words.append(code << 29 | 1 << 28 | peak.weighted)
        return words


def code_bins(shot, fine, table, enable):
    """Bin of each code for one photon, None where the code skips it."""
    coarse = fine >> 4
    bins = []
    for code in range(CODES):
        if not enable >> code & 1:
            bins.append(None)
            continue
        offset = table[shot][code]
        if offset is None:
            raise ValueError(f"code table byte {code} of shot {shot} was never written")
        position = coarse - offset
        bins.append(position if position >= 0 else None)
    return bins


def reported_peak(peak, minimum):
    """The peak as the packet reports it, bin 0 with zero counts below PEAK_MIN."""
    if peak.weighted < minimum:
        return Peak()
    return peak


def process_zone(zone, table):
    enable = zone.registers[CODE_ENABLE]
    zone.raw = [[0] * BINS for _ in range(CODES)]
    zone.weighted = [[0] * BINS for _ in range(CODES)]
    zone.hits = [0] * CODES
    bins = [code_bins(shot, fine, table, enable) for shot, fine in zone.photons]

    # pass 1
    for photon_bins in bins:
        for code, position in enumerate(photon_bins):
            if position is not None:
                zone.raw[code][position] += 1
                zone.hits[code] += 1

    # pass 2
    for photon_bins in bins:
        counts = [0 if position is None else subtracted_count(zone.raw[code][position], zone.hits[code])
                  for code, position in enumerate(photon_bins)]
        for code, weight in enumerate(weights(counts)):
            position = photon_bins[code]
            if position is not None:
                zone.weighted[code][position] = saturating_add(zone.weighted[code][position], weight)

    # peak search
    first = zone.registers[PEAK_FIRST]
    last = zone.registers[PEAK_LAST]
    minimum = zone.registers.get(PEAK_MIN, 0)
    zone.peaks = []
    zone.suppressed = []
    for code in range(CODES):
        if first > last:
            zone.peaks.append(Peak())
            continue
        best = first
        for position in range(first + 1, last + 1):
            if zone.weighted[code][position] > zone.weighted[code][best]:
                best = position
        peak = Peak(best, zone.raw[code][best], zone.weighted[code][best])
        reported = reported_peak(peak, minimum)
        if reported is not peak:
            zone.suppressed.append(code)
        zone.peaks.append(reported)


# Stream parser

class Engine:
    """Parses stamp words in order and processes every zone as it closes.

    Zones are processed at their end marker with the code table of that
    moment. This matches the block, whose code-table writes wait until no
    closed zone is queued or in a pass.
    """

    def __init__(self, table=None, release=RELEASE):
        if release not in RELEASES:
            raise ValueError(f"release {release} is not one of {', '.join(RELEASES)}")
        self.release = release
        if table is None:
            self.table = [[None] * CODES for _ in range(SHOTS)]
        else:
            self.table = [list(row) for row in table]
        self.registers = self._reset_registers()
        self.next_number = 0
        self.outside = 0
        self.photons = None
        self.overflow = 0
        self.zone_outside = 0
        self.abandoned = 0
        self.zones = []

    @property
    def inside(self):
        return self.photons is not None

    @property
    def words(self):
        return [word for zone in self.zones for word in zone.packet()]

    def accept(self, word, restart=False):
        if restart:
            self._abandon()

        kind = word >> 30 & 3
        if kind == PHOTON:
            self._photon(word >> 13 & 0x1FF, word & 0x1FFF)
        elif kind == REGISTER_WRITE:
            address = word >> 24 & 0x3F
            if address in self.registers:
                self.registers[address] = word & REGISTER_MASK[address]
        elif kind == TABLE_WRITE:
            self.table[word >> 12 & 0x1FF][word >> 10 & 3] = word & 0xFF
        elif word >> 29 & 1:
            self._abandon()
            self._open()
        elif self.inside:
            self._close()

    def core_reset(self):
        """Core reset at a quiet point, after the packet of every closed zone.

        A reset that meets a zone in its passes or a packet on its way can
        lose zones, which the model does not follow. The code table is kept.
        """
        self.registers = self._reset_registers()
        self.next_number = 0
        self.outside = 0
        self.photons = None

    def _reset_registers(self):
        return {address: REGISTER_RESET[address] for address in RELEASES[self.release]}

    def _photon(self, shot, fine):
        if not self.inside:
            self.outside = min(OUTSIDE_MAX, self.outside + 1)
        elif len(self.photons) < ZONE_PHOTONS:
            self.photons.append((shot, fine))
        else:
            self.overflow = min(OVERFLOW_MAX, self.overflow + 1)

    def _open(self):
        self.photons = []
        self.overflow = 0
        self.zone_outside = self.outside
        self.outside = 0

    def _abandon(self):
        if self.inside:
            self.abandoned += 1
            self.photons = None

    def _close(self):
        zone = Zone(self.next_number, self.photons, self.overflow, self.zone_outside, dict(self.registers))
        process_zone(zone, self.table)
        self.zones.append(zone)
        self.next_number = (self.next_number + 1) % ZONE_NUMBERS
        self.photons = None


def run(stream, table=None, release=RELEASE):
    """Run a list of stamp words, each an int or a (word, restart) pair, and CORE_RESET items."""
    engine = Engine(table, release)
    for item in stream:
        if item == CORE_RESET:
            engine.core_reset()
        elif isinstance(item, tuple):
            engine.accept(*item)
        else:
            engine.accept(item)
    return engine
