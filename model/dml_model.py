"""Bit-exact reference model of the Bagley-DML demodulation lane."""

import re
from dataclasses import dataclass
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "dml_pkg.sv"


def package_parameter(name):
    """Integer localparam of the RTL package, so that the package stays the only place it is set."""
    pattern = rf"^\s*localparam\s+int\s+{name}\s*=\s*(\d+)\s*;"
    values = re.findall(pattern, PACKAGE.read_text(), re.MULTILINE)
    if len(values) != 1:
        raise ValueError(f"{name} is not set exactly once in {PACKAGE}")
    return int(values[0])


# Band geometry
COLUMNS = 640
ROWS = 3
PIXELS = ROWS * COLUMNS
PASSES = 12
BEATS_PER_PASS = PIXELS // 2
BEATS_PER_BAND = PASSES * BEATS_PER_PASS
SLOTS = 3
NCAND = package_parameter("NCAND")

# Tags
START = 0x10
TAP_MASK = 0xFFF

# Schedule
ACCEPTED_QUAD_COUNTS = ((1, 1, 1), (1, 2, 0), (2, 1, 0))

# CORDIC
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
GUARD_BITS = 2
INVERSE_GAIN = 39797
MAGNITUDE_SHIFT = 16 + GUARD_BITS
HALF_TURN = 32768
TURN = 65536

# Unwrapper
PAIRS = ((0, 1), (0, 2), (1, 2))
DIFFERENCE_LIMIT = 2047
AMPLITUDE_MAX = 4095
DISTANCE_MAX = 65535
OFFSET_BITS = 18

# Registers
SCHED0 = 0x020
SCHED1 = 0x024
RANGE = 0x030
PHASE_OFFSET = 0x040
WEIGHTS = 0x050
REF_SLOT = 0x054
DIST_OFFSET = 0x058
AMP_THRESHOLD = 0x05C
RESID_THRESHOLD = 0x060
LATTICE = 0x100


def lattice_address(candidate, slot):
    return LATTICE + 16 * candidate + 4 * slot


def configuration_masks(ncand=NCAND):
    masks = {
        SCHED0: 0xFFFFFFFF,
        SCHED1: 0x0000FFFF,
        WEIGHTS: 0x07FFFFFF,
        REF_SLOT: 0x00000003,
        DIST_OFFSET: 0x0000FFFF,
        AMP_THRESHOLD: 0x00000FFF,
        RESID_THRESHOLD: 0xFFFFFFFF,
    }
    for slot in range(SLOTS):
        masks[RANGE + 4 * slot] = 0xFFFF
        masks[PHASE_OFFSET + 4 * slot] = 0xFFFF
    for candidate in range(ncand):
        for slot in range(SLOTS):
            masks[lattice_address(candidate, slot)] = (1 << OFFSET_BITS) - 1
    return masks


RESET_VALUES = {SCHED0: 0xD951C840, SCHED1: 0x0000EA62, RESID_THRESHOLD: 0xFFFFFFFF}


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


class Registers:
    """Configuration registers; a write that the bus would refuse changes nothing and returns False."""

    def __init__(self, ncand=NCAND):
        self.ncand = ncand
        self.masks = configuration_masks(ncand)
        self.values = {address: RESET_VALUES.get(address, 0) for address in self.masks}

    def write(self, address, data):
        mask = self.masks.get(address)
        if mask is None:
            return False
        self.values[address] = data & mask
        return True

    def read(self, address):
        return self.values[address]


# Register decode

def decode_schedule(sched0, sched1):
    nibbles = [(sched0 >> (4 * p)) & 0xF for p in range(8)]
    nibbles += [(sched1 >> (4 * p)) & 0xF for p in range(4)]
    return tuple((nibble & 3, nibble >> 2) for nibble in nibbles)


def encode_schedule(schedule):
    words = [0, 0]
    for index, (slot, phase) in enumerate(schedule):
        words[index // 8] |= (slot | phase << 2) << (4 * (index % 8))
    return tuple(words)


def quad_counts(schedule):
    """Passes of each phase per slot, or None when a slot's four phases differ in number or a
    pass names slot 3."""
    counts = [[0] * 4 for _ in range(4)]
    for slot, phase in schedule:
        counts[slot][phase] += 1
    if any(len(set(phases)) != 1 for phases in counts) or counts[3][0]:
        return None
    return tuple(counts[slot][0] for slot in range(SLOTS))


def schedule_accepted(schedule):
    return quad_counts(schedule) in ACCEPTED_QUAD_COUNTS


def active_slots(quads):
    return tuple(slot for slot in range(SLOTS) if quads[slot])


def first_passes(schedule):
    first = {}
    for index, (slot, _) in enumerate(schedule):
        first.setdefault(slot, index)
    return first


@dataclass(frozen=True)
class Config:
    schedule: tuple
    quads: tuple
    ranges: tuple
    phase_offsets: tuple
    weights: tuple
    shift: int
    ref_slot: int
    dist_offset: int
    amp_threshold: int
    resid_threshold: int
    lattice: tuple

    @property
    def active(self):
        return active_slots(self.quads)

    @property
    def enable_accepted(self):
        return schedule_accepted(self.schedule) and self.ref_slot in self.active


def decode(registers):
    value = registers.read
    schedule = decode_schedule(value(SCHED0), value(SCHED1))
    weights = value(WEIGHTS)
    lattice = tuple(
        tuple(signed(value(lattice_address(k, s)), OFFSET_BITS) for s in range(SLOTS))
        for k in range(registers.ncand)
    )
    return Config(
        schedule=schedule,
        quads=quad_counts(schedule),
        ranges=tuple(value(RANGE + 4 * s) for s in range(SLOTS)),
        phase_offsets=tuple(value(PHASE_OFFSET + 4 * s) for s in range(SLOTS)),
        weights=(weights & 0xFF, (weights >> 8) & 0xFF, (weights >> 16) & 0xFF),
        shift=(weights >> 24) & 7,
        ref_slot=value(REF_SLOT),
        dist_offset=signed(value(DIST_OFFSET), 16),
        amp_threshold=value(AMP_THRESHOLD),
        resid_threshold=value(RESID_THRESHOLD),
        lattice=lattice,
    )


# Ingest

def beat(pass_index, start, taps0, taps1):
    """Tag and data of one beat; taps are (A, B) of pixel 0 and pixel 1."""
    tag = (START if start else 0) | pass_index
    data = taps0[0] | taps0[1] << 12 | taps1[0] << 24 | taps1[1] << 36
    return tag, data


def split_beat(data):
    return (
        (data & TAP_MASK, (data >> 12) & TAP_MASK),
        ((data >> 24) & TAP_MASK, (data >> 36) & TAP_MASK),
    )


def tap_difference(tap_a, tap_b):
    return (tap_a & TAP_MASK) - (tap_b & TAP_MASK)


# Accumulation

def accumulate(word, phase, difference, first):
    """One pass on one pixel's (I, Q); a slot's first pass ignores the stored word."""
    i, q = (0, 0) if first else word
    term = difference if phase in (0, 1) else -difference
    if phase in (0, 2):
        i = signed(i + term, 16)
    else:
        q = signed(q + term, 16)
    return i, q


# CORDIC

def cordic(i, q):
    """Phase (fraction of a turn, 16 bits) and magnitude of (I, Q)."""
    if i < 0:
        x, y, z = -i, -q, HALF_TURN
    else:
        x, y, z = i, q, 0
    x <<= GUARD_BITS
    y <<= GUARD_BITS

    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), (z + angle) % TURN
        else:
            x, y, z = x - (y >> step), y + (x >> step), (z - angle) % TURN

    return z, (x * INVERSE_GAIN) >> MAGNITUDE_SHIFT


# Unwrapper

def scale_phase(phase, offset, range_):
    return (((phase - offset) % TURN) * range_) >> 16


def pair_difference(delta, shift):
    delta >>= shift
    return max(-DIFFERENCE_LIMIT, min(DIFFERENCE_LIMIT, delta))


def residual(distances, offsets, config):
    total = 0
    for weight, (i, j) in zip(config.weights, PAIRS):
        if j not in config.active:
            continue
        delta = (distances[i] + offsets[i]) - (distances[j] + offsets[j])
        total += weight * pair_difference(delta, config.shift) ** 2
    return total


def amplitude(magnitude, quads):
    log2_quads = quads.bit_length() - 1
    return min(AMPLITUDE_MAX, magnitude >> (1 + log2_quads))


@dataclass(frozen=True)
class Pixel:
    distance: int
    amplitude: int
    residual: int
    candidate: int
    rhigh: bool
    alow: bool


def unwrap(phases, magnitudes, config):
    """Phases and magnitudes are indexed by slot; entries of inactive slots are not used."""
    distances = [0] * SLOTS
    for slot in config.active:
        distances[slot] = scale_phase(phases[slot], config.phase_offsets[slot], config.ranges[slot])

    best_residual = None
    best = 0
    for candidate, offsets in enumerate(config.lattice):
        value = residual(distances, offsets, config)
        if best_residual is None or value < best_residual:
            best_residual = value
            best = candidate

    ref = config.ref_slot
    distance = distances[ref] + config.lattice[best][ref] + config.dist_offset
    distance = max(0, min(DISTANCE_MAX, distance))
    amp = amplitude(magnitudes[ref], config.quads[ref])
    return Pixel(
        distance=distance,
        amplitude=amp,
        residual=best_residual,
        candidate=best,
        rhigh=best_residual > config.resid_threshold,
        alow=amp < config.amp_threshold,
    )


def output_word(last, first, rhigh, alow, amp, dist):
    return int(last) << 31 | int(first) << 30 | int(rhigh) << 29 | int(alow) << 28 | amp << 16 | dist


def pixel_word(pixel, index):
    return output_word(
        index == PIXELS - 1, index == 0, pixel.rhigh, pixel.alow, pixel.amplitude, pixel.distance
    )


# Beat stream

class NotModelled(Exception):
    pass


class Lane:
    """The lane with enable set: tag checks, band accumulation and readout of complete bands."""

    def __init__(self, config):
        if not config.enable_accepted:
            raise ValueError("configuration would be refused at enable")
        self.config = config
        self.first = first_passes(config.schedule)
        self.words = {slot: [(0, 0)] * PIXELS for slot in config.active}
        self.in_band = False
        self.pass_index = 0
        self.beats = 0
        self.aborts = 0
        self.pixels = []
        self.output = []

    def _expected(self, tag):
        if self.beats == BEATS_PER_PASS:
            return tag == START | (self.pass_index + 1)
        return tag == self.pass_index

    def take(self, tag, data):
        if self.in_band and not self._expected(tag):
            if self.pass_index == PASSES - 1:
                raise NotModelled("abort in pass 11: the words sent depend on timing")
            self.in_band = False
            self.aborts += 1

        if not self.in_band:
            if tag != START:
                return
            self.in_band = True
            self.pass_index = 0
            self.beats = 0
        elif self.beats == BEATS_PER_PASS:
            self.pass_index += 1
            self.beats = 0

        self._accumulate(data)
        self.beats += 1
        if self.pass_index == PASSES - 1 and self.beats == BEATS_PER_PASS:
            self.in_band = False
            self._readout()

    def _accumulate(self, data):
        slot, phase = self.config.schedule[self.pass_index]
        first = self.first[slot] == self.pass_index
        words = self.words[slot]
        for offset, (tap_a, tap_b) in enumerate(split_beat(data)):
            index = 2 * self.beats + offset
            words[index] = accumulate(words[index], phase, tap_difference(tap_a, tap_b), first)

    def _readout(self):
        phases = [0] * SLOTS
        magnitudes = [0] * SLOTS
        for index in range(PIXELS):
            for slot in self.config.active:
                phases[slot], magnitudes[slot] = cordic(*self.words[slot][index])
            pixel = unwrap(phases, magnitudes, self.config)
            self.pixels.append(pixel)
            self.output.append(pixel_word(pixel, index))


def apply_writes(writes, ncand=NCAND):
    registers = Registers(ncand)
    for address, data in writes:
        if not registers.write(address, data):
            raise ValueError(f"write to 0x{address:03x} would be refused")
    return registers


def run_beats(registers, beats):
    lane = Lane(decode(registers))
    for tag, data in beats:
        lane.take(tag, data)
    return lane
