#!/usr/bin/env python3
# ============================================================================
# stream_vectors.py
# Reference vectors for the stream unit testbenches
# ============================================================================

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import codes, fht  # noqa: E402
from model.fixed import rnd, sat, to_unsigned  # noqa: E402

SF = fht.SF


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_counts(path, counts):
    # The testbench compiles the counts and checks them against the hex copy
    # at run time, so stale vectors are caught
    with open(path, "w") as handle:
        for name, value in counts.items():
            handle.write(f"localparam int {name} = {value};\n")
    write_hex(path.with_suffix(".hex"), counts.values(), 8)


def random_part(rng, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    pick = rng.random()
    if pick < 0.05:
        return low
    if pick < 0.10:
        return high
    return rng.randint(low, high)


def descramble(value, code_chip):
    code_i, code_q = code_chip
    return (value[0] * code_i + value[1] * code_q,
            value[1] * code_i - value[0] * code_q)


# ============================================================================
# Despreader
# ============================================================================

def neighbor_blocks(rng):
    # Partial first block, early closes, a single chip, masks of every kind
    plan = [(5, 15, rng.getrandbits(16)), (0, 15, 0xFFFF), (0, 9, 0x00F0),
            (3, 3, 0x8421), (4, 15, 0x0000), (0, 0, 0x0001), (1, 15, 0xFFFF),
            (0, 15, 0x0002)]
    for _ in range(14):
        plan.append((0, 15, rng.getrandbits(16)))
    plan.append((0, 6, 0xFFFF))
    return plan


def neighbor_block(rng, first, last, mask):
    block = [(0, 0)] * SF
    members = []
    nb_words = []
    for index in range(first, last + 1):
        z = (random_part(rng, 12), random_part(rng, 12))
        zi, zq = rng.getrandbits(1), rng.getrandbits(1)
        code_chip = (1 - 2 * zi, 1 - 2 * zq)
        block[index] = descramble(z, code_chip)
        members.append((index, code_chip))
        word = to_unsigned(z[0], 12) << 12 | to_unsigned(z[1], 12)
        word |= zi << 25 | zq << 24
        word |= index << 26 | int(index == last) << 30 | mask << 31
        nb_words.append(word)
    sums = fht.despread(block)
    decisions = []
    for code in range(SF):
        if mask >> code & 1:
            decisions.append((1 if sums[code][0] >= 0 else -1,
                              1 if sums[code][1] >= 0 else -1))
        else:
            decisions.append((0, 0))
    spread = fht.spread(decisions)
    regen_words = []
    for index, code_chip in members:
        v_i, v_q = spread[index]
        c_i = v_i * code_chip[0] - v_q * code_chip[1]
        c_q = v_i * code_chip[1] + v_q * code_chip[0]
        regen_words.append(to_unsigned(c_i, 7) << 7 | to_unsigned(c_q, 7))
    return nb_words, regen_words


def serving_block(rng, first, loud=0):
    # A loud block puts every chip on one code at full scale, so the symbol
    # saturates, positive for loud = 1 and negative for loud = -1
    block = [(0, 0)] * SF
    srv_words = []
    loud_code = rng.randint(1, 15)
    for index in range(first, SF):
        if loud:
            sign = fht.walsh(loud_code, index) * loud
            y = (2047 * sign if sign > 0 else -2048, 2047 * sign if sign > 0 else -2048)
            zi, zq = 0, 0
        else:
            y = (random_part(rng, 12), random_part(rng, 12))
            zi, zq = rng.getrandbits(1), rng.getrandbits(1)
        block[index] = descramble(y, (1 - 2 * zi, 1 - 2 * zq))
        word = to_unsigned(y[0], 12) << 12 | to_unsigned(y[1], 12)
        word |= zi << 25 | zq << 24 | index << 26 | int(index == SF - 1) << 30
        srv_words.append(word)
    sums = fht.despread(block)
    sym_words = []
    for code in range(1, SF):
        sym_i = sat(rnd(sums[code][0], 6), 10)
        sym_q = sat(rnd(sums[code][1], 6), 10)
        sym_words.append(code << 20 | to_unsigned(sym_i, 10) << 10 | to_unsigned(sym_q, 10))
    return srv_words, sym_words


# Directed runs of the transform order, one plan entry each
PLAN_ALONE = 0
PLAN_COLLISION = 1
PLAN_EARLIER = 2

# Cycles from the serving block's last chip to the neighbor block's last
# chip, on both sides of 12 fed steps
COLLISION_DELAYS = (1, 3, 5, 8, 11, 12, 13, 14, 15, 16)

# Cycles from the end of an earlier neighbor block's 16 steps to the last
# chip of a short neighbor block, while the serving block behind it is fed
EARLIER_DELAYS = (1, 6, 11)


def directed_vectors(rng):
    plan = [(PLAN_ALONE, 0)]
    plan += [(PLAN_COLLISION, delay) for delay in COLLISION_DELAYS]
    plan += [(PLAN_EARLIER, delay) for delay in EARLIER_DELAYS]
    nb_words, regen_words, srv_words, sym_words = [], [], [], []

    def add_neighbor(first):
        words, regen = neighbor_block(rng, first, SF - 1, rng.getrandbits(16))
        nb_words.extend(words)
        regen_words.extend(regen)

    def add_serving():
        words, symbols = serving_block(rng, 0)
        srv_words.extend(words)
        sym_words.extend(symbols)

    # Blocks in the order the bench sends them on each input
    for kind, delay in plan:
        if kind == PLAN_ALONE:
            add_neighbor(0)
            add_serving()
        elif kind == PLAN_COLLISION:
            add_serving()
            add_neighbor(0)
        else:
            add_neighbor(0)
            add_serving()
            add_neighbor(SF - delay)
    plan_words = [kind << 8 | delay for kind, delay in plan]
    return plan_words, nb_words, regen_words, srv_words, sym_words


def despreader_vectors(rng, folder, seed):
    nb_words = []
    regen_words = []
    for first, last, mask in neighbor_blocks(rng):
        words, regen = neighbor_block(rng, first, last, mask)
        nb_words.extend(words)
        regen_words.extend(regen)

    srv_words = []
    sym_words = []
    for number in range(16):
        loud = {3: 1, 9: -1}.get(number, 0)
        words, symbols = serving_block(rng, 7 if number == 0 else 0, loud)
        srv_words.extend(words)
        sym_words.extend(symbols)

    # The directed blocks draw from a generator of their own, so that the
    # streamed vectors and those of the other units stay as they were
    directed = directed_vectors(random.Random(f"despreader directed {seed}"))
    plan_words, directed_nb, directed_regen, directed_srv, directed_sym = directed

    write_hex(folder / "despreader_nb.hex", nb_words, 12)
    write_hex(folder / "despreader_regen.hex", regen_words, 4)
    write_hex(folder / "despreader_srv.hex", srv_words, 8)
    write_hex(folder / "despreader_sym.hex", sym_words, 6)
    write_hex(folder / "despreader_directed_plan.hex", plan_words, 4)
    write_hex(folder / "despreader_directed_nb.hex", directed_nb, 12)
    write_hex(folder / "despreader_directed_regen.hex", directed_regen, 4)
    write_hex(folder / "despreader_directed_srv.hex", directed_srv, 8)
    write_hex(folder / "despreader_directed_sym.hex", directed_sym, 6)
    write_counts(folder / "despreader_counts.svh", {
        "NB_CHIPS": len(nb_words), "SRV_CHIPS": len(srv_words),
        "SYMBOLS": len(sym_words), "PLAN_STEPS": len(plan_words),
        "DIRECTED_NB_CHIPS": len(directed_nb), "DIRECTED_SRV_CHIPS": len(directed_srv),
        "DIRECTED_SYMBOLS": len(directed_sym)})


# ============================================================================
# Code generator
# ============================================================================

def code_generator_vectors(rng, folder):
    # Commands: 0 idle, 1 advance, 2 load, 3 load and advance together
    commands = []
    expect = []
    code = rng.randint(0, 8191)
    position = 38395
    x, y = codes.code_state(code, position)
    frame_x = codes.frame_x(code)

    def load(new_code, new_position, with_advance):
        nonlocal x, y, position, code, frame_x
        code = new_code
        position = new_position
        frame_x = codes.frame_x(code)
        x, y = codes.code_state(code, position)
        commands.append((3 if with_advance else 2, x, y, position, frame_x))
        expect.append((x, y, position))

    def advance(idle_before):
        nonlocal x, y, position
        for _ in range(idle_before):
            commands.append((0, 0, 0, 0, frame_x))
            expect.append((x, y, position))
        position = (position + 1) % codes.FRAME_CHIPS
        if position == 0:
            x, y = frame_x, codes.Y_FRAME
        else:
            x, y = codes.step(x, y)
        if position in (0, 1, 2000):
            if (x, y) != codes.code_state(code, position):
                raise SystemExit(f"code state differs from the model at position {position}")
        commands.append((1, 0, 0, 0, frame_x))
        expect.append((x, y, position))

    load(code, position, False)
    for _ in range(12):
        advance(rng.randint(0, 2))
    load(rng.randint(0, 8191), 38398, True)
    for _ in range(6):
        advance(0)
    load(rng.randint(0, 8191), 1234, False)
    for _ in range(codes.FRAME_CHIPS + 50):
        advance(0)

    words = []
    for command, load_x, load_y, load_pos, frame in commands:
        words.append(command << 70 | load_x << 52 | load_y << 34 | load_pos << 18 | frame)
    checks = []
    for state_x, state_y, state_position in expect:
        zi, zq = codes.chip_bits(state_x, state_y)
        checks.append(zi << 17 | zq << 16 | state_position)
    write_hex(folder / "code_generator_commands.hex", words, 18)
    write_hex(folder / "code_generator_expect.hex", checks, 5)
    write_counts(folder / "code_generator_counts.svh", {"COMMANDS": len(words)})


# ============================================================================
# Cancel unit
# ============================================================================

def cancel_unit_vectors(rng, folder):
    words = []
    for _ in range(2000):
        raw = [random_part(rng, 8) for _ in range(8)]
        regen = [random_part(rng, 8) for _ in range(8)]
        cancelled = [sat(a - b, 8) for a, b in zip(raw, regen)]
        raw_word = 0
        regen_word = 0
        out_word = 0
        for part in range(8):
            raw_word = raw_word << 8 | to_unsigned(raw[part], 8)
            regen_word = regen_word << 8 | to_unsigned(regen[part], 8)
            out_word = out_word << 8 | to_unsigned(cancelled[part], 8)
        words.append(raw_word << 128 | regen_word << 64 | out_word)
    write_hex(folder / "cancel_unit.hex", words, 48)
    write_counts(folder / "cancel_unit_counts.svh", {"VECTORS": len(words)})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    despreader_vectors(rng, arguments.folder, arguments.seed)
    code_generator_vectors(rng, arguments.folder)
    cancel_unit_vectors(rng, arguments.folder)


if __name__ == "__main__":
    main()
