# ============================================================================
# test_fixed.py
# Rounding, saturation and truncation edge cases
# ============================================================================

import pytest

from model.eqic_model import pack_beat, pack_tap, unpack_beat, unpack_tap
from model.fixed import cmul, conj, rnd, sat, to_signed, trunc


@pytest.mark.parametrize("value, shift, expected", [
    (0, 4, 0),
    (8, 4, 1),          # +0.5 rounds up
    (7, 4, 0),
    (-8, 4, 0),         # -0.5 rounds up to zero
    (-9, 4, -1),
    (-24, 4, -1),       # -1.5 rounds up to -1
    (24, 4, 2),         # +1.5 rounds up to 2
    (255, 8, 1),
    (-129, 8, -1),
    (-128, 8, 0),
    (12345, 0, 12345),
    (-12345, 0, -12345),
    ((1 << 40) + (1 << 19), 20, (1 << 20) + 1),
])
def test_round_half_up(value, shift, expected):
    assert rnd(value, shift) == expected


def test_round_rejects_negative_shift():
    with pytest.raises(ValueError):
        rnd(5, -1)


@pytest.mark.parametrize("value, width, expected", [
    (127, 8, 127),
    (128, 8, 127),
    (-128, 8, -128),
    (-129, 8, -128),
    (2047, 12, 2047),
    (2048, 12, 2047),
    (-2049, 12, -2048),
    (32767, 16, 32767),
    (40000, 16, 32767),
    (-40000, 16, -32768),
    (511, 10, 511),
    (-513, 10, -512),
])
def test_saturate(value, width, expected):
    assert sat(value, width) == expected


@pytest.mark.parametrize("tap, expected", [
    (0, 0), (15, 0), (16, 1), (-1, -1), (-16, -1), (-17, -2),
    (32767, 2047), (-32768, -2048), (8192, 512),
])
def test_truncate_upper_twelve_bits(tap, expected):
    assert trunc(tap) == expected


def test_complex_product_and_conjugate():
    assert cmul((3, -2), (5, 7)) == (3 * 5 + 2 * 7, 3 * 7 - 2 * 5)
    assert cmul((3, -2), conj((5, 7))) == (3 * 5 - 2 * 7, -3 * 7 - 2 * 5)


def test_beat_layout():
    # Stream 0 I is bits 63:56, stream 3 Q is bits 7:0
    word = pack_beat([(-128, 1), (2, 3), (4, 5), (6, -1)])
    assert word == 0x8001_0203_0405_06FF
    assert unpack_beat(word) == [(-128, 1), (2, 3), (4, 5), (6, -1)]
    assert unpack_beat(0x7F80_0000_0000_0000)[0] == (127, -128)


def test_tap_layout():
    assert pack_tap((-2, 3)) == 0xFFFE_0003
    assert unpack_tap(0x8000_7FFF) == (-32768, 32767)
    assert to_signed(0x3FF, 10) == -1
