# ============================================================================
# test_commits.py
# Slot commits, missed boundaries and register rules
# ============================================================================

from direct import evaluate
from helpers import (ALL_NAMES, cell_config, compare, feed, make_rng, new_block,
                     random_beats, random_taps, start, write_config)
from model import codes
from model.eqic_model import START_POS as START_POS_REGISTER
from model.eqic_model import (COMMIT, CTRL, CTRL_START, NB_BANK, NB_MASK, OKAY, PILOT_AMP, SLVERR, STATUS,
                              STATUS_ARMED, STATUS_BOUNDARY_MISSED, STATUS_COMMIT_DONE,
                              TAP_ADDR, TAP_DATA, pack_beat)

SLOT = 1
START_POS = 2560 * SLOT - 150
BOUNDARY_CHIP = 150


def committed_run(arm_after, chips=420):
    rng = make_rng(21)
    taps = random_taps(rng, "moderate")
    first = cell_config(100, 200, START_POS, 7001, STEP_EXP=3, PILOT_AMP=250,
                        NB_MASK=0x00F0, NB_BANK=0)
    second = cell_config(300, 400, 2560 * SLOT, 12345, STEP_EXP=6, PILOT_AMP=900,
                         NB_MASK=0x8421, NB_BANK=1)
    beats = random_beats(rng, chips)

    block = new_block()
    start(block, first, START_POS, taps)
    feed(block, beats[:arm_after])
    write_config(block, second)
    assert block.arm_commit(SLOT) == OKAY
    feed(block, beats[arm_after:])
    return block, beats, taps, first, second


def test_commit_switches_every_value_at_the_boundary_chip():
    block, beats, taps, first, second = committed_run(arm_after=100)
    trace = block.trace()
    assert trace["commit_chips"] == [BOUNDARY_CHIP]

    configs = [first] * BOUNDARY_CHIP + [second] * (len(beats) - BOUNDARY_CHIP)
    reference = evaluate(beats, START_POS, configs, [BOUNDARY_CHIP], taps)
    compare(trace, block.symbols(), block.symbol_blocks, reference, ALL_NAMES)

    # Codes, positions and bank change exactly at the commit chip
    before, after = BOUNDARY_CHIP - 1, BOUNDARY_CHIP
    assert trace["srv_chip"][before] == codes.chip(*codes.code_state(100, 2560 * SLOT - 1))
    assert trace["srv_chip"][after] == codes.chip(*codes.code_state(300, 2560 * SLOT))
    assert trace["nb_position"][before] == (7001 + before) % 38400
    assert trace["nb_position"][after] == 12345
    assert trace["nb_chip"][after] == codes.chip(*codes.code_state(400, 12345))
    assert trace["bank"][before] == 0 and trace["bank"][after] == 1

    # The neighbor block in flight ends on the chip before the commit
    assert before in [last for last, _ in trace["nb_decisions"]]

    # The first update on the new values uses the new pilot amplitude
    frame = BOUNDARY_CHIP // 2
    s_i, s_q = trace["srv_chip"][2 * frame]
    y_i, y_q = trace["y"][2 * frame]
    assert trace["e"][frame] == (max(min(900 * (s_i - s_q) - y_i, 2047), -2048),
                                 max(min(900 * (s_i + s_q) - y_q, 2047), -2048))


def test_commit_status_and_shadow_lock():
    rng = make_rng(22)
    taps = random_taps(rng, "moderate")
    first = cell_config(1, 2, START_POS, 50)
    block = new_block()
    start(block, first, START_POS, taps)
    beats = random_beats(rng, 200)
    feed(block, beats[:20])

    assert block.arm_commit(SLOT) == OKAY
    assert block.read_reg(COMMIT)[0] == (1 << 31) | SLOT
    assert block.arm_commit(SLOT) == SLVERR
    assert block.write_reg(PILOT_AMP, 5) == SLVERR
    assert block.read_reg(STATUS)[0] & STATUS_ARMED

    # Taken at the boundary, done once the regeneration passes it
    feed(block, beats[20:BOUNDARY_CHIP + 1])
    assert block.read_reg(STATUS)[0] & STATUS_ARMED
    assert not block.read_reg(STATUS)[0] & STATUS_COMMIT_DONE
    feed(block, beats[BOUNDARY_CHIP + 1:])
    status = block.read_reg(STATUS)[0]
    assert status & STATUS_COMMIT_DONE and not status & STATUS_ARMED
    assert not status & STATUS_BOUNDARY_MISSED
    assert len(block.trace()["r"]) > BOUNDARY_CHIP
    assert block.write_reg(PILOT_AMP, 5) == OKAY

    # Sticky bit clears on a written one
    assert block.write_reg(STATUS, STATUS_COMMIT_DONE) == OKAY
    assert not block.read_reg(STATUS)[0] & STATUS_COMMIT_DONE


def test_commit_slot_range():
    block = new_block()
    assert block.arm_commit(15) == SLVERR
    assert block.arm_commit(14) == OKAY


def test_missing_commit_changes_nothing():
    rng = make_rng(23)
    taps = random_taps(rng, "moderate")
    config = cell_config(77, 88, START_POS, 3000, NB_BANK=1)
    beats = random_beats(rng, 400)

    plain = new_block()
    start(plain, config, START_POS, taps)
    feed(plain, beats)

    # New shadow values without an arm, then the boundary passes
    other = new_block()
    start(other, config, START_POS, taps)
    feed(other, beats[:100])
    write_config(other, cell_config(5, 6, 0, 0, PILOT_AMP=1, NB_MASK=0, NB_BANK=0))
    feed(other, beats[100:])

    assert other.symbols() == plain.symbols()
    assert other.trace() == plain.trace()
    assert other.read_reg(STATUS)[0] & STATUS_BOUNDARY_MISSED
    assert not plain.trace()["commit_chips"]

    # The generator ran on across the boundary
    trace = plain.trace()
    for n in range(BOUNDARY_CHIP - 2, BOUNDARY_CHIP + 3):
        assert trace["srv_chip"][n] == codes.chip(*codes.code_state(77, START_POS + n))


def test_arm_after_the_boundary_waits_for_the_next_one():
    block, beats, taps, first, second = committed_run(arm_after=BOUNDARY_CHIP + 1)
    assert block.trace()["commit_chips"] == []
    status = block.read_reg(STATUS)[0]
    assert status & STATUS_ARMED and status & STATUS_BOUNDARY_MISSED


def test_neighbor_bank_in_use_refuses_writes():
    rng = make_rng(24)
    block = new_block()
    start(block, cell_config(1, 2, 0, 0, NB_BANK=0), 0, random_taps(rng, "moderate"))
    block.beat(pack_beat([(1, 1)] * 4))
    assert block.write_reg(TAP_ADDR, 64) == OKAY
    assert block.write_reg(TAP_DATA, 0x00010001) == SLVERR
    assert block.read_reg(TAP_ADDR)[0] == 64
    assert block.write_reg(TAP_ADDR, 96) == OKAY
    assert block.write_reg(TAP_DATA, 0x00010001) == OKAY
    assert block.read_reg(TAP_ADDR)[0] == 97
    assert block.write_reg(NB_BANK, 1) == OKAY
    assert block.write_reg(NB_MASK, 3) == OKAY


def test_start_chip_is_not_a_missed_boundary():
    rng = make_rng(25)
    block = new_block()
    start(block, cell_config(1, 2, 2560, 0), 2560, random_taps(rng, "moderate"))
    feed(block, random_beats(rng, 2560))
    assert not block.read_reg(STATUS)[0] & STATUS_BOUNDARY_MISSED
    feed(block, random_beats(rng, 1))
    assert block.read_reg(STATUS)[0] & STATUS_BOUNDARY_MISSED


def test_commit_armed_while_stopped_is_taken_at_chip_zero():
    rng = make_rng(26)
    taps = random_taps(rng, "moderate")
    config = cell_config(1, 2, 2560 * 3, 10)
    block = new_block()
    for address, tap in enumerate(taps):
        block.write_tap(address, tap)
    write_config(block, config)
    assert block.arm_commit(3) == OKAY
    assert block.write_reg(START_POS_REGISTER, 2560 * 3) == OKAY
    assert block.write_reg(CTRL, CTRL_START) == OKAY
    beats = random_beats(rng, 60)
    feed(block, beats)
    assert block.trace()["commit_chips"] == [0]
    assert block.read_reg(STATUS)[0] & STATUS_COMMIT_DONE
    reference = evaluate(beats, 2560 * 3, [config] * len(beats), [0], taps)
    compare(block.trace(), block.symbols(), block.symbol_blocks, reference, ALL_NAMES)


def test_stop_completes_a_taken_commit():
    block, beats, taps, first, second = committed_run(arm_after=100, chips=BOUNDARY_CHIP + 3)
    status = block.read_reg(STATUS)[0]
    assert status & STATUS_ARMED and not status & STATUS_COMMIT_DONE
    block.flush()
    status = block.read_reg(STATUS)[0]
    assert status & STATUS_COMMIT_DONE and not status & STATUS_ARMED
