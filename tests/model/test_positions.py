# ============================================================================
# test_positions.py
# Start positions, block alignment and the frame restart
# ============================================================================

import pytest

from direct import evaluate
from helpers import (ALL_NAMES, cell_config, compare, feed, make_rng, new_block,
                     random_beats, random_taps, start)
from model import codes


@pytest.mark.parametrize("start_pos", [2, 1234, 38398])
def test_start_off_a_symbol_boundary(start_pos):
    rng = make_rng(start_pos)
    taps = random_taps(rng, "moderate")
    config = cell_config(33, 44, start_pos, 999)
    beats = random_beats(rng, 150)
    block = new_block()
    start(block, config, start_pos, taps)
    feed(block, beats)

    # Blocks end on position 15 of a group, the first one partly filled
    first_last = 15 - start_pos % 16
    assert block.symbol_blocks[0] == first_last
    assert all((start_pos + n) % 16 == 15 for n in block.symbol_blocks)
    assert len(block.symbols()) == 15 * len(block.symbol_blocks)
    assert [code for code, _, _ in block.symbols()[:15]] == list(range(1, 16))

    reference = evaluate(beats, start_pos, [config] * len(beats), [], taps)
    compare(block.trace(), block.symbols(), block.symbol_blocks, reference, ALL_NAMES)


def test_frame_restart_at_38400():
    start_pos = 38400 - 60
    nb_position = 38400 - 20
    rng = make_rng(40)
    taps = random_taps(rng, "moderate")
    config = cell_config(4711, 815, start_pos, nb_position)
    beats = random_beats(rng, 140)
    block = new_block()
    start(block, config, start_pos, taps)
    feed(block, beats)
    trace = block.trace()

    for n in range(len(beats)):
        assert trace["position"][n] == (start_pos + n) % 38400
        assert trace["srv_chip"][n] == codes.chip(*codes.code_state(4711, start_pos + n)), n
        assert trace["nb_chip"][n] == codes.chip(*codes.code_state(815, nb_position + n)), n
    assert trace["position"][60] == 0 and trace["nb_position"][20] == 0

    reference = evaluate(beats, start_pos, [config] * len(beats), [], taps)
    compare(trace, block.symbols(), block.symbol_blocks, reference, ALL_NAMES)


def test_stop_and_restart_begin_again_at_chip_zero():
    rng = make_rng(41)
    taps = random_taps(rng, "moderate")
    config = cell_config(9, 10, 640, 640)
    beats = random_beats(rng, 120)
    block = new_block()
    start(block, config, 640, taps)
    feed(block, beats[:70])
    block.flush()
    kept = block.symbols()
    updated_taps = list(block.taps)

    block.write_reg(0x004, 1)
    feed(block, beats)
    reference = evaluate(beats, 640, [config] * len(beats), [], updated_taps)
    assert block.symbols()[len(kept):] == reference["symbols"]
    assert block.trace()["y"] == reference["y"]
