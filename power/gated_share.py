#!/usr/bin/env python3
#==============================================================================
# gated_share.py : share of flop clock edges that the gates hold back
#==============================================================================
# A probe bound into every clock_gate counts the edges of its clock and of
# its gated clock on the workload run of the RTL. The flops below each gate
# come from the gate table of flow/gate_places.py on the final DEF, and the
# flops of the block from the same DEF. The share is the flop clock edges
# that no flop sees, over those that every flop would see on its root clock.

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import account  # noqa: E402

GATE_LINE = re.compile(r"^gate-share (\S+) (\d+) (\d+)\s*$", re.MULTILINE)
FLOP      = re.compile(r"^sg13g2_s?df")

PROBE = """\
// Written by power/gated_share.py
`timescale {timescale}

module gate_share_probe (
    input logic clk,
    input logic gated_clk
);

    longint root_edges = 0;
    longint open_edges = 0;

    always @(posedge clk) begin
        root_edges++;
    end

    always @(posedge gated_clk) begin
        open_edges++;
    end

    final begin
        $display("gate-share %m %0d %0d", root_edges, open_edges);
    end

endmodule

bind clock_gate gate_share_probe u_gate_share_probe (.clk(clk), .gated_clk(gated_clk));
"""


class ShareError(Exception):
    pass


def def_flops(path):
    text = pathlib.Path(path).read_text()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise ShareError(f"{path}: no COMPONENTS section")
    flops = 0
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.MULTILINE):
        if FLOP.match(match.group(1)):
            flops += 1
    if flops == 0:
        raise ShareError(f"{path}: no flop found")
    return flops


def gate_table(path):
    gates = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["gate", "flops"]:
        raise ShareError(f"{path}: not a gate table of flow/gate_places.py")
    for line in lines[1:]:
        fields = line.split("\t")
        name = re.sub(r"\.u_cell$", "", fields[0].replace("\\", ""))
        gates[name] = int(fields[1])
    if not gates:
        raise ShareError(f"{path}: no gate")
    return gates


def main():
    parser = argparse.ArgumentParser(description="Gated share of flop clock edges on the workload")
    parser.add_argument("--simulator", required=True,
                        help="simulator command that takes a command file after -f")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--design", type=pathlib.Path, default=account.ROOT / "design.json")
    parser.add_argument("--gates", type=pathlib.Path, required=True, help="gate table of flow/gate_places.py")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True, help="final DEF")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    folder = arguments.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        gates = gate_table(arguments.gates)
        flops = def_flops(arguments.def_path)
        design, rtl_files = account.sources_at(arguments.design, None, folder)
        probe = folder / "gate_share_probe.sv"
        probe.write_text(PROBE.format(timescale=design["bench"].get("timescale") or "1ns/1ps"))
        output, plusargs = account.run_workload(arguments, design, rtl_files, probe, folder)

        measured = {}
        for path, root, opened in GATE_LINE.findall(output):
            path = re.sub(r"\.u_gate_share_probe$", "", path)
            matches = [name for name in gates if path == name or path.endswith("." + name)]
            if len(matches) != 1:
                raise ShareError(f"probe {path} matches {len(matches)} gates of the table")
            if int(root) == 0:
                raise ShareError(f"probe {path} saw no clock edge")
            measured[matches[0]] = (int(root), int(opened))
        missing = sorted(set(gates) - set(measured))
        if missing:
            raise ShareError(f"{len(missing)} gates of the table have no probe line: {', '.join(missing[:5])}")

        below = sum(gates.values())
        held = sum(gates[name] * (1.0 - opened / root) for name, (root, opened) in measured.items())
        print(f"workload: {' '.join(plusargs)}")
        print(f"gates {len(gates)}, flops {flops}, below gates {below}, on the root clocks {flops - below}")
        for name, (root, opened) in sorted(measured.items(), key=lambda item: item[1][1] / item[1][0]):
            print(f"  {name:60s} flops {gates[name]:5d} open {opened / root:.4f}")
        print(f"gated share of flop clock edges: {held / flops:.4f} "
              f"({held:.0f} of {flops} flops' edges held back on the average edge)")
    except (ShareError, account.AccountError) as error:
        print(f"FAIL gated share: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
