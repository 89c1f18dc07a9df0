# ============================================================================
# test_pipeline.py
# Model against the plain definitions on random runs
# ============================================================================

import pytest

from direct import evaluate
from helpers import (ALL_NAMES, cell_config, compare, feed, make_rng, new_block,
                     random_beats, random_taps, start)


@pytest.mark.parametrize("seed, level, start_pos, chips", [
    (1, "moderate", 0, 300),
    (2, "large", 1234, 260),
    (3, "moderate", 38398, 200),
])
def test_random_run_matches_definitions(seed, level, start_pos, chips):
    rng = make_rng(seed)
    taps = random_taps(rng, level)
    nb_position = rng.randrange(38400)
    config = cell_config(rng.randrange(8192), rng.randrange(8192), start_pos, nb_position,
                         STEP_EXP=rng.randrange(16), PILOT_AMP=rng.randrange(2048),
                         NB_MASK=rng.randrange(1 << 16), NB_BANK=rng.randrange(2))
    beats = random_beats(rng, chips)

    block = new_block()
    start(block, config, start_pos, taps)
    feed(block, beats)

    reference = evaluate(beats, start_pos, [config] * chips, [], taps)
    compare(block.trace(), block.symbols(), block.symbol_blocks, reference, ALL_NAMES)
    assert len(reference["symbols"]) > 0


def test_saturation_is_reached_on_large_inputs():
    rng = make_rng(2)
    taps = random_taps(rng, "large")
    config = cell_config(5, 9, 0, 100, STEP_EXP=0, PILOT_AMP=2047, NB_MASK=0xFFFF)
    beats = random_beats(rng, 120)
    block = new_block()
    start(block, config, 0, taps)
    feed(block, beats)
    trace = block.trace()
    assert any(abs(part) == 2048 or part == 2047 for value in trace["y"] for part in value)
    assert any(part in (-128, 127) for chip in trace["xc"] for value in chip for part in value)
    assert any(part in (-32768, 32767) for taps_f in trace["taps"] for tap in taps_f for part in tap)
