#!/usr/bin/env python3
#==============================================================================
# bad_floorplan.py : deliberately broken copy of a placed DEF
#==============================================================================
"""Copy of a placed DEF with two pins swapped and tap memory 2 turned over."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    places = {}
    for name in (r"s_samp_data\[63\]", r"s_samp_data\[62\]"):
        match = re.search(rf"-\s+{name}\s.*?\+\s+(?:PLACED|FIXED)\s+(\(\s*-?\d+\s+-?\d+\s*\))", text, re.S)
        if not match:
            sys.exit(f"bad_floorplan: pin {name} not found")
        places[name] = match
    first, second = places.values()
    if first.start(1) > second.start(1):
        first, second = second, first
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])

    text, count = re.subn(r"(-\s+g_tap\\\[2\\\]\.u_tap_memory\.\S+\s+RM_IHPSG13_\S+\s+\+\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)N\b",
                          r"\1FS", text)
    if count != 1:
        sys.exit("bad_floorplan: tap memory 2 not found")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
