#!/usr/bin/env python3
#==============================================================================
# check_slices.py : distance of each slice register from its slot
#==============================================================================
"""Distance of each slice flop from its slot, in rows."""

import argparse
import csv
import math
import sys

from defread import Def

LIMIT_ROWS = 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slots")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=LIMIT_ROWS)
    args = parser.parse_args()

    layout = Def(args.def_file)
    with open(args.slots) as handle:
        slots = list(csv.DictReader(handle, delimiter="\t"))
    if not slots:
        sys.exit("check_slices: the slot record is empty")

    worst = {}
    missing = []
    far = []
    for slot in slots:
        component = layout.components.get(slot["instance"])
        if component is None or component["x"] is None:
            missing.append(slot["instance"])
            continue
        rows = math.hypot(component["x"] - float(slot["x_um"]),
                          component["y"] - float(slot["y_um"])) / float(slot["row_um"])
        register = slot["register"]
        worst[register] = max(worst.get(register, 0.0), rows)
        if rows > args.limit:
            far.append((rows, slot["instance"]))

    print(f"{'register':34s} {'worst rows':>10s}")
    for register in sorted(worst):
        print(f"{register:34s} {worst[register]:10.2f}")
    print(f"{len(slots)} slots, {len(missing)} missing, {len(far)} beyond {args.limit} rows")
    for rows, name in sorted(far, reverse=True)[:20]:
        print(f"FAIL {name} lies {rows:.2f} rows from its slot")
    for name in missing[:20]:
        print(f"FAIL {name} is missing from the layout")
    if missing or far:
        sys.exit(1)


if __name__ == "__main__":
    main()
