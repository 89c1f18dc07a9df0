#!/usr/bin/env python3
#==============================================================================
# bad_netlist.py : netlists with a broken scan path or reset
#==============================================================================

import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "checks"))
from netlist import Netlist  # noqa: E402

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


def invert_gate_test(text):
    """The test enable of the first lane clock gate comes through one
    inverter, so the gate is shut in shift while its enable is low."""
    match = LANE_GATE.search(text)
    if match is None:
        sys.exit("bad_netlist: no lane clock gate")
    source = match.group(1).strip()
    start, end = match.span(1)
    print(f"test enable of a lane clock gate inverted, it took {source}")
    text = text[:start] + "bad_test_enable_n " + text[end:]
    header = text.index(");", text.index("module ")) + 2
    ending = text.rindex("endmodule")
    inverter = f"  sg13g2_inv_1 bad_test_inverter (\n    .Y(bad_test_enable_n),\n    .A({source} )\n  );\n"
    return (text[:header] + "\n  wire bad_test_enable_n ;" + text[header:ending] + inverter + text[ending:])


def flop_of(text, register):
    """The cell instance of a top-level register, by its synthesized name."""
    pattern = re.compile(r"sg13g2_s?dfrbpq?_\d\s+\\?" + re.escape(register) + r"\$\S*\s*\([^;]*;")
    match = pattern.search(text)
    if match is None:
        sys.exit(f"bad_netlist: no flop of {register}")
    return match


def clear_crossing(text):
    """The run flag, which the control side reads, takes the datapath's
    asynchronous clear in place of its synchronous reset."""
    source = flop_of(text, "clearing_q")
    reset = re.search(r"\.RESET_B\(\s*(\\\S+\s|[\w\[\]$.']+)\s*\)", source.group(0))
    target = flop_of(text, "running_q")
    pin = re.search(r"\.RESET_B\(\s*(\\\S+\s|[\w\[\]$.']+)\s*\)", target.group(0))
    if reset is None or pin is None:
        sys.exit("bad_netlist: no RESET_B pin on the run or clearing flop")
    print(f"running_q clear tied to the datapath reset {reset.group(1).strip()}, it took {pin.group(1).strip()}")
    start = target.start() + pin.start(1)
    end = target.start() + pin.end(1)
    return text[:start] + reset.group(1).strip() + " " + text[end:]


def untimed_valid(text, path):
    """The symbol port's valid loses its synchronized reset term, so that only
    the asynchronous clears behind it bring it low."""
    netlist = Netlist(path)
    output_pins = ("X", "Y", "Q", "Q_N", "GCLK")
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in output_pins:
                drivers[netlist.net(net)] = name
    bypass = netlist.instances.get("u_reset_sync_dp.u_bypass")
    if bypass is None:
        sys.exit("bad_netlist: no datapath reset bypass")
    reset_nets = {netlist.net(bypass[1]["X"])}
    grown = True
    while grown:
        grown = False
        for name, (cell, pins) in netlist.instances.items():
            if cell.startswith("sg13g2_buf") and netlist.net(pins.get("A", "")) in reset_nets:
                out = netlist.net(pins["X"])
                if out not in reset_nets:
                    reset_nets.add(out)
                    grown = True
    queue = deque([netlist.net("m_sym_valid")])
    seen = set(queue)
    while queue:
        instance = drivers.get(queue.popleft())
        if instance is None:
            continue
        cell, pins = netlist.instances[instance]
        if re.match(r"sg13g2_(s?df|dl|s?lgcp)", cell):
            continue
        for pin, net in pins.items():
            net = netlist.net(net)
            if pin in output_pins:
                continue
            if net in reset_nets:
                block = re.search(r"\\?" + re.escape(instance) + r"\s*\([^;]*;", text)
                connection = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[\w\[\]$.']+)\s*\)", block.group(0))
                start = block.start() + connection.start(1)
                end = block.start() + connection.end(1)
                print(f"m_sym_valid reset term at {instance}.{pin} tied high, it took {connection.group(1).strip()}")
                return text[:start] + "1'b1" + text[end:]
            if net not in seen:
                seen.add(net)
                queue.append(net)
    sys.exit("bad_netlist: no reset term in the logic of m_sym_valid")


def main():
    edits = {"break-chain": break_chain, "tie-gate-test": tie_gate_test, "invert-gate-test": invert_gate_test,
             "clear-crossing": clear_crossing, "untimed-valid": untimed_valid}
    if len(sys.argv) != 4 or sys.argv[1] not in edits:
        sys.exit(f"usage: bad_netlist.py {'|'.join(edits)} NETLIST OUTPUT")
    with open(sys.argv[2]) as handle:
        text = handle.read()
    if sys.argv[1] == "untimed-valid":
        text = untimed_valid(text, sys.argv[2])
    else:
        text = edits[sys.argv[1]](text)
    with open(sys.argv[3], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
