"""Synthetic two-tap iToF scenes and wrap-offset lattices for the lane model."""

import math
from dataclasses import dataclass

import dml_model as model

TAP_MAX = 4095


@dataclass(frozen=True)
class ScenePixel:
    distance: float
    amplitude: float
    ambient: float
    mismatch: int = 0


def clamp_tap(value):
    return max(0, min(TAP_MAX, value))


def taps(pixel, range_, phase, offset=0, error=0.0, noise=(0.0, 0.0)):
    """Tap codes (A, B) in a subframe of phase 0 to 3 quarter turns; offset (in 1/65536 turn) and
    error (in turns) add to the pixel's phase."""
    turns = pixel.distance / range_ + offset / model.TURN + error - phase / 4
    half = pixel.amplitude / 2
    swing = half * math.cos(2 * math.pi * turns)

    # Tap B of this subframe is what tap A sees half a turn later, so only the fixed code
    # offset of tap A differs. It is added after rounding so that it stays an exact integer.
    tap_a = math.floor(pixel.ambient + half + swing + noise[0] + 0.5) + pixel.mismatch
    tap_b = math.floor(pixel.ambient + half - swing + noise[1] + 0.5)
    return clamp_tap(tap_a), clamp_tap(tap_b)


def band_taps(pixels, ranges, schedule, offsets=(0, 0, 0), errors=(0.0, 0.0, 0.0), sigma=0.0, rng=None):
    passes = []
    for slot, phase in schedule:
        pass_taps = []
        for pixel in pixels:
            noise = (rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)) if sigma else (0.0, 0.0)
            pass_taps.append(taps(pixel, ranges[slot], phase, offsets[slot], errors[slot], noise))
        passes.append(pass_taps)
    return passes


def band_beats(passes):
    beats = []
    for pass_index, pass_taps in enumerate(passes):
        for index in range(0, model.PIXELS, 2):
            beats.append(model.beat(pass_index, index == 0, pass_taps[index], pass_taps[index + 1]))
    return beats


# Realistic bands

def realistic_band(rng, span, amplitudes=(16.0, 4095.0), mismatch_limit=40):
    """Planar patches across the three rows, each with its own distance, slope and reflectance;
    a quarter of them are steep, like a floor seen at a grazing angle."""
    pixels = [None] * model.PIXELS
    column = 0
    while column < model.COLUMNS:
        width = min(rng.randint(16, 160), model.COLUMNS - column)
        start = rng.uniform(0.0, span)
        steepness = span / 200 if rng.random() < 0.25 else span / 4000
        slope = rng.uniform(-steepness, steepness)
        low, high = amplitudes
        peak = math.exp(rng.uniform(math.log(low), math.log(high)))

        for row in range(model.ROWS):
            for c in range(column, column + width):
                distance = (start + slope * (c - column) + rng.uniform(-2.0, 2.0) + row * slope) % span
                amplitude = min(high, peak * rng.uniform(0.85, 1.0))
                mismatch = rng.randint(-mismatch_limit, mismatch_limit)
                headroom = max(0.0, TAP_MAX - amplitude - abs(mismatch))
                ambient = rng.uniform(0.0, headroom)
                pixels[row * model.COLUMNS + c] = ScenePixel(distance, amplitude, ambient, mismatch)
        column += width
    return pixels


# Lattice

def wrap_counts(ranges):
    """n(k, s) of every hypothesis consistent over the unambiguous range, nearest first; a range
    of 0 marks an inactive slot."""
    active = [range_ for range_ in ranges if range_]
    span = math.lcm(*active)
    starts = sorted({start for range_ in active for start in range(0, span, range_)})
    return [tuple(start // range_ if range_ else 0 for range_ in ranges) for start in starts]


def lattice(ranges, candidates=model.NCAND, nearest=False):
    """Wrap offsets of every hypothesis, nearest first; with nearest set, only the nearest ones
    when they do not all fit."""
    counts = wrap_counts(ranges)
    if len(counts) > candidates:
        if not nearest:
            raise ValueError(f"{len(counts)} hypotheses do not fit {candidates} candidates")
        counts = counts[:candidates]

    # Spare candidates repeat the last hypothesis; a tie keeps the lower index, so they never win.
    offsets = [tuple(n * range_ for n, range_ in zip(row, ranges)) for row in counts]
    offsets += [offsets[-1]] * (candidates - len(offsets))

    limit = 1 << (model.OFFSET_BITS - 1)
    if any(not -limit <= offset < limit for row in offsets for offset in row):
        raise ValueError("wrap offset does not fit 18 bits")
    return offsets


def difference_bounds(ranges, offsets):
    """Lowest and highest pair difference that the lattice forms over all scaled distances."""
    lowest = highest = 0
    for row in offsets:
        for i, j in model.PAIRS:
            if ranges[i] and ranges[j]:
                base = row[i] - row[j]
                highest = max(highest, base + ranges[i] - 1)
                lowest = min(lowest, base - (ranges[j] - 1))
    return lowest, highest


def difference_shift(ranges, offsets):
    """Smallest difference shift under which no difference of the lattice saturates."""
    lowest, highest = difference_bounds(ranges, offsets)
    shift = 0
    while highest >> shift > model.DIFFERENCE_LIMIT or lowest >> shift < -model.DIFFERENCE_LIMIT:
        shift += 1
    return shift
