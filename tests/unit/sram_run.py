#!/usr/bin/env python3
# ============================================================================
# sram_run.py
# SRAM models against the kit's, faults and rule breaches
# ============================================================================

import argparse
import os
import pathlib
import sys

from simulators import run

ROOT = pathlib.Path(__file__).resolve().parents[2]
TESTS = ROOT / "tests" / "unit"
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT = [PDK / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
OWN = [ROOT / "tb" / "sram_models.sv"]
PACKAGE = ROOT / "tb" / "sram_model_pkg.sv"

VERILATOR_OPTIONS = ["--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps",
                     "-DFUNCTIONAL", "--top-module", "sram_model_tb"]

# Seeds of the random traffic compared between the two builds
SEEDS = (1, 2, 3)

# Planted faults on the single-port model and the bench's check of each
FAULTS = {
    "stuck": "u_one,stuck,3,0,1",
    "coupling": "u_one,coupling,10,2,rise,20,7,invert",
    "alias": "u_one,alias,30,40",
}

# Rule breaches, each of which the own models must report
BREACHES = {
    "bist_en": "accessed in the cycle before or after A_BIST_EN changed",
    "same_address": "written on one port and read on the other",
    "scan": "memory enable high while scan_mode is high",
    "dly": "must be tied high",
}


def build(name, models, folder, threads):
    command = ["verilator", *VERILATOR_OPTIONS, "-j", str(threads), "--Mdir", str(folder / name),
               str(PACKAGE), *map(str, models), str(TESTS / "sram_model_tb.sv")]
    code, output = run(command, folder)
    (folder / f"{name}_build.log").write_text(output)
    return code == 0


def simulate(name, folder, label, *plusargs):
    code, output = run([str(folder / name / "Vsram_model_tb"), *plusargs], folder)
    (folder / f"{name}_{label}.log").write_text(output)
    return code, output


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description="SRAM model checks")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "sram_unit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=4000)
    arguments = parser.parse_args()
    folder = arguments.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)

    failed = 0
    for name, models in (("kit", KIT), ("own", OWN)):
        if not build(name, models, folder, arguments.threads):
            print(f"FAIL build with the {name} models, see {folder / (name + '_build.log')}")
            return 1

    # Same data out of every port, cycle by cycle
    for seed in SEEDS:
        traces = {}
        for name in ("kit", "own"):
            code, output = simulate(name, folder, f"seed{seed}", f"+seed={seed}", f"+cycles={arguments.cycles}")
            lines = [line for line in output.splitlines() if line[:1].isdigit()]
            traces[name] = lines
            if code != 0 or "0 failures" not in output or len(lines) != arguments.cycles:
                print(f"FAIL traffic seed {seed} on the {name} models: exit {code}, {len(lines)} cycles")
                failed += 1
        differ = [index for index, (kit, own) in enumerate(zip(traces["kit"], traces["own"])) if kit != own]
        if differ:
            print(f"FAIL traffic seed {seed}: {len(differ)} cycles differ, first {traces['kit'][differ[0]]} "
                  f"against {traces['own'][differ[0]]}")
            failed += 1
        else:
            print(f"PASS traffic seed {seed}: {len(traces['own'])} cycles, the same on both models")

    for form, fault in FAULTS.items():
        code, output = simulate("own", folder, f"fault_{form}", f"+sram_fault={fault}", f"+fault_check={form}")
        passed = code == 0 and "sram_model_tb: 0 failures" in output and "planted" in output
        print(f"{'PASS' if passed else 'FAIL'} fault {form}")
        failed += not passed

    for form, message in BREACHES.items():
        code, output = simulate("own", folder, f"breach_{form}", f"+breach={form}")
        passed = code != 0 and message in output
        print(f"{'PASS' if passed else 'FAIL'} breach {form} reported{'' if passed else ' (not seen)'}")
        failed += not passed

    print(f"sram_run: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
