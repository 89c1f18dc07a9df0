#!/usr/bin/env python3
#==============================================================================
# reset_x.py : four-state reset run of the RTL or a netlist
#==============================================================================

import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys

CHECKS = pathlib.Path(__file__).resolve().parent

# Filled in by the bench at its end; every one must be above zero
COVERAGE = re.compile(r"checked (\d+) clk and (\d+) ctl_clk edges: (\d+) beats, (\d+) symbols, "
                      r"(\d+) read and (\d+) write responses")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset run")
    parser.add_argument("sources", nargs="*", type=pathlib.Path,
                        help="a netlist, or RTL files in compile order")
    parser.add_argument("--design", type=pathlib.Path, help="design description with the RTL files")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--simulator", required=True,
                        help="simulator command that takes a command file after -f")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    if arguments.design is not None:
        arguments.sources += [pathlib.Path(name) for name in json.loads(arguments.design.read_text())["files"]]
    if not arguments.sources:
        print("FAIL reset-x: no RTL and no netlist")
        return 1
    folder = arguments.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    missing = [str(path) for path in arguments.sources + [pathlib.Path(m) for m in arguments.model]
               if not path.is_file()]
    if missing:
        print(f"FAIL reset-x: missing {', '.join(missing)}")
        return 1

    command_file = folder / "reset_x.f"
    with open(command_file, "w") as handle:
        for name in arguments.define:
            handle.write(f"+define+{name}\n")
        for source in arguments.sources:
            handle.write(f"{source.resolve()}\n")
        handle.write(f"{CHECKS / 'reset_x_tb.sv'}\n")
        for model in arguments.model:
            handle.write(f"-v {model}\n")
    command = shlex.split(arguments.simulator) + ["-f", str(command_file)]
    (folder / "reset_x.cmd").write_text(" ".join(shlex.quote(word) for word in command) + "\n")

    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL reset-x: the simulation could not run: {error}")
        return 1
    output = result.stdout + result.stderr
    (folder / "reset_x.log").write_text(output)

    faults = []
    for line in output.splitlines():
        if line.startswith(("X at", "cycle", "checked", "unknown values", "time-out")):
            print(line)
    if result.returncode != 0:
        print(output[-3000:])
        faults.append(f"the simulation ended with exit code {result.returncode}")
    if "time-out" in output:
        faults.append("the bench ran into its time-out")

    coverage = COVERAGE.search(output)
    unknown = re.search(r"^unknown values (\d+)", output, re.MULTILINE)
    if coverage is None or unknown is None:
        faults.append("the bench printed no summary")
    else:
        names = ("clk edges", "ctl_clk edges", "beats", "symbols", "read responses", "write responses")
        for name, value in zip(names, coverage.groups()):
            if int(value) == 0:
                faults.append(f"no {name} were checked")
        if int(unknown.group(1)):
            faults.append(f"{unknown.group(1)} unknown values at the ports")

    for fault in faults:
        print(f"FAIL {fault}")
    print("FAIL reset-x" if faults else "PASS reset-x")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
