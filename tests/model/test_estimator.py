import math
from fractions import Fraction

import pytest

from model.estimator import (
    ANGLES,
    RECORD_DEPTH,
    fit_pulse,
    fit_record,
    frequencies,
    frequency,
    lag_product,
    pack_record,
    reciprocals,
    solve,
    unpack_record,
    wrap,
)
from model.make_cases import PULSES, SAMPLE_RATE, chirp, pulse_samples

TURN = 1 << 32

# 10 MHz start with 15 MHz swept across 256 samples, where the old fit broke
OLD_FAILURE = (256, Fraction(10_000_000, SAMPLE_RATE), Fraction(15_000_000, 256 * SAMPLE_RATE))

IDEAL_CHIRPS = [
    (64, Fraction(-8_000_000, SAMPLE_RATE), Fraction(250_000, SAMPLE_RATE)),
    OLD_FAILURE,
    (256, Fraction(4_000_000, SAMPLE_RATE), Fraction(50_000, SAMPLE_RATE)),
    (1536, Fraction(-10_000_000, SAMPLE_RATE), Fraction(13_000, SAMPLE_RATE)),
    (1536, Fraction(12_000_000, SAMPLE_RATE), Fraction(-9_000, SAMPLE_RATE)),
]


def signed_turns(value):
    return Fraction(wrap(value, 32), TURN)


def word_error(value, exact):
    error = (value - exact) % TURN
    return error - TURN if error >= TURN // 2 else error


def exact_fit(length, values):
    """Least-squares start word and slope on the quantized f values, in 2^-32 turn."""
    sum_f = sum(values)
    sum_2mf = sum((2 * n - length) * f for n, f in enumerate(values, start=1))
    denominator = (length - 2) * (length - 1) * length
    slope = Fraction(6 * sum_2mf * (1 << 16), denominator)
    centre = Fraction(sum_f * (1 << 16), length - 1)
    return centre - slope * (length - 2) / 2, slope, sum_f, sum_2mf


def old_fit(length, values):
    """The fit as first planned: centred on (N-1)/2 and divided by N."""
    middle = Fraction(length - 1, 2)
    sum_mf = sum((n - middle) * f for n, f in enumerate(values, start=1))
    slope = sum_mf / Fraction((length - 1) * length * (length + 1), 12) / (1 << 16)
    centre = Fraction(sum(values), length) / (1 << 16)
    return centre - slope * middle, slope


# reciprocals

def test_reciprocals_at_shortest_record():
    assert reciprocals(64) == (2_181_570_690, 3_377_915_907)


def test_reciprocals_fit_32_bits():
    for length in range(64, RECORD_DEPTH + 1):
        r1, r2 = reciprocals(length)
        assert 0 < r1 < TURN
        assert 0 < r2 < TURN


# lag product and CORDIC

def test_angle_table():
    assert ANGLES[0] == 1 << 17
    assert ANGLES[15] == 5
    assert all(a > b for a, b in zip(ANGLES, ANGLES[1:]))


def test_record_word_round_trip():
    for i, q in [(0, 0), (2047, -2048), (-1, 1), (-2048, 2047)]:
        assert unpack_record(pack_record(i, q)) == (i, q)
    assert pack_record(-1, 1) == 0x0001FFFF


def test_lag_product_extremes():
    assert lag_product((-2048, -2048), (-2048, -2048)) == (1 << 23, 0)
    assert lag_product((2047, -2048), (-2048, 2047)) == (-2047 * 2048 * 2, 2048 * 2048 - 2047 * 2047)


def test_silent_product_gives_zero():
    assert frequency(0, 0) == 0


def test_cardinal_angles():
    assert frequency(1 << 16, 0) == 0
    assert frequency(0, 1 << 16) == 1 << 14
    assert frequency(-(1 << 16), 0) == -(1 << 15)
    assert frequency(0, -(1 << 16)) == -(1 << 14)


# The product enters the CORDIC unscaled, so below about 2^18 (sample amplitude
# 512) the shifted terms run out of bits and the error grows past half a step.
@pytest.mark.parametrize("magnitude", [1 << 18, 2_000_000, 1 << 23])
def test_cordic_within_one_step(magnitude):
    for step in range(0, 4096, 7):
        angle = 2 * math.pi * (step + 0.37) / 4096
        real = round(magnitude * math.cos(angle))
        imaginary = round(magnitude * math.sin(angle))
        if real == 0 and imaginary == 0:
            continue
        exact = math.atan2(imaginary, real) / (2 * math.pi) * (1 << 16)
        error = (frequency(real, imaginary) - exact + (1 << 15)) % (1 << 16) - (1 << 15)
        # small vectors lose precision to their own integer rounding
        allowed = 1 if magnitude > 1000 else 1 + (1 << 16) / (2 * math.pi * magnitude)
        assert abs(error) <= allowed


# least-squares fit

@pytest.mark.parametrize("length, start, slope", IDEAL_CHIRPS)
def test_fit_matches_exact_solution(length, start, slope):
    samples = chirp(length, start, slope)
    fit = fit_record(samples)
    exact_start, exact_slope, sum_f, sum_2mf = exact_fit(length, frequencies(samples))
    assert (fit.sum_f, fit.sum_2mf) == (sum_f, sum_2mf)

    # R1 and R2 are floored, so their error is below one unit
    slope_bound = Fraction(1, 2) + Fraction(abs(sum_2mf), 1 << 31)
    centre_bound = Fraction(1, 2) + Fraction(abs(sum_f), 1 << 21)
    start_bound = centre_bound + slope_bound * (length - 2) / 2 + Fraction(1, 2)
    assert abs(fit.slope - exact_slope) <= slope_bound
    assert abs(word_error(fit.start, exact_start)) <= start_bound


@pytest.mark.parametrize("length, start, slope", IDEAL_CHIRPS)
def test_fit_close_to_true_chirp(length, start, slope):
    fit = fit_record(chirp(length, start, slope))
    start_error_hz = float(signed_turns(fit.start) - start) * SAMPLE_RATE
    slope_error = float(Fraction(fit.slope, TURN) / slope - 1)
    assert abs(start_error_hz) < 200
    assert abs(slope_error) < 2e-5


def test_old_centring_is_off():
    length, start, slope = OLD_FAILURE
    values = frequencies(chirp(length, start, slope))
    old_start, old_slope = old_fit(length, values)
    assert float(old_slope / slope - 1) == pytest.approx(0.0155, abs=0.0005)
    assert float(old_start - start) * SAMPLE_RATE == pytest.approx(-213_000, abs=1_000)

    fit = fit_record(chirp(length, start, slope))
    assert abs(float(Fraction(fit.slope, TURN) / slope - 1)) < 1e-5


@pytest.mark.parametrize("pulse", [p for p in PULSES if p.length >= 64], ids=lambda p: str(p.length))
def test_dithered_pulses_close_to_true_chirp(pulse):
    fit = fit_pulse(pulse_samples(pulse))
    assert fit.length == min(pulse.length, RECORD_DEPTH)
    start_error_hz = float(signed_turns(fit.start) - pulse.start_turns) * SAMPLE_RATE
    slope_error = float(Fraction(fit.slope, TURN) / pulse.slope_turns - 1)
    assert abs(start_error_hz) < 200
    assert abs(slope_error) < 5e-5


def test_short_pulse_discarded():
    assert fit_pulse(chirp(63, Fraction(1, 10), Fraction(1, 1000))) is None
    assert fit_pulse(chirp(64, Fraction(1, 10), Fraction(1, 1000))).length == 64


def test_slope_saturates():
    fit = solve(64, 0, (1 << 47) - 1)
    assert fit.slope == (1 << 31) - 1
    fit = solve(64, 0, -(1 << 47))
    assert fit.slope == -(1 << 31)
