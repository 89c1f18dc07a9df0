# ============================================================================
# test_codes.py
# Gold code generator against the TS 25.213 definition
# ============================================================================

import pytest

from model import codes

PERIOD = (1 << 18) - 1
Q_OFFSET = 131072


def m_sequences(length):
    """x and y of TS 25.213 section 5.2.2, by their recursions."""
    x = [1] + [0] * 17
    y = [1] * 18
    while len(x) < length:
        i = len(x) - 18
        x.append((x[i + 7] + x[i]) % 2)
        y.append((y[i + 10] + y[i + 7] + y[i + 5] + y[i]) % 2)
    return x, y


@pytest.fixture(scope="module")
def sequences():
    return m_sequences(8191 + Q_OFFSET + codes.FRAME_CHIPS + 18)


def z(x, y, n, i):
    return (x[(i + n) % PERIOD] + y[i]) % 2


@pytest.mark.parametrize("code_number", [0, 1, 16, 4711, 8191])
def test_both_branches_follow_the_definition(sequences, code_number):
    x, y = sequences
    state = codes.code_state(code_number, 0)
    for i in range(codes.FRAME_CHIPS):
        z_i, z_q = codes.chip_bits(*state)
        assert z_i == z(x, y, code_number, i), f"I branch, chip {i}"
        assert z_q == z(x, y, code_number, i + Q_OFFSET), f"Q branch, chip {i}"
        state = codes.step(*state)


def test_chip_values_are_plus_and_minus_one(sequences):
    x, y = sequences
    chips = codes.sequence(3, 100, 64)
    for offset, (part_i, part_q) in enumerate(chips):
        i = 100 + offset
        assert part_i == 1 - 2 * z(x, y, 3, i)
        assert part_q == 1 - 2 * z(x, y, 3, i + Q_OFFSET)


def test_frame_state_holds_the_shifted_x_sequence(sequences):
    x, _ = sequences
    for code_number in (0, 5, 8191):
        state = codes.frame_x(code_number)
        assert [(state >> bit) & 1 for bit in range(18)] == x[code_number:code_number + 18]


@pytest.mark.parametrize("code_number, position", [(0, 0), (7, 1), (160, 2559), (8191, 38399)])
def test_state_at_position(sequences, code_number, position):
    x, y = sequences
    state_x, state_y = codes.code_state(code_number, position)
    assert [(state_x >> bit) & 1 for bit in range(18)] == \
        [x[(code_number + position + bit) % PERIOD] for bit in range(18)]
    assert [(state_y >> bit) & 1 for bit in range(18)] == y[position:position + 18]


def test_step_matches_the_register_description():
    x, y = 0x2A5A5, 0x15A5A
    next_x, next_y = codes.step(x, y)
    feedback_x = (x ^ (x >> 7)) & 1
    feedback_y = (y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1
    assert next_x == (feedback_x << 17) | (x >> 1)
    assert next_y == (feedback_y << 17) | (y >> 1)
