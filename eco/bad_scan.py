#!/usr/bin/env python3
#==============================================================================
# bad_scan.py : patched netlists with a broken ECO scan path
#==============================================================================

import argparse
import csv
import pathlib
import sys

from apply_patch import PatchError, patch_netlist, read_patch
from netlist import Netlist, NetlistError

FLOP_PINS = ("D", "RESET_B", "Q", "Q_N")


def cut_mux(netlist, rows, record):
    """The A1 pin of the first scan multiplexer of the patch goes back to its
    group's tie net, so the chain no longer reaches the spare flop."""
    for instance, pin, net in rows:
        if pin == "A1" and record.get(instance, {}).get("kind") == "mux2" and instance in netlist.instances:
            tie = f"{record[instance]['group']}_tie_1_net"
            print(f"{instance}/A1 moved from {net} to {tie}")
            return {instance: {"A1": (net, tie)}}
    sys.exit("bad_scan: the patch moves no A1 pin of a spare multiplexer")


def wrong_domain(netlist, rows, record):
    """A spare flop of the patch trades its D, reset and outputs with a spare
    flop of the other clock, which so takes its place on the chain."""
    used = []
    for instance, _, _ in rows:
        if record.get(instance, {}).get("kind") == "flop" and instance not in used:
            used.append(instance)
    if not used:
        sys.exit("bad_scan: the patch uses no spare flop")
    first = used[0]
    clock = record[first]["clock"]
    others = [name for name in used if record[name]["clock"] != clock]
    others += [name for name, entry in record.items()
               if entry["kind"] == "flop" and entry["clock"] != clock and name not in used]
    if not others:
        sys.exit(f"bad_scan: no spare flop outside the {clock} domain")
    second = others[0]
    pins_first = netlist.instances[first][1]
    pins_second = netlist.instances[second][1]
    moves = {first: {}, second: {}}
    for pin in FLOP_PINS:
        moves[first][pin] = (pins_first.get(pin), pins_second.get(pin))
        moves[second][pin] = (pins_second.get(pin), pins_first.get(pin))
    print(f"{first} ({clock}) and {second} ({record[second]['clock']}) trade pins {', '.join(FLOP_PINS)}")
    return moves


def main():
    edits = {"cut-mux": cut_mux, "wrong-domain": wrong_domain}
    parser = argparse.ArgumentParser(description="Patched netlists with a broken ECO scan path")
    parser.add_argument("edit", choices=sorted(edits))
    parser.add_argument("netlist", type=pathlib.Path, help="patched netlist")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--patch", type=pathlib.Path, required=True)
    parser.add_argument("--record", type=pathlib.Path, required=True, help="spares.tsv of the spare script")
    arguments = parser.parse_args()

    try:
        rows = read_patch(arguments.patch)
        netlist = Netlist(arguments.netlist)
    except (PatchError, NetlistError, OSError) as error:
        sys.exit(f"bad_scan: {error}")
    with open(arguments.record) as handle:
        record = {entry["instance"]: entry for entry in csv.DictReader(handle, delimiter="\t")}

    moves = edits[arguments.edit](netlist, rows, record)
    text = patch_netlist(arguments.netlist.read_text(), netlist, moves, f"bad input {arguments.edit}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
