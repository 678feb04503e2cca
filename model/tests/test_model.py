import math
import random
import sys
from dataclasses import replace
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(MODEL_DIR))

import dml_model as model  # noqa: E402
import gen_cases  # noqa: E402
import scene  # noqa: E402

CASES_DIR = MODEL_DIR.parent / "tests" / "cases"


def phase_error(phase, i, q):
    reference = math.atan2(q, i) / (2 * math.pi) * model.TURN
    return (phase - reference + model.TURN / 2) % model.TURN - model.TURN / 2


def phase_tolerance(i, q):
    return 4 + 12000 / math.hypot(i, q)


def band_beats(setup, pixels, ranges, errors=(0.0, 0.0, 0.0)):
    passes = scene.band_taps(pixels, ranges, setup.schedule, setup.offsets, errors)
    return scene.band_beats(passes)


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    return [int(line, 16) for line in lines[1:]]


# CORDIC

def test_cordic_random_vectors():
    rng = random.Random(7)
    for _ in range(20000):
        limit = rng.choice((16, 256, 2048, 8190, 16380))
        i = rng.randint(-limit, limit)
        q = rng.randint(-limit, limit)
        if i == 0 and q == 0:
            continue
        phase, magnitude = model.cordic(i, q)
        assert abs(phase_error(phase, i, q)) <= phase_tolerance(i, q), (i, q, phase)
        assert abs(magnitude - math.hypot(i, q)) <= 2, (i, q, magnitude)


@pytest.mark.parametrize(
    "i, q",
    [
        (16380, 0), (0, 16380), (-16380, 0), (0, -16380),
        (16380, 16380), (-16380, 16380), (-16380, -16380), (16380, -16380),
        (8190, 0), (-8190, 1), (-8190, -1), (1, 0), (-1, 0), (0, 1), (0, -1),
        (32767, 32767), (-32768, -32768),
    ],
)
def test_cordic_corners(i, q):
    phase, magnitude = model.cordic(i, q)
    assert 0 <= phase < model.TURN
    assert abs(phase_error(phase, i, q)) <= phase_tolerance(i, q)
    assert abs(magnitude - math.hypot(i, q)) <= 2


def y_after_iterations(i, q, count):
    x, y = (-i, -q) if i < 0 else (i, q)
    x <<= model.GUARD_BITS
    y <<= model.GUARD_BITS
    for step in range(count):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
    return y


# |y| grows with the input's magnitude, so the edge of the 16-bit square gives its largest values.
# After iteration 4 it stays within 17,459, so bit 16 of a negative y is always set.
def test_cordic_y_after_iteration_4_fits_17_bits():
    edge = range(-32768, 32768)
    points = [(v, -32768) for v in edge] + [(v, 32767) for v in edge]
    points += [(-32768, v) for v in edge] + [(32767, v) for v in edge]
    bound = max(abs(y_after_iterations(i, q, 5)) for i, q in points)
    assert bound == 17459
    assert bound < 1 << 16


def test_cordic_axes_exact():
    assert model.cordic(8190, 0) == (0, 8190)
    assert model.cordic(0, 8190) == (16384, 8190)
    assert model.cordic(-8190, 0) == (32768, 8190)
    assert model.cordic(0, -8190) == (49152, 8190)
    assert model.cordic(16380, 0) == (0, 16380)
    assert model.cordic(0, 0)[1] == 0


# Accumulation

@pytest.mark.parametrize("schedule", [gen_cases.RESET_SCHEDULE, tuple(gen_cases.quad(0) * 2 + gen_cases.quad(1))])
def test_accumulation_cancels_tap_mismatch(schedule):
    rng = random.Random(11)
    quads = model.quad_counts(schedule)
    ranges = gen_cases.THREE_RANGES if quads[2] else gen_cases.TWO_RANGES
    clean = []
    skewed = []
    for _ in range(model.PIXELS):
        pixel = scene.ScenePixel(rng.uniform(0, 60000), rng.uniform(100, 3000), 0.0)
        pixel = replace(pixel, ambient=rng.uniform(50, 4045 - pixel.amplitude))
        clean.append(pixel)
        skewed.append(replace(pixel, mismatch=rng.choice((-1, 1)) * rng.randint(1, 50)))

    setup = gen_cases.Setup(schedule=schedule, ranges=ranges, lattice=scene.lattice(ranges), shift=5, ref_slot=0)
    clean_beats = band_beats(setup, clean, ranges)
    skewed_beats = band_beats(setup, skewed, ranges)
    assert clean_beats != skewed_beats

    lanes = [gen_cases.run(setup, beats) for beats in (clean_beats, skewed_beats)]
    for slot in model.active_slots(quads):
        assert lanes[0].words[slot] == lanes[1].words[slot]
    assert lanes[0].output == lanes[1].output


def test_first_pass_writes_without_reading():
    assert model.accumulate((123, -45), 2, 100, True) == (-100, 0)
    assert model.accumulate((123, -45), 3, 100, False) == (123, -145)
    assert model.accumulate((123, -45), 1, -7, False) == (123, -52)
    assert model.accumulate((123, -45), 0, 7, True) == (7, 0)


# Lattice

def test_ncand_from_package():
    text = model.PACKAGE.read_text()
    assert f"localparam int NCAND = {model.NCAND};" in text
    assert 8 <= model.NCAND <= 20
    assert model.Registers().ncand == model.NCAND
    with pytest.raises(ValueError):
        model.package_parameter("NO_SUCH_PARAMETER")


def test_lattice_three_frequencies():
    ranges = gen_cases.THREE_RANGES
    counts = scene.wrap_counts(ranges)
    assert len(counts) == 12
    assert counts[2] == (0, 1, 1)
    assert counts[8] == (0, 5, 3)
    offsets = scene.lattice(ranges)
    assert len(offsets) == model.NCAND
    assert len(set(offsets)) == 12
    assert scene.difference_shift(ranges, offsets) == 5


def test_lattice_tie_keeps_nearest():
    ranges = gen_cases.TIE_RANGES
    counts = scene.wrap_counts(ranges)
    assert len(counts) == 16
    assert counts[2] == (0, 1, 1)
    assert counts[10] == (0, 5, 6)
    if len(counts) > model.NCAND:
        with pytest.raises(ValueError):
            scene.lattice(ranges)

    offsets = scene.lattice(ranges, nearest=True)
    loaded = min(len(counts), model.NCAND)
    assert len(offsets) == model.NCAND
    assert len(set(offsets)) == loaded
    assert offsets[:loaded] == [tuple(n * r for n, r in zip(row, ranges)) for row in counts[:loaded]]
    assert offsets.index(gen_cases.TIE_FAR) == 2
    assert offsets.index(gen_cases.TIE_RIGHT) == 10


def test_lattice_two_frequencies_repeats_last():
    offsets = scene.lattice((12000, 10000, 0))
    assert len(offsets) == model.NCAND
    assert len(set(offsets)) == 10
    assert offsets[-1] == offsets[9] == (48000, 50000, 0)


# Unwrapper

def breakpoints(ranges):
    span = math.lcm(*[range_ for range_ in ranges if range_])
    return sorted({start for range_ in ranges if range_ for start in range(0, span, range_)})


@pytest.mark.parametrize(
    "schedule, ranges, ref_slot",
    [
        (gen_cases.RESET_SCHEDULE, gen_cases.THREE_RANGES, 1),
        (gen_cases.RESET_SCHEDULE, gen_cases.THREE_RANGES, 2),
        (tuple(gen_cases.quad(0) + gen_cases.quad(1) * 2), gen_cases.TWO_RANGES, 1),
    ],
)
def test_unwrapper_clean_scene(schedule, ranges, ref_slot):
    lattice = scene.lattice(ranges)
    setup = gen_cases.Setup(
        schedule=schedule,
        ranges=ranges,
        lattice=lattice,
        shift=scene.difference_shift(ranges, lattice),
        ref_slot=ref_slot,
        offsets=(0x1357, 0xBEEF, 0x4242),
        weights=(24, 12, 40),
    )
    span = math.lcm(*[range_ for range_ in ranges if range_])
    truths = [40 + (span - 80) * index / (model.PIXELS - 1) for index in range(model.PIXELS)]
    pixels = [scene.ScenePixel(distance, 2500.0, 600.0) for distance in truths]
    lane = gen_cases.run(setup, band_beats(setup, pixels, ranges))

    starts = breakpoints(ranges)
    for truth, pixel in zip(truths, lane.pixels):
        assert abs(pixel.distance - truth) <= 3, (truth, pixel)
        nearest = min(abs(truth - start) for start in starts + [span])
        if nearest > 20:
            expected = max(k for k, start in enumerate(starts) if start <= truth)
            assert pixel.candidate == expected, (truth, pixel)


def test_difference_saturates_symmetrically():
    assert model.pair_difference(70000, 0) == 2047
    assert model.pair_difference(-70000, 0) == -2047
    assert model.pair_difference(-2048, 0) == -2047
    assert model.pair_difference(-1, 4) == -1
    assert model.pair_difference(32500, 4) == 2031
    assert model.pair_difference(2500, 4) == 156


def test_tie_needs_difference_shift():
    setup, beats = gen_cases.tie()
    right = setup.lattice.index(gen_cases.TIE_RIGHT)
    far = setup.lattice.index(gen_cases.TIE_FAR)
    assert far < right

    lane = gen_cases.run(setup, beats)
    assert all(abs(pixel.distance - 40000) <= 8 for pixel in lane.pixels)
    assert {pixel.candidate for pixel in lane.pixels} == {right}

    unshifted = gen_cases.run(replace(setup, shift=0), beats)
    assert all(abs(pixel.distance - 10000) <= 8 for pixel in unshifted.pixels)
    assert {pixel.candidate for pixel in unshifted.pixels} == {far}


# Amplitude

@pytest.mark.parametrize(
    "schedule, ranges",
    [
        (gen_cases.RESET_SCHEDULE, gen_cases.THREE_RANGES),
        (tuple(gen_cases.quad(0) * 2 + gen_cases.quad(1)), gen_cases.TWO_RANGES),
    ],
)
def test_amplitude_mapping(schedule, ranges):
    lattice = scene.lattice(ranges)
    setup = gen_cases.Setup(schedule=schedule, ranges=ranges, lattice=lattice, shift=5, ref_slot=0)
    rng = random.Random(13)
    levels = (2100.0, 4000.0, 4095.0)
    pixels = []
    for index in range(model.PIXELS):
        level = levels[index % 3]
        if level == 4095.0:
            pixels.append(scene.ScenePixel((index % 4) * ranges[0] / 4, level, 0.0))
        else:
            pixels.append(scene.ScenePixel(rng.uniform(0, 60000), level, rng.uniform(0, 4095 - level)))
    lane = gen_cases.run(setup, band_beats(setup, pixels, ranges))

    amplitudes = [pixel.amplitude for pixel in lane.pixels]
    assert all(abs(amp - 2100) <= 2 for amp in amplitudes[0::3])
    assert all(abs(amp - 4000) <= 2 for amp in amplitudes[1::3])
    assert all(amp == 4095 for amp in amplitudes[2::3])


def test_amplitude_shift_and_saturation():
    assert model.amplitude(8190, 1) == 4095
    assert model.amplitude(16380, 2) == 4095
    assert model.amplitude(16380, 1) == 4095
    assert model.amplitude(4200, 1) == 2100
    assert model.amplitude(8400, 2) == 2100
    assert model.amplitude(8000, 1) == 4000
    assert model.amplitude(16000, 2) == 4000


# Schedule and registers

def config_for(schedule, ref_slot):
    registers = model.Registers()
    sched0, sched1 = model.encode_schedule(schedule)
    registers.write(model.SCHED0, sched0)
    registers.write(model.SCHED1, sched1)
    registers.write(model.REF_SLOT, ref_slot)
    return model.decode(registers)


def test_schedule_reset_value():
    config = model.decode(model.Registers())
    assert config.schedule == tuple(gen_cases.quad(0) + gen_cases.quad(1) + gen_cases.quad(2))
    assert config.quads == (1, 1, 1)
    assert config.enable_accepted


@pytest.mark.parametrize(
    "slots, ref_slot, accepted",
    [
        ((0, 1, 2), 0, True),
        ((0, 1, 1), 1, True),
        ((1, 0, 1), 0, True),
        ((0, 0, 1), 0, True),
        ((1, 0, 0), 1, True),
        ((0, 1, 1), 2, False),
        ((0, 0, 1), 2, False),
        ((0, 1, 2), 3, False),
        ((1, 1, 2), 1, False),
        ((0, 2, 2), 0, False),
        ((2, 1, 0), 0, True),
        ((1, 2, 2), 1, False),
        ((0, 0, 0), 0, False),
        ((2, 2, 2), 2, False),
        ((0, 1, 3), 0, False),
    ],
)
def test_schedule_acceptance(slots, ref_slot, accepted):
    schedule = tuple(pass_ for slot in slots for pass_ in gen_cases.quad(slot))
    config = config_for(schedule, ref_slot)
    assert model.schedule_accepted(schedule) == (config.quads in model.ACCEPTED_QUAD_COUNTS)
    assert config.enable_accepted == accepted
    if not accepted:
        with pytest.raises(ValueError):
            model.Lane(config)


def test_schedule_unequal_phases_refused():
    schedule = list(gen_cases.RESET_SCHEDULE)
    schedule[5] = (1, 0)
    assert model.quad_counts(schedule) is None
    assert not config_for(tuple(schedule), 0).enable_accepted

    schedule = list(gen_cases.RESET_SCHEDULE)
    schedule[3] = (2, 3)
    assert model.quad_counts(schedule) is None


def test_schedule_any_pass_order():
    schedule = tuple(gen_cases.quad(1, (3, 1, 2, 0)) + gen_cases.quad(0, (2, 0, 3, 1)) + gen_cases.quad(1))
    assert model.quad_counts(schedule) == (1, 2, 0)
    assert model.decode_schedule(*model.encode_schedule(schedule)) == schedule


def test_register_masks_and_refused_writes():
    registers = model.Registers()
    assert registers.write(model.REF_SLOT, 0xFFFFFFFF)
    assert registers.read(model.REF_SLOT) == 3
    last = model.NCAND - 1
    assert registers.write(model.lattice_address(last, 2), 0xFFFFFFFF)
    assert model.decode(registers).lattice[last][2] == -1
    assert len(model.decode(registers).lattice) == model.NCAND
    assert not registers.write(model.lattice_address(model.NCAND, 0), 1)
    assert not registers.write(model.lattice_address(last, 3), 1)
    assert not registers.write(model.LATTICE + 12, 1)
    assert not registers.write(0x004, 1)
    registers.write(model.DIST_OFFSET, 0x8000)
    assert model.decode(registers).dist_offset == -32768


# Tag rules

@pytest.fixture(scope="module")
def clean_band():
    ranges = gen_cases.THREE_RANGES
    lattice = scene.lattice(ranges)
    setup = gen_cases.Setup(schedule=gen_cases.RESET_SCHEDULE, ranges=ranges, lattice=lattice, shift=5, ref_slot=1)
    rng = random.Random(17)
    beats = gen_cases.scene_beats([scene.realistic_band(rng, 60000)], ranges, setup, rng, sigma=1.5)
    return setup, beats, gen_cases.run(setup, beats).output


def test_out_of_band_beats_discarded(clean_band):
    setup, beats, expected = clean_band
    junk = [(0x03, 1), (0x13, 2), (0x00, 3), (0x1B, 4)] + beats[960:1000]
    lane = gen_cases.run(setup, junk + beats + junk)
    assert lane.output == expected
    assert lane.aborts == 0


def test_start_of_pass_0_restarts_band(clean_band):
    setup, beats, expected = clean_band
    lane = gen_cases.run(setup, beats[:5 * 960 + 17] + beats)
    assert lane.output == expected
    assert lane.aborts == 1


def test_short_pass_aborts(clean_band):
    setup, beats, expected = clean_band
    short = beats[:3 * 960 - 1] + beats[3 * 960:]
    lane = gen_cases.run(setup, short + beats)
    assert lane.output == expected
    assert lane.aborts == 1


def test_wrong_index_aborts(clean_band):
    setup, beats, expected = clean_band
    broken = list(beats)
    tag, data = broken[7 * 960 + 300]
    broken[7 * 960 + 300] = (tag ^ 1, data)
    lane = gen_cases.run(setup, broken + beats)
    assert lane.output == expected
    assert lane.aborts == 1


def test_abort_in_pass_11_not_modelled(clean_band):
    setup, beats, _ = clean_band
    lane = model.Lane(model.decode(model.apply_writes(setup.writes())))
    with pytest.raises(model.NotModelled):
        for tag, data in beats[:11 * 960 + 5] + beats:
            lane.take(tag, data)


def test_band_flags(clean_band):
    _, _, expected = clean_band
    assert [word >> 30 for word in expected[:2]] == [1, 0]
    assert expected[-1] >> 30 == 2
    assert all(word >> 30 == 0 for word in expected[1:-1])


# Generated vectors

CASE_CHECKS = {
    "three_freq": dict(bands=4, quads=(1, 1, 1), ref_slot=1, shift=5),
    "two_freq": dict(bands=2, quads=(1, 2, 0), ref_slot=1, shift=4),
    "amp_one_quad": dict(bands=1, quads=(1, 1, 1), ref_slot=0, shift=5),
    "amp_two_quad": dict(bands=1, quads=(2, 1, 0), ref_slot=0, shift=4),
    "tie": dict(bands=1, quads=(1, 1, 1), ref_slot=1, shift=4),
    "twins_even": dict(bands=1, quads=(1, 1, 1), ref_slot=1, shift=2),
    "twins_odd": dict(bands=1, quads=(1, 1, 1), ref_slot=1, shift=2),
}


def test_case_names():
    assert sorted(path.name for path in CASES_DIR.iterdir()) == sorted(CASE_CHECKS)
    total = sum(path.stat().st_size for path in CASES_DIR.rglob("*") if path.is_file())
    assert total < gen_cases.SIZE_LIMIT


@pytest.mark.parametrize("name", sorted(CASE_CHECKS))
def test_generated_case(name):
    folder = CASES_DIR / name
    sizes = read_hex(folder / "sizes.hex")
    regs = read_hex(folder / "regs.hex")
    beats = read_hex(folder / "beats.hex")
    expect = read_hex(folder / "expect.hex")
    assert sizes == [len(regs), len(beats), len(expect)]
    assert all(value < 1 << 44 for value in regs)
    assert all(value < 1 << 53 for value in beats)

    writes = [(value >> 32, value & 0xFFFFFFFF) for value in regs]
    lattice_writes = {address for address, _ in writes if address >= model.LATTICE}
    assert lattice_writes == {model.lattice_address(k, s) for k in range(model.NCAND) for s in range(model.SLOTS)}
    registers = model.apply_writes(writes)
    config = model.decode(registers)
    check = CASE_CHECKS[name]
    assert config.quads == check["quads"]
    assert config.ref_slot == check["ref_slot"]
    assert config.shift == check["shift"]
    assert len(beats) == check["bands"] * model.BEATS_PER_BAND
    assert len(expect) == check["bands"] * model.PIXELS
    hypotheses = len(set(config.lattice))
    if name == "three_freq":
        assert hypotheses == len(scene.wrap_counts(config.ranges)) == 12
        assert len(set(config.weights)) > 1
        assert all(config.phase_offsets) and config.dist_offset != 0
    if name == "tie":
        assert len(set(config.weights)) == 1
        assert config.ranges == gen_cases.TIE_RANGES
        assert config.lattice.index(gen_cases.TIE_FAR) < config.lattice.index(gen_cases.TIE_RIGHT)

    split = [(value >> 48, value & ((1 << 48) - 1)) for value in beats]
    lane = model.run_beats(registers, split)
    assert lane.output == expect
    if name in ("three_freq", "two_freq"):
        assert {pixel.candidate for pixel in lane.pixels} == set(range(hypotheses))
        assert 0 < sum(pixel.alow for pixel in lane.pixels) < len(expect)
        assert 0 < sum(pixel.rhigh for pixel in lane.pixels) < len(expect)
