from pathlib import Path

import pytest

from model.estimator import fit_record, wrap
from model.make_cases import FIT_ORDER, HEADER, PULSES, generate

CASES_DIR = Path(__file__).resolve().parents[1] / "cases"
GENERATED = generate()


def data_lines(text):
    return [line for line in text.splitlines() if not line.startswith("//")]


@pytest.mark.parametrize("name", sorted(GENERATED))
def test_committed_file_is_current(name):
    assert (CASES_DIR / name).read_text() == GENERATED[name]


@pytest.mark.parametrize("name", sorted(GENERATED))
def test_file_starts_with_header(name):
    assert GENERATED[name].splitlines()[0] == HEADER


def test_sine_table_format():
    lines = data_lines(GENERATED["sine_table.hex"])
    assert len(lines) == 256
    assert all(len(line) == 8 for line in lines)


@pytest.mark.parametrize("pulse", PULSES, ids=lambda p: str(p.length))
def test_pulse_format(pulse):
    lines = data_lines(GENERATED[f"pulse_{pulse.length}.hex"])
    assert len(lines) == pulse.length
    assert all(len(line) == 6 for line in lines)


def test_fits_follow_from_pulse_files():
    fit_lines = data_lines(GENERATED["fits.hex"])
    assert len(fit_lines) == len(FIT_ORDER)

    for length, line in zip(FIT_ORDER, fit_lines):
        words = [int(field, 16) for field in line.split()]
        samples = []
        for sample_line in data_lines(GENERATED[f"pulse_{length}.hex"]):
            value = int(sample_line, 16)
            samples.append((wrap(value, 12), wrap(value >> 12, 12)))
        fit = fit_record(samples[:1536])
        assert words == [fit.length, fit.start_word, fit.slope_word]
