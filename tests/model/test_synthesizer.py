import math
from fractions import Fraction

import numpy as np
import pytest

from model.combiner import Emulator
from model.estimator import Fit, fit_record
from model.make_cases import SAMPLE_RATE, chirp
from model.synthesizer import SINE_TABLE, Target, apply_gain, lookup

TURN = 1 << 32
TABLE_STEP = 2 * math.pi / 1024
FULL_GAIN = 65535


def hertz_word(hertz):
    return round(hertz / SAMPLE_RATE * TURN) % TURN


def fixed_fit(length, start_word, slope_word):
    return Fit(length, 0, 0, 0, slope_word, start_word)


def run(target, count, enable=True):
    return [target.issue(index, enable) for index in range(count)]


# table

def test_table_size_and_format():
    assert len(SINE_TABLE) == 256
    assert SINE_TABLE[0] == 0x7FFF0065
    assert SINE_TABLE[255] == 0x00657FFF
    assert all(0 <= entry < TURN for entry in SINE_TABLE)


def test_table_values():
    for address, entry in enumerate(SINE_TABLE):
        angle = math.radians((address + 0.5) * 90 / 256)
        assert entry & 0xFFFF == round(32767 * math.sin(angle))
        assert entry >> 16 == round(32767 * math.cos(angle))


def test_quadrants_cover_full_circle():
    for step in range(4096):
        total = step * (TURN // 4096) + 12_345
        i, q = lookup(total)
        angle = 2 * math.pi * total / TURN
        error = (math.atan2(q, i) - angle + math.pi) % (2 * math.pi) - math.pi
        assert abs(error) <= TABLE_STEP
        assert abs(math.hypot(i, q) - 32767) <= 1
        assert abs(i - 32767 * math.cos(angle)) <= 32767 * TABLE_STEP
        assert abs(q - 32767 * math.sin(angle)) <= 32767 * TABLE_STEP


def test_quadrant_mapping():
    cosine, sine = 32767, 101
    assert lookup(0x00000000) == (cosine, sine)
    assert lookup(0x40000000) == (-sine, cosine)
    assert lookup(0x80000000) == (-cosine, -sine)
    assert lookup(0xC0000000) == (sine, -cosine)


def test_gain_floors():
    assert apply_gain(32767, FULL_GAIN) == 32766
    assert apply_gain(-32767, FULL_GAIN) == -32767
    assert apply_gain(32767, 0) == 0
    assert apply_gain(-1, 1) == -1
    assert apply_gain(32767, 32768) == 16383


# echo window and chirp phase

def test_chirp_phase_is_quadratic():
    start_word = hertz_word(3_000_000)
    slope_word = hertz_word(-40_000)
    target = Target()
    target.pulse_start(0, fixed_fit(200, start_word, slope_word), 128, FULL_GAIN, 0)
    samples = run(target, 128 + 200)

    for j in range(200):
        phase = (j * start_word + slope_word * j * (j - 1) // 2) % TURN
        i, q = lookup(phase)
        assert samples[128 + j] == (apply_gain(i, FULL_GAIN), apply_gain(q, FULL_GAIN))


def test_window_covers_delay_to_delay_plus_length():
    target = Target()
    target.pulse_start(1000, fixed_fit(64, 0, 0), 300, 40000, 0)
    samples = run(target, 1500)
    lit = [index for index, sample in enumerate(samples) if sample != (0, 0)]
    assert lit == list(range(1300, 1364))


def test_no_echo_before_first_fit():
    target = Target()
    target.pulse_start(0, None, 128, FULL_GAIN, 0)
    assert all(sample == (0, 0) for sample in run(target, 400))


def test_later_start_replaces_waiting_echo():
    target = Target()
    target.pulse_start(0, fixed_fit(64, 0, 0), 500, FULL_GAIN, 0)
    target.pulse_start(100, fixed_fit(80, 0, 0), 600, FULL_GAIN, 0)
    samples = run(target, 1000)
    lit = [index for index, sample in enumerate(samples) if sample != (0, 0)]
    assert lit == list(range(700, 780))


def test_next_echo_cuts_one_still_playing():
    target = Target()
    target.pulse_start(0, fixed_fit(300, 0, 0), 200, 1000, 0)
    samples = run(target, 300)
    target.pulse_start(300, fixed_fit(64, 0, 0), 128, 2000, 0)
    samples += [target.issue(index, True) for index in range(300, 600)]
    assert samples[427][0] == 1000 * 32767 >> 16
    assert samples[428][0] == 2000 * 32767 >> 16
    lit = [index for index, sample in enumerate(samples) if sample != (0, 0)]
    assert lit == list(range(200, 492))


def test_window_start_wraps_with_index():
    target = Target()
    start = (1 << 32) - 100
    target.pulse_start(start, fixed_fit(64, 0, 0), 300, FULL_GAIN, 0)
    lit = [index for index in range(start, start + 500) if target.issue(index & 0xFFFFFFFF, True) != (0, 0)]
    assert lit == list(range(start + 300, start + 364))


def test_clear_drops_both_echoes():
    target = Target()
    target.pulse_start(0, fixed_fit(64, 0, 0), 128, FULL_GAIN, 0)
    run(target, 150)
    target.pulse_start(150, fixed_fit(64, 0, 0), 128, FULL_GAIN, 0)
    target.clear()
    assert all(target.issue(index, True) == (0, 0) for index in range(150, 500))


def test_disable_stops_echo_until_next():
    target = Target()
    target.pulse_start(0, fixed_fit(100, 0, 0), 200, FULL_GAIN, 0)
    enables = [not (250 <= index < 260) for index in range(400)]
    samples = [target.issue(index, enable) for index, enable in enumerate(enables)]
    lit = [index for index, sample in enumerate(samples) if sample != (0, 0)]
    assert lit == list(range(200, 250))


def test_echo_needs_enable_at_first_sample():
    target = Target()
    target.pulse_start(0, fixed_fit(100, 0, 0), 200, FULL_GAIN, 0)
    samples = [target.issue(index, index > 200) for index in range(400)]
    assert all(sample == (0, 0) for sample in samples)


# Doppler phase

def test_disabled_target_holds_doppler_phase():
    target = Target()
    target.pulse_start(0, fixed_fit(64, 0, 0), 128, FULL_GAIN, 1000)
    run(target, 200)
    held = target.doppler_phase
    assert held == 1000 * (200 - 128)
    for index in range(200, 300):
        target.issue(index, False)
    assert target.doppler_phase == held


def test_doppler_step_between_pulses():
    doppler = hertz_word(5_000)
    interval = 3000
    target = Target()
    fit = fixed_fit(64, 0, 0)
    phase_at_start = {}
    for index in range(3 * interval):
        if index % interval == 0:
            target.pulse_start(index, fit, 1000, FULL_GAIN, doppler)
        if target.waiting is not None and target.waiting.start == index:
            phase_at_start[index] = target.doppler_phase
            first = target.issue(index, True)
            # the first echo sample has no chirp phase, so it shows the Doppler phase
            assert first == tuple(apply_gain(v, FULL_GAIN) for v in lookup(phase_at_start[index]))
        else:
            target.issue(index, True)

    starts = sorted(phase_at_start)
    assert starts == [1000, 4000, 7000]
    for earlier, later in zip(starts, starts[1:]):
        step = (phase_at_start[later] - phase_at_start[earlier]) % TURN
        assert step == doppler * interval % TURN
        # 5 kHz over 50 us is a quarter turn
        assert abs(step / TURN - 0.25) < 1e-6


def test_new_doppler_takes_effect_at_its_echo_start():
    target = Target()
    fit = fixed_fit(64, 0, 0)
    target.pulse_start(0, fit, 200, FULL_GAIN, 10)
    run(target, 500)
    target.pulse_start(500, fit, 200, FULL_GAIN, 7)
    for index in range(500, 700):
        target.issue(index, True)
    assert target.doppler_phase == 10 * 500
    target.issue(700, True)
    assert target.doppler_phase == 10 * 500 + 7


# matched filter

def peak_position(output, reference):
    magnitude = np.abs(np.correlate(output, reference, mode="valid"))
    peak = int(np.argmax(magnitude))
    left, middle, right = magnitude[peak - 1 : peak + 2]
    return peak + 0.5 * (left - right) / (left - 2 * middle + right)


def echo_peaks(delay, doppler_hz, slope_hz, start_hz=-750_000, length=1536):
    """Matched-filter peaks of the model's echo and of an ideal echo at the true delay."""
    start = Fraction(start_hz, SAMPLE_RATE)
    slope = Fraction(slope_hz, SAMPLE_RATE)
    fit = fit_record(chirp(length, start, slope))

    emulator = Emulator([Target()])
    emulator.targets[0].pulse_start(0, fit, delay, FULL_GAIN, hertz_word(doppler_hz))
    output = np.array([complex(*emulator.issue([True])) for _ in range(delay + 2 * length)])

    n = np.arange(length)
    reference = np.exp(2j * np.pi * (float(start) * n + float(slope) * n * (n - 1) / 2))
    ideal = np.zeros(len(output), dtype=complex)
    ideal[delay : delay + length] = reference * np.exp(2j * np.pi * doppler_hz / SAMPLE_RATE * (n + delay))
    return peak_position(output, reference), peak_position(ideal, reference)


# A real echo keeps its envelope at the true delay, so its peak falls a few
# percent of the shift short of delay - fd/k. We hold the model to the ideal
# echo tightly and to the formula within half a sample.
@pytest.mark.parametrize(
    "delay, doppler_hz, slope_hz",
    [
        (1000, 5_000, 977),
        (1000, 0, 977),
        (1000, -5_000, 977),
        (700, 20_000, -1_500),
    ],
)
def test_echo_compresses_at_delay_less_doppler_over_slope(delay, doppler_hz, slope_hz):
    model, ideal = echo_peaks(delay, doppler_hz, slope_hz)
    assert model == pytest.approx(ideal, abs=0.1)
    assert model == pytest.approx(delay - doppler_hz / slope_hz, abs=0.5)


def test_five_kilohertz_at_delay_1000_peaks_at_995():
    model, _ = echo_peaks(1000, 5_000, 977)
    assert round(model) == 995
