#!/usr/bin/env python3
#==============================================================================
# bad_netlist.py : netlists with a broken scan path
#==============================================================================

import re
import sys

# A scan data pin fed by another flop, not by a scan input port
SCAN_DATA = re.compile(r"\.SCD\(\s*(\\\S+\s|(?!scan_in\[)[A-Za-z_][\w\[\]$.]*)\s*\)")
LANE_GATE = re.compile(r"sg13g2_slgcp_1\s+\\g_lane\[\d+\]\.u_lane\.[^(]*\((?:[^;]*?)\.SCE\(\s*(\\\S+\s|[\w\[\]$.]+)\s*\)",
                       re.DOTALL)


def break_chain(text):
    """The scan data pin of the middle stitched flop is tied low."""
    matches = list(SCAN_DATA.finditer(text))
    if not matches:
        sys.exit("bad_netlist: no stitched scan data pin")
    match = matches[len(matches) // 2]
    print(f"scan data pin tied low, it took {match.group(1).strip()}")
    return text[:match.start()] + ".SCD(1'b0)" + text[match.end():]


def tie_gate_test(text):
    """The test enable of the first lane clock gate is tied low."""
    match = LANE_GATE.search(text)
    if match is None:
        sys.exit("bad_netlist: no lane clock gate")
    start, end = match.span(1)
    print(f"test enable of a lane clock gate tied low, it took {match.group(1).strip()}")
    return text[:start] + "1'b0" + text[end:]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("break-chain", "tie-gate-test"):
        sys.exit("usage: bad_netlist.py break-chain|tie-gate-test NETLIST OUTPUT")
    with open(sys.argv[2]) as handle:
        text = handle.read()
    text = break_chain(text) if sys.argv[1] == "break-chain" else tie_gate_test(text)
    with open(sys.argv[3], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
