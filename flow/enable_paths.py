#!/usr/bin/env python3
#==============================================================================
# enable_paths.py : setup of the clock gates' enables, as a class
#==============================================================================
"""Setup slack of every clock gate's enable, from sign-off's timing table.

Every gate is a clock_gate instance, whose kit cell is u_cell, so its
enable endpoint is <gate>.u_cell/GATE. The table of a sign-off run's
corner (timing/MODE/CORNER/sta.tsv) gives each endpoint's worst slack and
start point. The report lists the class's count, its worst paths and a
histogram of slack, and fails when a gate has no enable figure or an
enable misses the bound.
"""

import argparse
import re
import sys

ENABLE = re.compile(r"^(?P<gate>.+)\.u_cell/GATE$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--netlist", required=True, help="final netlist, for the list of gates")
    parser.add_argument("--worst", type=int, default=15)
    parser.add_argument("--min-slack", type=float, default=0.0)
    parser.add_argument("--tsv", help="write every enable's slack here")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        gates = set(re.findall(r"sg13g2_slgcp_\d+\s+\\?(\S+)\.u_cell\s*\(", handle.read()))
    if not gates:
        print(f"FAIL no clock gate in {args.netlist}")
        return 1

    slack = {}
    start = {}
    with open(args.table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7 or fields[0] != "slack" or fields[2] != "setup":
                continue
            match = ENABLE.match(fields[5])
            if not match:
                continue
            gate = match.group("gate")
            value = float(fields[4])
            if gate not in slack or value < slack[gate]:
                slack[gate] = value
                start[gate] = fields[6]

    faults = [f"{gate} has no enable figure in the table" for gate in sorted(gates - set(slack))]
    ordered = sorted(slack, key=lambda gate: slack[gate])
    print(f"enable paths: {len(slack)} of {len(gates)} gates, worst {slack[ordered[0]]:+.3f} ns"
          if ordered else "enable paths: none")
    print(f"{'slack ns':>9s}  {'gate':60s}  start point")
    for gate in ordered[:args.worst]:
        print(f"{slack[gate]:+9.3f}  {gate:60s}  {start[gate]}")
    edges = [0.0, 0.5, 1.0, 2.0, 3.0]
    bins = [0] * (len(edges) + 1)
    for value in slack.values():
        bins[sum(1 for edge in edges if value >= edge)] += 1
    labels = ["below 0"] + [f"{low:.1f} to {high:.1f}" for low, high in zip(edges, edges[1:])] + [f"{edges[-1]:.1f} and more"]
    print("slack ns      gates")
    for label, count in zip(labels, bins):
        print(f"{label:12s}  {count:5d}")
    for gate in ordered:
        if slack[gate] < args.min_slack:
            faults.append(f"{gate} enable slack {slack[gate]:+.3f} ns below {args.min_slack:+.3f} ns (from {start[gate]})")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("gate\tslack_ns\tstart\n")
            for gate in ordered:
                handle.write(f"{gate}\t{slack[gate]:.3f}\t{start[gate]}\n")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS every enable of {len(gates)} clock gates has setup slack of at least {args.min_slack:+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
