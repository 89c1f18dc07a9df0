#!/usr/bin/env python3
#==============================================================================
# update_loop.py : update loop of every frame of a model scenario
#==============================================================================

import argparse
import json
import importlib.util
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECKS = ROOT / "checks"

# The specification's bound, from a chip's last filter product to the first
# tap write carrying its error
LIMIT_CYCLES = 14

SUMMARY = re.compile(r"update loop: (\d+) frames with a chip-2f filter, (\d+) measured, "
                     r"worst (\d+) cycles, (\d+) faults")
FRAME = re.compile(r"^frame (\d+): product (\d+) error (\d+) update (\d+) write (\d+) loop (\d+)")


def load_core_run():
    """The scenario writer of the core unit tests."""
    path = ROOT / "tests" / "unit" / "core_run.py"
    spec = importlib.util.spec_from_file_location("core_run", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def run_case(arguments, core_run, lanes, case):
    folder = (arguments.build / f"{case}_{lanes}").resolve()
    folder.mkdir(parents=True, exist_ok=True)
    scenario = core_run.scenarios.make(arguments.seed, arguments.chips, start_pos=arguments.start_pos)
    if case == "commit":
        commands = core_run.commit_commands(scenario, arguments.chips // 4)
    else:
        commands = core_run.plain_commands(scenario)
    core_run.write_vectors(folder, lanes, scenario, commands)

    command_file = folder / "update_loop.f"
    with open(command_file, "w") as handle:
        handle.write(f"+incdir+{folder}\n")
        for name in arguments.define:
            handle.write(f"+define+{name}\n")
        for source in arguments.rtl:
            handle.write(f"{source.resolve()}\n")
        handle.write(f"{ROOT / 'tests' / 'unit' / 'core_eqic_tb.sv'}\n")
        handle.write(f"{CHECKS / 'update_loop_tb.sv'}\n")
        for model in arguments.model:
            handle.write(f"-v {model}\n")
    command = shlex.split(arguments.simulator) + ["-f", str(command_file)]
    (folder / "update_loop.cmd").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, [f"{case}, {lanes} lanes: the simulation could not run: {error}"]
    output = result.stdout + result.stderr
    (folder / "update_loop.log").write_text(output)

    faults = []
    examples = []
    if result.returncode != 0:
        print(output[-3000:])
        faults.append(f"{case}, {lanes} lanes: the simulation ended with exit code {result.returncode}")
    loops = {}
    for line in output.splitlines():
        match = FRAME.match(line)
        if match:
            loop = int(match.group(6))
            loops[loop] = loops.get(loop, 0) + 1
            if loop > arguments.limit:
                examples.append(f"{case}, {lanes} lanes: {line}")
        elif line.startswith("FAULT"):
            faults.append(f"{case}, {lanes} lanes: {line[6:]}")
    summary = SUMMARY.search(output)
    if summary is None:
        faults.append(f"{case}, {lanes} lanes: the bench printed no summary")
        return None, faults
    frames, measured, worst, bench_faults = map(int, summary.groups())
    if measured == 0:
        faults.append(f"{case}, {lanes} lanes: no frame was measured")
    if measured != sum(loops.values()):
        faults.append(f"{case}, {lanes} lanes: {measured} frames measured, {sum(loops.values())} printed")
    if worst > arguments.limit:
        faults.append(f"{case}, {lanes} lanes: worst loop {worst} cycles, above {arguments.limit}")
    faults += examples[:5]
    own = re.search(r"^update loop (\d+) cycles", output, re.MULTILINE)
    spread = ", ".join(f"{count} x {loop}" for loop, count in sorted(loops.items()))
    row = (case, lanes, frames, measured, worst, own.group(1) if own else "-", spread)
    return row, faults


def main():
    parser = argparse.ArgumentParser(description="Update loop of every frame")
    parser.add_argument("--design", type=pathlib.Path, required=True,
                        help="design description with the RTL files")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--simulator", required=True,
                        help="simulator command that takes a command file after -f")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--lanes", type=int, action="append")
    parser.add_argument("--case", action="append", choices=("plain", "commit"))
    parser.add_argument("--chips", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--start-pos", type=int, default=0)
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    arguments.rtl = [pathlib.Path(name) for name in json.loads(arguments.design.read_text())["files"]]
    missing = [str(path) for path in arguments.rtl if not path.is_file()]
    if missing:
        print(f"FAIL update-loop: missing {', '.join(missing)}")
        return 1
    core_run = load_core_run()

    rows = []
    faults = []
    for lanes in arguments.lanes or [6]:
        for case in arguments.case or ["plain", "commit"]:
            row, case_faults = run_case(arguments, core_run, lanes, case)
            faults += case_faults
            if row is not None:
                rows.append(row)

    print(f"limit {arguments.limit} cycles, {arguments.chips} chips, seed {arguments.seed}")
    print(f"{'case':8s} {'lanes':>5s} {'frames':>7s} {'measured':>9s} {'worst':>6s} {'counter':>8s}  loops")
    for case, lanes, frames, measured, worst, own, spread in rows:
        print(f"{case:8s} {lanes:5d} {frames:7d} {measured:9d} {worst:6d} {own:>8s}  {spread}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    print("FAIL update-loop" if faults else "PASS update-loop")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
