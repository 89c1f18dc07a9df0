#!/usr/bin/env python3
#==============================================================================
# pin_file.py : EQIC pin file of the final layout
#==============================================================================
"""Writes the edge, order along the edge, layer and centre of every pin."""

import argparse
import re
import sys

from defread import Def


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = Def(args.def_file)

    # Supply pins are the TopMetal1 straps of the grid and have no edge
    with open(args.def_file) as handle:
        text = handle.read()
    supplies = {match.group(1) for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+[^;]*?\+\s+USE\s+(?:POWER|GROUND)",
                                                          text, re.M | re.S)}
    placed = {name: pin for name, pin in layout.pins.items() if pin["x"] is not None and name not in supplies}
    missing = sorted(set(layout.pins) - set(placed) - supplies)
    if missing:
        sys.exit(f"pins without a place: {', '.join(missing)}")

    # North and south run west to east, west and east run north to south
    keys = {"north": lambda item: item[1]["x"], "south": lambda item: item[1]["x"],
            "west": lambda item: -item[1]["y"], "east": lambda item: -item[1]["y"]}
    rows = []
    for edge in ("north", "west", "south", "east"):
        pins = [(name, pin) for name, pin in placed.items() if edge_of(pin, layout.die) == edge]
        for order, (name, pin) in enumerate(sorted(pins, key=keys[edge]), start=1):
            rows.append((name, edge, order, pin["layer"], pin["direction"], pin["x"], pin["y"]))

    with open(args.output, "w") as handle:
        handle.write(f"# eqic pins, die {layout.die[2] - layout.die[0]:.3f} x {layout.die[3] - layout.die[1]:.3f} um\n")
        handle.write(f"{'pin':<24} {'edge':<6} {'order':>5} {'layer':<10} {'direction':<9} {'x_um':>10} {'y_um':>10}\n")
        for name, edge, order, layer, direction, x, y in rows:
            handle.write(f"{name:<24} {edge:<6} {order:>5} {layer or '-':<10} {direction or '-':<9} {x:>10.3f} {y:>10.3f}\n")
        for name in sorted(supplies):
            handle.write(f"{name:<24} {'grid':<6} {'-':>5} {layout.pins[name]['layer'] or '-':<10} {'INOUT':<9} {'-':>10} {'-':>10}\n")
    print(f"{len(rows)} pins written to {args.output}")


if __name__ == "__main__":
    main()
