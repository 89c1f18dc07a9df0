#!/usr/bin/env python3
#==============================================================================
# count_cells.py : cell count and area of a gate netlist
#==============================================================================
"""Cell count and area of a gate netlist, as sign-off counts them."""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)


def lef_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MACRO.finditer(text):
            size = SIZE.search(match.group(2))
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    areas = lef_areas([os.path.join(platform, "sg13g2_stdcell.lef"),
                       os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
                       os.path.join(sram, "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")])

    with open(args.netlist) as handle:
        masters = [match.group(1) for match in INSTANCE.finditer(handle.read())]
    if not masters:
        sys.exit(f"count_cells: no cells found in {args.netlist}")

    unknown = sorted({master for master in masters if master not in areas})
    if unknown:
        sys.exit(f"count_cells: no LEF size for {', '.join(unknown)}")

    macros = [m for m in masters if m.startswith("RM_IHPSG13_")]
    cells = [m for m in masters if not m.startswith("RM_IHPSG13_")]
    plain = [m for m in cells if not re.match(r"sg13g2_(buf|tiehi|tielo)", m)]
    flops = [m for m in cells if re.match(r"sg13g2_s?df", m)]

    rows = [
        ("cells", len(masters)),
        ("logic_cells", len(plain) + len(macros)),
        ("flops", len(flops)),
        ("macros", len(macros)),
        ("cell_area_um2", round(sum(areas[m] for m in cells), 1)),
        ("macro_area_um2", round(sum(areas[m] for m in macros), 1)),
    ]
    for name, value in rows:
        print(f"{name:16s} {value}")


if __name__ == "__main__":
    main()
