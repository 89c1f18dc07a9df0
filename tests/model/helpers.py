# ============================================================================
# helpers.py
# Random runs of the model for its tests
# ============================================================================

import random

from model import codes
from model.eqic_model import (ADDRESS, CTRL, CTRL_START, OKAY, START_POS, Eqic,
                              pack_beat)

RANDOM_TAP_LIMIT = {"large": 32767, "moderate": 3000}


def cell_config(serving_code, neighbor_code, position, nb_position, **values):
    srv_x, srv_y = codes.code_state(serving_code, position)
    nb_x, nb_y = codes.code_state(neighbor_code, nb_position)
    config = {
        "STEP_EXP":    4,
        "PILOT_AMP":   300,
        "SRV_X_FRAME": codes.frame_x(serving_code),
        "SRV_X_LOAD":  srv_x,
        "SRV_Y_LOAD":  srv_y,
        "NB_X_FRAME":  codes.frame_x(neighbor_code),
        "NB_X_LOAD":   nb_x,
        "NB_Y_LOAD":   nb_y,
        "NB_POS":      nb_position,
        "NB_MASK":     0x2E5A,
        "NB_BANK":     0,
    }
    config.update(values)
    return config


def random_taps(rng, level):
    limit = RANDOM_TAP_LIMIT[level]
    eq_limit = limit if level == "large" else 12000
    taps = [(rng.randint(-eq_limit, eq_limit), rng.randint(-eq_limit, eq_limit))
            for _ in range(64)]
    taps += [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(64)]
    return taps


def random_beats(rng, count, amplitude=128):
    return [[(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
             for _ in range(4)] for _ in range(count)]


def write_config(block, config):
    for name, value in config.items():
        assert block.write_reg(ADDRESS[name], value) == OKAY, name


def start(block, config, start_pos, taps):
    for address, tap in enumerate(taps):
        assert block.write_tap(address, tap) == OKAY
    write_config(block, config)
    assert block.write_reg(START_POS, start_pos) == OKAY
    assert block.write_reg(CTRL, CTRL_START) == OKAY


def feed(block, beats):
    for samples in beats:
        block.beat(pack_beat(samples))


def new_block():
    return Eqic(lanes=6)


def compare(trace, symbols, last_chips, reference, names):
    for name in names:
        assert len(trace[name]) == len(reference[name]), f"{name}: length"
        for index, (got, want) in enumerate(zip(trace[name], reference[name])):
            assert got == want, f"{name}[{index}]: model {got}, definition {want}"
    assert symbols == reference["symbols"]
    assert last_chips == reference["last_chips"]


ALL_NAMES = ("position", "nb_position", "srv_chip", "nb_chip", "z", "u", "c",
             "nb_decisions", "r", "xc", "y", "e", "shift", "taps")


def make_rng(seed):
    return random.Random(seed)
