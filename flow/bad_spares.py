#!/usr/bin/env python3
#==============================================================================
# bad_spares.py : deliberately broken spare cells in a copy of a DEF
#==============================================================================
"""Copy of a DEF with four spare cells broken: one moved onto a slice
column, one let loose, one removed and one driving a net."""

import csv
import re
import sys


def component(text, name):
    match = re.search(rf"^\s*-\s+{name}\s+\S+\s+\+\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;\s*\n", text, re.M)
    if not match:
        sys.exit(f"bad_spares: {name} not found")
    return match


def main():
    source, slices, target = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    with open(slices) as handle:
        slot = next(csv.DictReader(handle, delimiter="\t"))

    # Onto the first slice slot
    match = component(text, "spare_00_nand2_0")
    x, y = round(float(slot["x_um"]) * units), round(float(slot["y_um"]) * units)
    text = text[:match.start(2)] + f"{x} {y}" + text[match.end(3):]

    # Loose
    match = component(text, "spare_01_flop")
    text = text[:match.start(1)] + "PLACED" + text[match.end(1):]

    # Removed, with its pin
    match = component(text, "spare_02_inv_0")
    text = text[:match.start()] + text[match.end():]
    text, count = re.subn(r"\(\s*spare_02_inv_0\s+A\s*\)\s*", "", text)
    if count != 1:
        sys.exit("bad_spares: the input of spare_02_inv_0 not found")

    # Output joined to its own tie net
    text, count = re.subn(r"(-\s+spare_03_tie_0_net\s+\(\s*spare_03_tie_0\s+L_LO\s*\))", r"\1 ( spare_03_buf X )", text)
    if count != 1:
        sys.exit("bad_spares: the tie net of group spare_03 not found")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
