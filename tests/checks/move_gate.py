#!/usr/bin/env python3
#==============================================================================
# move_gate.py : a DEF with one clock gate moved away from its bank
#==============================================================================
"""Copies a DEF with the first gate whose name matches moved to a corner."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: move_gate.py GATE_PATTERN DEF OUTPUT")
    pattern, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    line = re.compile(r"^(\s*-\s+(\S+)\s+sg13g2_slgcp_\d+\s+\+\s+PLACED\s+\()\s*-?\d+\s+-?\d+\s*(\))", re.M)
    match = next((found for found in line.finditer(text) if re.search(pattern, found.group(2).replace("\\", ""))), None)
    if match is None:
        sys.exit(f"move_gate: no placed gate matches {pattern}")
    print(f"moved {match.group(2)} to (20, 20) um")
    text = text[:match.start()] + f"{match.group(1)} 40000 40000 {match.group(3)}" + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
