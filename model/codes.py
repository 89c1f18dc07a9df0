# ============================================================================
# codes.py
# Downlink Gold scrambling code generator, 3GPP TS 25.213
# ============================================================================

FRAME_CHIPS = 38400
MASK18 = (1 << 18) - 1
Y_FRAME = MASK18
X_INITIAL = 1


def step(x, y):
    x_new = ((x ^ (x >> 7)) & 1) << 17 | (x >> 1)
    y_new = ((y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1) << 17 | (y >> 1)
    return x_new, y_new


def _bit(value, index):
    return (value >> index) & 1


def chip_bits(x, y):
    z_i = _bit(x, 0) ^ _bit(y, 0)
    z_q = (_bit(x, 4) ^ _bit(x, 6) ^ _bit(x, 15)
           ^ _bit(y, 5) ^ _bit(y, 6) ^ _bit(y, 8) ^ _bit(y, 9) ^ _bit(y, 10)
           ^ _bit(y, 11) ^ _bit(y, 12) ^ _bit(y, 13) ^ _bit(y, 14) ^ _bit(y, 15))
    return z_i, z_q


def chip(x, y):
    z_i, z_q = chip_bits(x, y)
    return (1 - 2 * z_i, 1 - 2 * z_q)


def advance_x(x, count):
    for _ in range(count):
        x = ((x ^ (x >> 7)) & 1) << 17 | (x >> 1)
    return x


def advance_y(y, count):
    for _ in range(count):
        y = ((y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1) << 17 | (y >> 1)
    return y


def frame_x(code_number):
    return advance_x(X_INITIAL, code_number)


def code_state(code_number, position):
    position %= FRAME_CHIPS
    return advance_x(frame_x(code_number), position), advance_y(Y_FRAME, position)


def sequence(code_number, start, count):
    x, y = code_state(code_number, start)
    chips = []
    for _ in range(count):
        chips.append(chip(x, y))
        x, y = step(x, y)
    return chips
