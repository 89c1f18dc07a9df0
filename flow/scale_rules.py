#!/usr/bin/env python3
#==============================================================================
# scale_rules.py : extraction rules with scaled capacitance
#==============================================================================
"""Writes a copy of extraction rules with every capacitance scaled.

Each table line of the rules holds a distance, a coupling capacitance, a
fringe capacitance and a resistance. The two capacitances are scaled and
the rest of the file is copied as it is.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("factor", type=float)
    parser.add_argument("rules")
    parser.add_argument("output")
    args = parser.parse_args()

    scaled = 0
    lines = []
    with open(args.rules) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0][0].isdigit():
                if len(fields) != 4:
                    sys.exit(f"{args.rules}: table line with {len(fields)} fields: {line.strip()}")
                distance, coupling, fringe, resistance = fields
                line = f"{distance} {float(coupling) * args.factor:g} {float(fringe) * args.factor:g} {resistance}\n"
                scaled += 1
            lines.append(line)
    if not scaled:
        sys.exit(f"{args.rules}: no table lines found")

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"{scaled} table lines scaled by {args.factor} into {args.output}")


if __name__ == "__main__":
    main()
