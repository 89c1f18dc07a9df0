#!/usr/bin/env python3
# ============================================================================
# stream_run.py
# Build and run the stream unit testbenches
# ============================================================================

import argparse
import os
import pathlib
import sys

from simulators import SIMULATORS, four_state, run

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
TESTS = ROOT / "tests" / "unit"
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = [PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
         PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
SRAM_2P = [PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
           PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

MODULES = ["sample_port", "chip_buffer", "sram_2p_256x32", "cancel_unit",
           "code_generator", "despreader", "symbol_fifo", "reset_sync", "clock_gate"]

# Testbench, RTL modules, extra models
BENCHES = {
    "despreader":     (["despreader", "clock_gate"], CELLS),
    "code_generator": (["code_generator", "clock_gate"], CELLS),
    "cancel_unit":    (["cancel_unit", "clock_gate"], CELLS),
    "chip_buffer":    (["chip_buffer", "sram_2p_256x32", "clock_gate"], SRAM_2P + CELLS),
    "sample_port":    (["sample_port", "clock_gate"], CELLS),
    "symbol_fifo":    (["symbol_fifo", "clock_gate"], CELLS),
    "wrappers":       (["reset_sync", "clock_gate"], CELLS),
}

# Runs that must fail: a bad input for one of the RTL's own checks
EXPECTED_FAILURES = {
    "chip_buffer": ("+illegal_pop", "pop of an empty buffer"),
}

# Second runs of a bench with directed vectors: plusarg, name in its PASS line
DIRECTED_RUNS = {
    "despreader": ("+directed", "directed"),
}

# Another source for an RTL module, by file stem (--rtl-override)
OVERRIDES = {}


def rtl_source(module):
    return OVERRIDES.get(module, RTL / f"{module}.sv")

VERILATOR_OPTIONS = ["--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps",
                     "-DFUNCTIONAL"]


def lint(module, folder, threads):
    sources = [rtl_source(module)]
    for wrapper in ("clock_gate", "sram_2p_256x32"):
        if wrapper != module:
            sources.append(rtl_source(wrapper))
    command = ["verilator", "--lint-only", *VERILATOR_OPTIONS, "--top-module", module,
               *map(str, sources + CELLS + SRAM_2P)]
    code, output = run(command, folder)
    errors = [line for line in output.splitlines() if line.startswith("%Error")]
    return code == 0 and not errors, errors[:3]


def build(name, folder, vectors, threads):
    modules, models = BENCHES[name]
    sources = [TESTS / f"stream_{name}_tb.sv"] + [rtl_source(module) for module in modules]
    command = ["verilator", "--binary", "-j", str(threads), *VERILATOR_OPTIONS,
               f"-I{vectors}", "--top-module", f"stream_{name}_tb",
               "--Mdir", str(folder / name), *map(str, sources + models)]
    code, output = run(command, folder)
    return code == 0, output


def four_state_run(name, vectors, seed, *plusargs):
    modules, models = BENCHES[name]
    sources = [TESTS / f"stream_{name}_tb.sv"] + [rtl_source(module) for module in modules]
    return four_state(vectors, f"stream_{name}_tb", sources, models, includes=[vectors],
                      defines=["FUNCTIONAL"], plusargs=[f"+seed={seed}", *plusargs], seed=seed)


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description="Stream unit testbenches")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "stream_unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--simulator", choices=SIMULATORS, default="verilator")
    parser.add_argument("--rtl-override", type=pathlib.Path, action="append", default=[],
                        metavar="FILE",
                        help="use FILE in place of the RTL module named by its stem")
    parser.add_argument("names", nargs="*", default=list(BENCHES))
    arguments = parser.parse_args()

    for source in arguments.rtl_override:
        if source.stem not in MODULES or not source.is_file():
            print(f"FAIL override {source}: not a readable source of {', '.join(MODULES)}")
            return 1
        OVERRIDES[source.stem] = source.resolve()
        print(f"override {source.stem}: {OVERRIDES[source.stem]}")

    folder = arguments.build.resolve()
    vectors = folder / "vectors"
    folder.mkdir(parents=True, exist_ok=True)
    code, output = run([sys.executable, str(TESTS / "stream_vectors.py"), str(vectors),
                        "--seed", str(arguments.seed)], folder)
    if code != 0:
        print(output)
        print("FAIL vectors")
        return 1

    # Every module stays clean in Verilator, which runs the sign-off testbench
    failures = 0
    for module in MODULES:
        passed, errors = lint(module, folder, arguments.threads)
        print(f"{'PASS' if passed else 'FAIL'} lint {module}")
        for line in errors:
            print(f"    {line}")
        failures += not passed

    for name in arguments.names:
        if arguments.simulator == "four-state":
            def simulate(*plusargs):
                return four_state_run(name, vectors, arguments.seed, *plusargs)
        else:
            built, output = build(name, folder, vectors, arguments.threads)
            if not built:
                print(output[-3000:])
                print(f"FAIL build {name}")
                failures += 1
                continue
            binary = folder / name / f"Vstream_{name}_tb"

            def simulate(*plusargs):
                return run([str(binary), f"+seed={arguments.seed}", *plusargs], vectors)

        code, output = simulate()
        lines = [line for line in output.splitlines()
                 if line.startswith(("PASS", "FAIL", "[", "decision latency"))]
        passed = code == 0 and any(line.startswith(f"PASS stream_{name}") for line in lines)
        print(f"{'PASS' if passed else 'FAIL'} run {name} ({arguments.simulator})")
        for line in lines[:6] or output.splitlines()[-6:]:
            print(f"    {line}")
        failures += not passed

        if name in DIRECTED_RUNS:
            plusarg, label = DIRECTED_RUNS[name]
            code, output = simulate(plusarg)
            lines = [line for line in output.splitlines()
                     if line.startswith(("PASS", "FAIL", "ERROR", "%Error", label))]
            passed = code == 0 and any(line.startswith(f"PASS stream_{name} {label}:")
                                       for line in lines)
            print(f"{'PASS' if passed else 'FAIL'} run {name} {plusarg} ({arguments.simulator})")
            for line in lines[:40] or output.splitlines()[-6:]:
                print(f"    {line}")
            failures += not passed

        if name in EXPECTED_FAILURES:
            plusarg, message = EXPECTED_FAILURES[name]
            code, output = simulate(plusarg)
            caught = code != 0 and message in output
            print(f"{'PASS' if caught else 'FAIL'} run {name} {plusarg} (must fail: {message})")
            failures += not caught

    print(f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
