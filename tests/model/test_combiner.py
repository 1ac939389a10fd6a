import pytest

from model.combiner import combine, fifo_word

FULL_SCALE = (32766, -32767)


@pytest.mark.parametrize(
    "total, expected",
    [
        (0, 0),
        (1, 0),
        (2, 1),
        (5, 1),
        (6, 2),
        (-1, 0),
        (-2, 0),
        (-3, -1),
        (-6, -1),
        (-7, -2),
    ],
)
def test_rounds_half_up(total, expected):
    assert combine([(total, total)]) == (expected, expected)


@pytest.mark.parametrize(
    "total, expected",
    [
        (32761, 8190),
        (32762, 8191),
        (32765, 8191),
        (32766, 8191),
        (32767, 8191),
        (-32765, -8191),
        (-32766, -8191),
        (-32767, -8192),
        (-32770, -8192),
        (-32771, -8192),
        (6 * 32767, 8191),
        (8 * -32768, -8192),
    ],
)
def test_saturates_at_14_bits(total, expected):
    assert combine([(total, total)]) == (expected, expected)


def test_one_full_target_reaches_full_scale():
    positive, negative = FULL_SCALE
    assert combine([(positive, negative)]) == (8191, -8192)


def test_targets_sum_before_rounding():
    assert combine([(1, 1), (1, 0), (0, 1)]) == (1, 1)
    assert combine([(20000, -20000), (-19000, 19000)]) == (250, -250)
    assert combine([(20000, 0), (20000, 0)]) == (8191, 0)


def test_fifo_word_layout():
    assert fifo_word(0, 0) == 0
    assert fifo_word(-1, 0) == 0x3FFF
    assert fifo_word(0, -1) == 0x3FFF << 14
    assert fifo_word(8191, -8192) == 0x2000 << 14 | 0x1FFF
    assert fifo_word(-8192, 8191) < 1 << 28
