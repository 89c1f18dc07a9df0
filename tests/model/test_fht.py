# ============================================================================
# test_fht.py
# OVSF chips and the fast Hadamard transform
# ============================================================================

import random

from model import fht


def ovsf_tree(spreading_factor):
    """Codes C(sf, k) by the TS 25.213 tree recursion."""
    level = [[1]]
    while len(level[0]) < spreading_factor:
        children = []
        for code in level:
            children.append(code + code)
            children.append(code + [-chip for chip in code])
        level = children
    return level


def test_ovsf_chips_follow_the_code_tree():
    tree = ovsf_tree(16)
    for code in range(16):
        assert [fht.walsh(code, index) for index in range(16)] == tree[code]
        assert fht.OVSF[code] == tree[code]


def test_despread_against_direct_sums():
    rng = random.Random(11)
    for _ in range(50):
        chips = [(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(16)]
        result = fht.despread(chips)
        for code in range(16):
            expected_i = sum(chips[i][0] * fht.walsh(code, i) for i in range(16))
            expected_q = sum(chips[i][1] * fht.walsh(code, i) for i in range(16))
            assert result[code] == (expected_i, expected_q)


def test_spread_against_direct_sums():
    rng = random.Random(12)
    for _ in range(50):
        symbols = [(rng.choice((-1, 0, 1)), rng.choice((-1, 0, 1))) for _ in range(16)]
        result = fht.spread(symbols)
        for index in range(16):
            expected_i = sum(symbols[k][0] * fht.walsh(k, index) for k in range(16))
            expected_q = sum(symbols[k][1] * fht.walsh(k, index) for k in range(16))
            assert result[index] == (expected_i, expected_q)


def test_spread_then_despread_gains_sixteen():
    symbols = [(1, -1)] * 5 + [(0, 0)] * 6 + [(-1, 1)] * 5
    sums = fht.despread(fht.spread(symbols))
    assert sums == [(16 * i, 16 * q) for i, q in symbols]
