#!/usr/bin/env python3
# ============================================================================
# core_run.py
# Builds and runs the core testbenches against the model
# ============================================================================

import argparse
import concurrent.futures
import os
import random
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "unit"))

# The model's arrays are small, so its numerical library keeps to one thread
# rather than one a core, which parallel runs would multiply
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

from model import codes  # noqa: E402
from model.fixed import cmul, conj, ctrunc, rnd, sat, to_unsigned  # noqa: E402
from model import scenario as scenarios  # noqa: E402
from model.eqic_model import (ADDRESS, COMMIT, CTRL, CTRL_START, CTRL_STOP, EQ_TAPS,  # noqa: E402
                              NB_TAPS, SLOT_CHIPS, START_POS, TAP_ADDR, TAP_DATA, Eqic,
                              pack_tap)
from simulators import SIMULATORS, four_state  # noqa: E402

RTL = ROOT / "rtl"
TESTS = ROOT / "tests" / "unit"
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
          PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
          PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
          PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
          PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
          PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

SOURCES = ["frame_schedule_pkg", "reset_sync", "clock_gate", "sram_1p_64x64", "sram_2p_256x32",
           "tap_memory", "chip_buffer", "sample_port", "cancel_unit", "code_generator",
           "despreader", "symbol_fifo", "regs_synchronizer", "regs_crossing", "axi_regs",
           "lane", "frame_sequencer", "lane_reduce", "lms_error", "sample_window",
           "tap_service", "memory_test", "eqic"]

VERILATOR_OPTIONS = ["--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps",
                     "-DFUNCTIONAL"]


def run(command, folder):
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# ============================================================================
# Vectors
# ============================================================================

def plain_commands(case):
    commands = [("write", address, data) for address, data in case.register_writes()]
    commands.append(("beats", len(case.beats)))
    return commands


def commit_commands(case, split):
    """A run that commits a new neighbor bank, step and pilot at the next slot."""
    first = case.start_pos
    boundary = (first // SLOT_CHIPS + 1) * SLOT_CHIPS
    chip = boundary - first
    # Arm the commit some way ahead of the boundary chip
    split = max(min(split, chip - 150), 50)
    commands = [("write", address, data) for address, data in case.register_writes()]
    commands.append(("beats", split))
    nb_position = (case.registers["NB_POS"] + chip) % codes.FRAME_CHIPS
    srv_x, srv_y = codes.advance_x(case.registers["SRV_X_FRAME"], boundary % codes.FRAME_CHIPS), \
        codes.advance_y(codes.Y_FRAME, boundary % codes.FRAME_CHIPS)
    nb_x = codes.advance_x(case.registers["NB_X_FRAME"], nb_position)
    nb_y = codes.advance_y(codes.Y_FRAME, nb_position)
    bank = 1 - case.registers["NB_BANK"]
    commands.append(("write", TAP_ADDR, EQ_TAPS + NB_TAPS * bank))
    for part_i, part_q in case.nb_taps:
        commands.append(("write", TAP_DATA, pack_tap((part_i // 2 + 5, part_q // 2 - 3))))
    values = {
        "STEP_EXP": case.registers["STEP_EXP"] + 1,
        "PILOT_AMP": case.registers["PILOT_AMP"] + 7,
        "SRV_X_LOAD": srv_x,
        "SRV_Y_LOAD": srv_y,
        "NB_X_LOAD": nb_x,
        "NB_Y_LOAD": nb_y,
        "NB_POS": nb_position,
        "NB_MASK": case.registers["NB_MASK"] | 0x0101,
        "NB_BANK": bank,
    }
    for name, value in values.items():
        commands.append(("write", ADDRESS[name], value))
    commands.append(("write", COMMIT, boundary // SLOT_CHIPS % 15))
    # Tap-window reads while the beats flow must leave the run unchanged
    rest = len(case.beats) - split
    for address in (3, 40, 70, 100):
        commands.append(("write", TAP_ADDR, address))
        commands.append(("release", rest // 8))
        commands.append(("read_running", TAP_DATA))
        commands.append(("beats", 0))
        rest -= rest // 8
    commands.append(("beats", rest))
    return commands


def stop_commands(case, split):
    """A run stopped in the middle and started again at a new position."""
    commands = [("write", address, data) for address, data in case.register_writes()]
    commands.append(("beats", split))
    commands.append(("write", CTRL, CTRL_STOP))
    commands.append(("wait", 400))
    # The taps after STOP depend on how many frames had started, so they are
    # written again before the next run
    commands.append(("write", TAP_ADDR, 0))
    for tap in case.eq_taps:
        commands.append(("write", TAP_DATA, pack_tap(tap)))
    commands.append(("write", START_POS, 2 * 1000))
    commands.append(("write", CTRL, CTRL_START))
    commands.append(("beats", len(case.beats) - split))
    return commands


def reset_commands(case, split):
    """A datapath reset in mid-traffic, the taps written again and a new run."""
    commands = [("write", address, data) for address, data in case.register_writes()]
    commands.append(("beats", split))
    commands.append(("reset", 5))
    commands += [("write", address, data) for address, data in case.register_writes()]
    commands.append(("beats", len(case.beats) - split))
    return commands


def write_vectors(folder, lanes, case, commands):
    with open(folder / "commands.txt", "w") as handle:
        for command in commands:
            if command[0] == "write":
                handle.write(f"0 {command[1]:x} {command[2]:x}\n")
            elif command[0] == "beats":
                handle.write(f"1 0 {command[1]:x}\n")
            elif command[0] == "read_running":
                handle.write(f"4 {command[1]:x} 0\n")
            elif command[0] == "release":
                handle.write(f"5 0 {command[1]:x}\n")
            elif command[0] == "wait":
                handle.write(f"2 0 {command[1]:x}\n")
            else:
                handle.write(f"3 0 {command[1]:x}\n")
    with open(folder / "beats.hex", "w") as handle:
        for beat in case.beats:
            handle.write(f"{beat:016x}\n")
    with open(folder / "core_eqic_counts.svh", "w") as handle:
        handle.write(f"localparam int LANES = {lanes};\n")
        handle.write(f"localparam int BEATS = {len(case.beats)};\n")

    block = Eqic(lanes=lanes)
    runs = []
    symbols = []
    beat = 0
    for command in commands:
        if command[0] == "write":
            if command[1] == CTRL and command[2] == CTRL_START:
                symbols = block.symbols()
            if block.write_reg(command[1], command[2]) != 0:
                raise RuntimeError(f"model refused write 0x{command[1]:03x}")
            if command[1] == CTRL and command[2] == CTRL_START:
                runs.append({"symbols_before": len(symbols)})
            if command[1] == CTRL and command[2] == CTRL_STOP:
                runs[-1]["trace"] = block.trace()
                runs[-1]["symbols"] = block.symbols()[runs[-1]["symbols_before"]:]
        elif command[0] == "beats":
            for _ in range(command[1]):
                block.beat(case.beats[beat])
                beat += 1
        elif command[0] == "release":
            for _ in range(command[1]):
                block.beat(case.beats[beat])
                beat += 1
        elif command[0] == "read_running":
            block.read_reg(command[1])
        elif command[0] == "reset":
            runs[-1]["trace"] = block.trace()
            runs[-1]["symbols"] = block.symbols()[runs[-1]["symbols_before"]:]
            block.reset_datapath()
    if "trace" not in runs[-1]:
        runs[-1]["trace"] = block.trace()
        runs[-1]["symbols"] = block.symbols()[runs[-1]["symbols_before"]:]
    return runs


# ============================================================================
# Comparison
# ============================================================================

def read_trace(path):
    """Internal values of each run, split at the run markers."""
    runs = []
    seen = None
    regen = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "run":
            seen = {"y": [], "z": [], "r": [], "power": [], "symbols": []}
            runs.append(seen)
            regen = {}
            continue
        if fields[0] == "read":
            continue
        if fields[0] == "symbol":
            seen["symbols"].append(tuple(map(int, fields[1:])))
            continue
        if fields[0] == "power":
            seen["power"].append(int(fields[1]))
            continue
        if not fields[0].isdigit():
            continue
        kind, stream, chip, part_i, part_q = map(int, fields)
        if kind == 0:
            seen["y"].append((part_i, part_q))
        elif kind == 1:
            seen["z"].append((part_i, part_q))
        else:
            regen[(stream, chip)] = (part_i, part_q)
            if len(regen) == 8:
                for chip_b in (0, 1):
                    seen["r"].append(tuple(regen[(s, chip_b)] for s in range(4)))
                regen = {}
    return runs


def compare(name, got, want):
    count = min(len(got), len(want))
    for index in range(count):
        if got[index] != want[index]:
            return False, f"FAIL {name}[{index}]: rtl {got[index]} model {want[index]}"
    return count > 0, f"PASS {name}: {count} values equal (rtl {len(got)}, model {len(want)})"


# ============================================================================
# Lane vectors
# ============================================================================

def lane_vectors(seed, groups):
    """Random multiply-accumulate groups and tap updates with their results."""
    rng = random.Random(seed)
    vectors = []
    current_shift = 0

    def part(width):
        pick = rng.random()
        if pick < 0.1:
            return -(1 << (width - 1))
        if pick < 0.2:
            return (1 << (width - 1)) - 1
        return rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)

    def vector(**fields):
        nonlocal current_shift
        word = 0
        bits = {"valid": 0, "read": 1, "update": 2, "conj": 3, "matched": 4, "chip_b": 5,
                "first": 6, "last": 7}
        for name, position in bits.items():
            word |= fields.get(name, 0) << position
        word |= fields.get("select", 0) << 8
        for index, sample in enumerate(fields.get("samples", [(0, 0)] * 4)):
            word |= (to_unsigned(sample[0], 8) << 8 | to_unsigned(sample[1], 8)) << (16 + 16 * index)
        word |= pack_tap(fields.get("tap", (0, 0))) << 80
        error = fields.get("error", (0, 0))
        word |= (to_unsigned(error[0], 12) << 12 | to_unsigned(error[1], 12)) << 112
        word |= current_shift << 136
        if "hold" in fields:
            hold = fields["hold"]
            word |= 1 << 141
            word |= (to_unsigned(hold[0], 25) << 25 | to_unsigned(hold[1], 25)) << 143
        if "updated" in fields:
            word |= 1 << 142
            word |= pack_tap(fields["updated"]) << 193
        return word

    for _ in range(groups):
        samples = [(part(8), part(8)) for _ in range(4)]
        if rng.random() < 0.3:
            # Update and the filter of the second chip on one read
            tap = (part(16), part(16))
            error = (part(12), part(12))
            shift = rng.choice([0, 1, 2, 5, 9, 13, 17, 20, 21, 22, 23])
            # The step is constant for a frame: let the last update finish first
            if shift != current_shift:
                vectors += [vector(), vector()]
                current_shift = shift
            select = rng.randrange(4)
            product = cmul(error, conj(samples[select]))
            updated = (sat(tap[0] + rnd(product[0], shift), 16),
                       sat(tap[1] + rnd(product[1], shift), 16))
            vectors.append(vector(valid=1, read=1, update=1, conj=1, select=select,
                                  samples=samples, tap=tap, error=error, shift=shift,
                                  updated=updated))
            other = rng.randrange(4)
            value = cmul(ctrunc(tap), samples[other])
            vectors.append(vector(valid=1, chip_b=1, first=1, last=1, select=other,
                                  samples=samples, hold=value, shift=shift))
            continue
        matched = rng.random() < 0.4
        chip_b = rng.randrange(2)
        length = rng.randint(1, 16)
        total = (0, 0)
        for position in range(length):
            tap = (part(16), part(16))
            select = rng.randrange(4)
            sample = samples[select]
            if matched:
                value = cmul(conj(ctrunc(tap)), sample)
            else:
                value = cmul(ctrunc(tap), sample)
            total = (total[0] + value[0], total[1] + value[1])
            fields = dict(valid=1, read=1, conj=int(matched), matched=int(matched),
                          chip_b=chip_b, first=int(position == 0),
                          last=int(position == length - 1), select=select, samples=samples,
                          tap=tap)
            if position == length - 1:
                fields["hold"] = total
            vectors.append(vector(**fields))
            if rng.random() < 0.2:
                vectors.append(vector())
    vectors += [vector()] * 4
    return vectors


def run_lane(arguments):
    folder = (arguments.build / "lane").resolve()
    folder.mkdir(parents=True, exist_ok=True)
    vectors = lane_vectors(arguments.seed, 400)
    with open(folder / "lane.hex", "w") as handle:
        for word in vectors:
            handle.write(f"{word:064x}\n")
    with open(folder / "core_lane_counts.svh", "w") as handle:
        handle.write(f"localparam int VECTORS = {len(vectors)};\n")
    sources = [TESTS / "core_lane_tb.sv", RTL / "lane.sv", RTL / "clock_gate.sv"]
    return build_and_run(arguments, folder, "core_lane_tb", sources,
                         r"lane: [1-9][0-9]* checks, 0 failures")


def build_and_run(arguments, folder, top, sources, summary):
    if arguments.simulator == "four-state":
        code, output = four_state(folder, top, sources, MODELS, includes=[folder],
                                  defines=["FUNCTIONAL"], seed=arguments.seed)
    else:
        command = ["verilator", "--binary", "-j", str(arguments.threads), *VERILATOR_OPTIONS,
                   f"-I{folder}", "--top-module", top, "--Mdir", str(folder / "obj"),
                   *map(str, sources + MODELS)]
        code, output = run(command, folder)
        if code != 0:
            print(output[-4000:])
            print(f"FAIL build {top}")
            return 1
        code, output = run([str(folder / "obj" / f"V{top}")], folder)
    print(output.strip()[-1500:])
    if code != 0 or "%Error" in output or not re.search(summary, output):
        print(f"FAIL {top}")
        return 1
    print(f"PASS {top}")
    return 0


# ============================================================================
# Assertions on bad inputs
# ============================================================================

ASSERT_CASES = {
    # name: (defines, message that must appear, or None for a clean run)
    "good":          (["+define+LOOP_LIMIT=14", "+define+DOUBLE_ACCESS=1'b0"], None),
    "update_loop":   (["+define+LOOP_LIMIT=8", "+define+DOUBLE_ACCESS=1'b0"],
                      "update loop took"),
    "double_access": (["+define+LOOP_LIMIT=14", "+define+DOUBLE_ACCESS=1'b1"],
                      "two accesses to one tap memory"),
}


def run_assertions(arguments):
    failures = 0
    for name, (defines, message) in ASSERT_CASES.items():
        folder = (arguments.build / f"assert_{name}").resolve()
        folder.mkdir(parents=True, exist_ok=True)
        sources = [RTL / "frame_schedule_pkg.sv", RTL / "frame_sequencer.sv",
                   RTL / "sram_1p_64x64.sv", RTL / "tap_memory.sv", RTL / "clock_gate.sv",
                   TESTS / "core_assert_tb.sv"]
        if arguments.simulator == "four-state":
            code, output = four_state(folder, "core_assert_tb", sources, MODELS,
                                      defines=["FUNCTIONAL", *(define.removeprefix("+define+")
                                                               for define in defines)],
                                      seed=arguments.seed)
        else:
            command = ["verilator", "--binary", "-j", str(arguments.threads), *VERILATOR_OPTIONS,
                       *defines, "--top-module", "core_assert_tb", "--Mdir", str(folder / "obj"),
                       *map(str, sources + MODELS)]
            code, output = run(command, folder)
            if code != 0:
                print(output[-3000:])
                print(f"FAIL build assert {name}")
                failures += 1
                continue
            code, output = run([str(folder / "obj" / "Vcore_assert_tb")], folder)
        if message is None:
            passed = code == 0 and "%Error" not in output and "no assertion fired" in output
        else:
            passed = code != 0 and message in output
        print(f"{'PASS' if passed else 'FAIL'} assert {name}")
        if not passed:
            print(output[-1500:])
        failures += not passed
    return 1 if failures else 0


# ============================================================================
# Memory self-test
# ============================================================================

MEMORY_TEST_CASES = {
    # name: (defines, message that must appear, or None for a clean run)
    "good":        ([], None),
    "bad_enable":  (["BAD_ENABLE"], "access beside a BIST_EN change"),
    "wrong_model": (["WRONG_MODEL"], "CHECK FAILED"),
}


def run_memory_test(arguments):
    failures = 0
    for name, (defines, message) in MEMORY_TEST_CASES.items():
        folder = (arguments.build / f"memory_test_{name}").resolve()
        folder.mkdir(parents=True, exist_ok=True)
        sources = [TESTS / "core_memory_test_tb.sv"] + [RTL / f"{module}.sv" for module in SOURCES]
        plusargs = [f"+seed={arguments.seed}"]
        if arguments.simulator == "four-state":
            code, output = four_state(folder, "core_memory_test_tb", sources, MODELS,
                                      defines=["FUNCTIONAL", *defines], plusargs=plusargs,
                                      seed=arguments.seed)
        else:
            command = ["verilator", "--binary", "-j", str(arguments.threads), *VERILATOR_OPTIONS,
                       *(f"+define+{define}" for define in defines),
                       "--top-module", "core_memory_test_tb", "--Mdir", str(folder / "obj"),
                       *map(str, sources + MODELS)]
            code, output = run(command, folder)
            if code != 0:
                print(output[-3000:])
                print(f"FAIL build memory_test {name}")
                failures += 1
                continue
            code, output = run([str(folder / "obj" / "Vcore_memory_test_tb"), *plusargs], folder)
        if message is None:
            passed = (code == 0 and "%Error" not in output
                      and re.search(r"memory_test: [1-9][0-9]* checks, 0 failures", output) is not None)
        else:
            passed = message in output
        print(f"{'PASS' if passed else 'FAIL'} memory_test {name}")
        if not passed or message is None:
            print(output.strip()[-1500:])
        failures += not passed
    return 1 if failures else 0


# ============================================================================
# Top level
# ============================================================================

# Plain scenario with NB_POS - START_POS = 1 (mod 16), the neighbor phase at
# which seven lanes were seen to start every eighth frame nine cycles late
RATE_START_POS = 25210
RATE_NEIGHBOR_OFFSET = -543

# Symbol latency bound in cycles by lane count (interface description,
# section 1.1). It holds only for runs without a STOP, reset or commit, and
# none is given at five lanes.
LATENCY_BOUND = {6: 168, 7: 174}
LATENCY_CASES = ("plain", "rate")

FRAME_RATE = re.compile(r"frame rate: (\d+) intervals checked, (\d+) over (\d+) cycles, worst (\d+)")
LATENCY = re.compile(r"symbol latency: (\d+) symbols checked, (\d+) over (\d+) cycles, "
                     r"worst (-?\d+), (\d+) misplaced")
LATENCY_OPEN = re.compile(r"symbol latency: not checked, worst (-?\d+) cycles in (\d+) symbols, "
                          r"(\d+) misplaced")


def frame_rate_result(output, figures):
    match = FRAME_RATE.search(output)
    if match is None:
        return False, "FAIL frame rate: no result line"
    checked, over, frame, worst = map(int, match.groups())
    figures.update(intervals=checked, worst_interval=worst)
    if checked == 0:
        return False, "FAIL frame rate: no interval checked"
    if over != 0:
        return False, f"FAIL frame rate: {over} of {checked} intervals over {frame} cycles, worst {worst}"
    return True, f"PASS frame rate: {checked} intervals within {frame} cycles, worst {worst}"


def latency_result(output, bound, figures):
    if bound is None:
        match = LATENCY_OPEN.search(output)
        if match is None:
            return False, "FAIL symbol latency: no result line"
        worst, checked, misplaced = map(int, match.groups())
        figures.update(symbols=checked, worst_latency=worst)
        return True, f"symbol latency: no bound, worst {worst} cycles in {checked} symbols"
    match = LATENCY.search(output)
    if match is None:
        return False, "FAIL symbol latency: no result line"
    checked, over, seen_bound, worst, misplaced = map(int, match.groups())
    figures.update(symbols=checked, worst_latency=worst)
    if seen_bound != bound:
        return False, f"FAIL symbol latency: bench took a bound of {seen_bound}, not {bound}"
    if checked == 0:
        return False, "FAIL symbol latency: no symbol checked"
    if misplaced != 0:
        return False, f"FAIL symbol latency: {misplaced} symbols out of block order"
    if over != 0:
        return False, f"FAIL symbol latency: {over} of {checked} symbols over {bound} cycles, worst {worst}"
    return True, f"PASS symbol latency: {checked} symbols within {bound} cycles, worst {worst}"


def simulate(arguments, folder, lanes, case, start_pos, neighbor_offset, plusargs):
    """Vectors and model runs of one scenario, and its simulation."""
    folder.mkdir(parents=True, exist_ok=True)
    options = {"start_pos": start_pos}
    if neighbor_offset is not None:
        options["neighbor_offset"] = neighbor_offset
    scenario = scenarios.make(arguments.seed, arguments.chips, **options)
    if case == "commit":
        commands = commit_commands(scenario, arguments.chips // 4)
    elif case == "stop":
        commands = stop_commands(scenario, arguments.chips // 2)
    elif case == "reset":
        commands = reset_commands(scenario, arguments.chips // 2)
    else:
        commands = plain_commands(scenario)
    runs = write_vectors(folder, lanes, scenario, commands)
    sources = [TESTS / "core_eqic_tb.sv"] + [RTL / f"{name}.sv" for name in SOURCES]
    if arguments.simulator == "four-state":
        code, output = four_state(folder, "core_eqic_tb", sources, MODELS, includes=[folder],
                                  defines=["FUNCTIONAL"], plusargs=plusargs, seed=arguments.seed)
        return code, output, runs
    command = ["verilator", "--binary", "-j", str(arguments.threads), *VERILATOR_OPTIONS,
               f"-I{folder}", "--top-module", "core_eqic_tb", "--Mdir", str(folder / "obj"),
               *map(str, sources + MODELS)]
    code, output = run(command, folder)
    if code != 0:
        return code, output[-4000:] + "\nFAIL build", runs
    code, output = run([str(folder / "obj" / "Vcore_eqic_tb"), *plusargs], folder)
    return code, output, runs


def judge(folder, code, output, runs, bound):
    """Result lines of one top-level run, its verdict and its figures."""
    figures = {}
    rate_passed, rate_line = frame_rate_result(output, figures)
    latency_passed, latency_line = latency_result(output, bound, figures)
    lines = [rate_line, latency_line]
    if code != 0 or "%Error" in output:
        return False, lines + ["FAIL simulation"], figures
    trace = folder / "trace.txt"
    if not trace.exists():
        return False, lines + ["FAIL simulation: no trace"], figures

    seen_runs = read_trace(trace)
    passed = len(seen_runs) == len(runs)
    if not passed:
        lines.append(f"FAIL runs: rtl {len(seen_runs)}, model {len(runs)}")
    passed &= rate_passed and latency_passed
    for number, (seen, want) in enumerate(zip(seen_runs, runs)):
        lines.append(f"run {number}")
        for name in ("z", "r", "y", "power"):
            equal, line = compare(name, seen[name], want["trace"][name])
            passed &= equal
            lines.append(line)
        equal, line = compare("symbols", seen["symbols"], want["symbols"])
        passed &= equal
        lines.append(line)
    return passed, lines, figures


def run_top(arguments):
    folder = (arguments.build / f"eqic_{arguments.lanes}_{arguments.case}").resolve()
    start_pos = arguments.start_pos
    neighbor_offset = arguments.neighbor_offset
    if arguments.case == "rate":
        start_pos = RATE_START_POS if start_pos is None else start_pos
        neighbor_offset = RATE_NEIGHBOR_OFFSET if neighbor_offset is None else neighbor_offset
    bound = arguments.latency_bound
    if bound is None and arguments.case in LATENCY_CASES:
        bound = LATENCY_BOUND.get(arguments.lanes)
    plusargs = ["+frame_check"]
    if bound is not None:
        plusargs.append(f"+latency_bound={bound}")
    code, output, runs = simulate(arguments, folder, arguments.lanes, arguments.case,
                                  0 if start_pos is None else start_pos, neighbor_offset, plusargs)
    print(output.strip()[-2000:])
    passed, lines, _ = judge(folder, code, output, runs, bound)
    print("\n".join(lines))
    print("PASS eqic" if passed else "FAIL eqic")
    return 0 if passed else 1


# Top-level runs of the full set: lanes, case, start position
ALL_RUNS = [
    (6, "plain", 0),
    (6, "commit", 1800),
    (6, "stop", 1234),
    (6, "reset", 0),
    (5, "commit", 2000),
    (7, "commit", 2200),
    (6, "rate", RATE_START_POS),
    (7, "rate", RATE_START_POS),
]


# ============================================================================
# Neighbor phases
# ============================================================================

# The plain scenario at START_POS 25210 with NB_POS - START_POS = phase
# (mod 16), which offset -544 + phase gives
PHASE_START_POS = 25210
PHASE_OFFSET = -544
PHASE_LANES = (5, 6, 7)


def phase_run(job):
    arguments, lanes, phase, folder, extra = job
    bound = LATENCY_BOUND.get(lanes)
    plusargs = ["+frame_check", *extra]
    if bound is not None:
        plusargs.append(f"+latency_bound={bound}")
    code, output, runs = simulate(arguments, folder, lanes, "plain", PHASE_START_POS,
                                  PHASE_OFFSET + phase, plusargs)
    passed, lines, figures = judge(folder, code, output, runs, bound)
    return lanes, phase, bound, passed, lines, figures, output


def run_phases(arguments):
    jobs = []
    for lanes in PHASE_LANES:
        for phase in range(16):
            folder = (arguments.build / "phases" / f"eqic_{lanes}_phase{phase}").resolve()
            jobs.append((arguments, lanes, phase, folder, []))
    began = time.monotonic()
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(phase_run, jobs))
    elapsed = time.monotonic() - began

    print(f"{'lanes':>5}  {'phase':>5}  {'intervals':>9}  {'worst':>8}  {'symbols':>7}  "
          f"{'worst':>7}  {'bound':>5}  result")
    print(f"{'':>5}  {'':>5}  {'checked':>9}  {'interval':>8}  {'checked':>7}  "
          f"{'latency':>7}")
    failures = 0
    for lanes, phase, bound, passed, lines, figures, _ in results:
        failures += not passed
        print(f"{lanes:>5}  {phase:>5}  {figures.get('intervals', '-'):>9}  "
              f"{figures.get('worst_interval', '-'):>8}  {figures.get('symbols', '-'):>7}  "
              f"{figures.get('worst_latency', '-'):>7}  {'-' if bound is None else bound:>5}  "
              f"{'PASS' if passed else 'FAIL'}")
    for lanes, phase, bound, passed, lines, figures, _ in results:
        if not passed:
            print(f"== {lanes} lanes, phase {phase}")
            print("\n".join(line for line in lines if not line.startswith("PASS")))
    print(f"phases: {len(results) - failures} passed, {failures} failed, "
          f"{elapsed:.0f} s in {arguments.jobs} parallel runs")
    return 1 if failures else 0


# ============================================================================
# Edges of the latency path
# ============================================================================

# Lanes and neighbor phase of each measured run
EDGE_RUNS = [(6, 0), (7, 0), (7, 1), (7, 2)]
TAG_NB = 1
TAG_SRV = 2


def read_edges(output):
    edges = {"frame": {}, "accept": {}, "srv_last": [], "nb_last": [], "take": [], "code1": []}
    runs = 0
    for line in output.splitlines():
        fields = line.split()
        if len(fields) < 3 or fields[0] != "edge":
            continue
        kind, values = fields[1], list(map(int, fields[2:]))
        if kind == "run":
            runs += 1
        elif kind in ("frame", "accept"):
            edges[kind][values[0]] = values[1]
        elif kind == "take":
            edges[kind].append(values)
        else:
            edges[kind].append(values[0])
    return runs, edges


def block_edges(edges, block):
    """Edges of the latency path of one serving block, as events and cycles.

    Neighbor blocks are those whose last chip enters the despreader in frame
    F or F + 1, the frames in which they can hold the transform before code 1
    of the serving block leaves.
    """
    chip = 15 - PHASE_START_POS % 16 + 16 * block
    frame = (chip + 39) // 2
    position = (PHASE_START_POS + chip + 40) % codes.FRAME_CHIPS
    starts = [edges["frame"].get(frame + step) for step in range(3)]
    if None in starts:
        return chip, frame, [], f"frames {frame} to {frame + 2} not all seen"
    if position not in edges["accept"]:
        return chip, frame, [], f"beat {chip + 40} not seen"
    if block + 1 >= len(edges["srv_last"]) or block >= len(edges["code1"]):
        return chip, frame, [], f"block {block} not complete"
    srv_in, srv_next = edges["srv_last"][block], edges["srv_last"][block + 1]
    takes = [values for values in edges["take"]
             if values[0] == TAG_SRV and srv_in <= values[3] < srv_next]
    if not takes:
        return chip, frame, [], "serving block never taken"

    events = [("beat n + 40 accepted (A)", edges["accept"][position]),
              ("frame F starts (E_F)", starts[0]),
              ("frame F + 1 starts", starts[1]),
              ("serving last chip into the despreader", srv_in),
              ("serving block taken by the transform", takes[0][3])]
    if len(takes) > 1:
        events.append(("serving block taken again", takes[-1][3]))
    events.append(("code 1 taken at the port", edges["code1"][block]))
    for cycle in edges["nb_last"]:
        if not starts[0] <= cycle < starts[2]:
            continue
        name = "F" if cycle < starts[1] else "F + 1"
        events.append((f"neighbor last chip into the despreader, frame {name}", cycle))
        taken = [values for values in edges["take"] if values[0] == TAG_NB and values[3] >= cycle]
        if not taken:
            return chip, frame, events, f"neighbor block of frame {name} never taken"
        _, tag, step, take = taken[0]
        if tag == TAG_SRV:
            events.append((f"neighbor block taken, {step} serving steps fed", take))
        else:
            events.append(("neighbor block taken", take))
    return chip, frame, sorted(events, key=lambda event: event[1]), None


def run_edges(arguments):
    failures = 0
    for lanes, phase in EDGE_RUNS:
        folder = (arguments.build / "edges" / f"eqic_{lanes}_phase{phase}").resolve()
        _, _, _, passed, lines, _, output = phase_run(
            (arguments, lanes, phase, folder, ["+edge_trace"]))
        runs, edges = read_edges(output)
        block = len(edges["srv_last"]) // 2
        chip, frame, events, missing = block_edges(edges, block)
        print(f"== {lanes} lanes, phase {phase}: block {block}, last chip n = {chip}, frame F = {frame}")
        for line in lines:
            if not line.startswith(("PASS", "run ")):
                print(line)
        if not passed:
            print("FAIL run")
            failures += 1
        if runs != 1 or missing is not None:
            print(f"FAIL edges: {missing or f'{runs} runs traced'}")
            failures += 1
            continue
        anchor = dict(events)
        frame_start = anchor["frame F starts (E_F)"]
        accepted = anchor["beat n + 40 accepted (A)"]
        print(f"{'event':<54}  {'cycle':>6}  {'E_F +':>5}  {'A +':>4}")
        for name, cycle in events:
            print(f"{name:<54}  {cycle:>6}  {cycle - frame_start:>5}  {cycle - accepted:>4}")

        # The same offsets in the blocks around it show a steady state
        offsets = set()
        for other in range(block - 3, block + 4):
            _, _, other_events, other_missing = block_edges(edges, other)
            base = dict(other_events).get("frame F starts (E_F)", 0)
            offsets.add((other_missing, tuple((name, cycle - base) for name, cycle in other_events)))
        print(f"blocks {block - 3} to {block + 3}: offsets from E_F "
              f"{'equal' if len(offsets) == 1 else 'differ'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Core testbenches")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "core_unit")
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chips", type=int, default=2000)
    parser.add_argument("--start-pos", type=int, default=None)
    parser.add_argument("--neighbor-offset", type=int, default=None)
    parser.add_argument("--latency-bound", type=int, default=None,
                        help="symbol latency bound of the eqic runs, in place of the table's")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=1,
                        help="parallel runs of the phase sweep, at most 4, each with the "
                             "simulator's own threads")
    parser.add_argument("--simulator", choices=SIMULATORS, default=None,
                        help="four-state for phases and edges, verilator for the rest by default")
    parser.add_argument("--case", choices=("plain", "commit", "stop", "reset", "rate"),
                        default="plain")
    parser.add_argument("bench", nargs="?", default="eqic")
    arguments = parser.parse_args()
    if arguments.simulator is None:
        arguments.simulator = "four-state" if arguments.bench in ("phases", "edges") else "verilator"
    if arguments.bench == "all":
        failures = run_lane(arguments) + run_assertions(arguments) + run_memory_test(arguments)
        for lanes, case, start_pos in ALL_RUNS:
            print(f"== eqic, {lanes} lanes, {case}, start {start_pos}")
            arguments.lanes = lanes
            arguments.case = case
            arguments.start_pos = start_pos
            failures += run_top(arguments)
        print("PASS all" if failures == 0 else f"FAIL all: {failures} benches failed")
        return 1 if failures else 0
    if arguments.bench == "eqic":
        return run_top(arguments)
    if arguments.bench == "phases":
        # Parallel Verilator builds share the threads
        arguments.jobs = max(1, min(arguments.jobs, 4, arguments.threads))
        arguments.threads = max(1, arguments.threads // arguments.jobs)
        return run_phases(arguments)
    if arguments.bench == "edges":
        return run_edges(arguments)
    if arguments.bench == "lane":
        return run_lane(arguments)
    if arguments.bench == "assert":
        return run_assertions(arguments)
    if arguments.bench == "memory_test":
        return run_memory_test(arguments)
    print(f"FAIL unknown bench {arguments.bench}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
