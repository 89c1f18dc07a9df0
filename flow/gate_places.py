#!/usr/bin/env python3
#==============================================================================
# gate_places.py : each clock gate against the flops that it clocks
#==============================================================================
"""Place of every clock gate against its bank, read from a DEF.

The flops of a gate are found by following its GCLK net through the tree
cells (buffers and inverters) below it. For each gate the table gives its
flops, the tree cells below it, the distance from the gate to the flops'
centroid and the half perimeter of the flops' bounding box. A gate with
no flop below it, or one outside its flops' bounding box grown by the
margin, fails: the gate then does not stand beside its bank.
"""

import argparse
import math
import re
import sys

from defread import Def, plain, section

GATE = re.compile(r"^sg13g2_(s?lgcp)_\d+$")
TREE = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_\d+$")
FLOP = re.compile(r"^sg13g2_s?dfr")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def nets_of(text):
    """Net name -> list of (instance, pin), and (instance, pin) -> net."""
    pins_of = {}
    net_of = {}
    for block in section(text, "NETS").split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        name = plain(head.group(1))
        body = block[head.end():]
        cut = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)", body)
        if cut:
            body = body[:cut.start()]
        members = []
        for instance, pin in CONNECTION.findall(body):
            if instance == "PIN":
                continue
            instance = plain(instance)
            members.append((instance, pin))
            net_of[(instance, pin)] = name
        pins_of[name] = members
    return pins_of, net_of


def below(gate, design, pins_of, net_of):
    """Flops and tree cells reached from a gate's output."""
    flops, cells = [], []
    stack = [net_of.get((gate, "GCLK"))]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in pins_of.get(net, []):
            if instance == gate:
                continue
            master = design.components.get(instance, {}).get("master", "")
            if TREE.match(master) and pin == "A":
                cells.append(instance)
                stack.append(net_of.get((instance, "X")) or net_of.get((instance, "Y")))
            elif FLOP.match(master) and pin == "CLK":
                flops.append(instance)
            elif GATE.match(master) and pin == "CLK":
                raise SystemExit(f"FAIL gate {gate} drives the clock of gate {instance}: gates in series")
    return flops, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--margin-um", type=float, default=50.0,
                        help="margin around the flops' bounding box within which the gate must stand")
    parser.add_argument("--tsv", help="write the table here as well")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    design = Def(args.def_file)
    pins_of, net_of = nets_of(text)
    gates = sorted(name for name, entry in design.components.items() if GATE.match(entry["master"]))
    if not gates:
        print(f"FAIL no clock gate in {args.def_file}")
        return 1

    rows, faults = [], []
    for gate in gates:
        entry = design.components[gate]
        if entry["x"] is None:
            faults.append(f"{gate} is not placed")
            continue
        if GATE.match(entry["master"]).group(1) == "lgcp":
            faults.append(f"{gate} is an {entry['master']}, which has no test enable")
        flops, cells = below(gate, design, pins_of, net_of)
        if not flops:
            faults.append(f"{gate} clocks no flop")
            continue
        xs = [design.components[flop]["x"] for flop in flops]
        ys = [design.components[flop]["y"] for flop in flops]
        cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
        distance = math.hypot(entry["x"] - cx, entry["y"] - cy)
        spread = (max(xs) - min(xs)) + (max(ys) - min(ys))
        rows.append((gate, len(flops), len(cells), distance, spread))
        margin = args.margin_um
        if not (min(xs) - margin <= entry["x"] <= max(xs) + margin
                and min(ys) - margin <= entry["y"] <= max(ys) + margin):
            faults.append(f"{gate} stands outside the box of its {len(flops)} flops grown by {margin:.0f} um "
                          f"({distance:.0f} um from their centroid)")

    print(f"{'gate':70s} {'flops':>6s} {'tree':>5s} {'to centroid um':>15s} {'bank half perimeter um':>23s}")
    for gate, flops, cells, distance, spread in rows:
        print(f"{gate:70s} {flops:6d} {cells:5d} {distance:15.1f} {spread:23.1f}")
    if rows:
        distances = sorted(row[3] for row in rows)
        print(f"gates {len(rows)}, flops below gates {sum(row[1] for row in rows)}, "
              f"median distance {distances[len(distances) // 2]:.1f} um, largest {distances[-1]:.1f} um")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("gate\tflops\ttree_cells\tto_centroid_um\tbank_half_perimeter_um\n")
            for gate, flops, cells, distance, spread in rows:
                handle.write(f"{gate}\t{flops}\t{cells}\t{distance:.1f}\t{spread:.1f}\n")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS every clock gate within {args.margin_um:.0f} um of its flops' bounding box")
    return 0


if __name__ == "__main__":
    sys.exit(main())
