# ============================================================================
# test_end_to_end.py
# Training and cancellation on generated cell signals
# ============================================================================

import pytest

from model import scenario
from model.eqic_model import Eqic

CELLS = dict(start_pos=1234, serving_code=48, neighbor_code=160, neighbor_offset=5,
             snr_db=25.0, neighbor_db=0.0)


def run(cells, nb_mask=None):
    block = Eqic(keep_trace=False)
    cells.load(block, nb_mask=nb_mask)
    for word in cells.beats:
        block.beat(word)
    return block


def late_symbol_error(cells, block):
    half = len(block.symbol_blocks) // 2
    return scenario.symbol_error(cells, block.symbols(), block.symbol_blocks, skip_blocks=half)


def test_scenario_is_repeatable():
    first = scenario.make(5, 300, **CELLS)
    second = scenario.make(5, 300, **CELLS)
    other = scenario.make(6, 300, **CELLS)
    assert first.beats == second.beats
    assert first.registers == second.registers
    assert first.beats != other.beats


def test_samples_rarely_clip():
    cells = scenario.make(5, 4000, **CELLS)
    parts = [(word >> shift) & 0xFF for word in cells.beats for shift in range(0, 64, 8)]
    clipped = sum(part in (0x7F, 0x80) for part in parts)
    assert clipped < 0.001 * len(parts)


def test_lms_error_power_falls():
    cells = scenario.make(3, 6000, step_exp=4, initial_taps="zero", **CELLS)
    energy = run(cells).error_energy
    start = sum(energy[:100]) / 100
    quarter = len(energy) // 4
    middle = sum(energy[quarter:2 * quarter]) / quarter
    end = sum(energy[-quarter:]) / quarter
    assert start > 1.2 * end
    assert end < 1.05 * middle


def test_cancellation_lowers_serving_symbol_error():
    cells = scenario.make(1, 8000, step_exp=5, **CELLS)
    mask = cells.registers["NB_MASK"]
    assert mask != 0
    cancelled = late_symbol_error(cells, run(cells, nb_mask=mask))
    uncancelled = late_symbol_error(cells, run(cells, nb_mask=0))
    assert cancelled < 0.9 * uncancelled
    assert cancelled < 0.2


def test_start_position_must_be_even():
    with pytest.raises(ValueError):
        scenario.make(1, 10, start_pos=3)
