#!/usr/bin/env python3
#==============================================================================
# check_spares.py : spare cell groups of a layout against their record
#==============================================================================
"""Spare cell groups of a DEF against the record of the spare script."""

import argparse
import collections
import csv
import os
import re
import sys

from defread import Def, lef_macros

# Cells of one group by kind, the kind being the name without its index
GROUP_KINDS = {"inv": 2, "nand2": 2, "nor2": 2, "mux2": 1, "buf": 1, "flop": 1, "tie": 2}
OUTPUTS = {"Y", "X", "Q", "Q_N"}
TIE_FANOUT = 8
SLICE_MARGIN = 2.4
PIN_STRIP = 25.0
MACRO_MARGIN = 10.0
DEF_ORIENT = {"R0": "N", "MX": "FS"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text, examples=()):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1
            for example in list(examples)[:5]:
                print(f"      {example}")


# Boxes that only touch do not overlap. The DEF's coordinates are whole
# nanometres, so a millionth of a um only absorbs rounding.
def overlap(a, b, eps=1e-6):
    return a[0] < b[2] - eps and b[0] < a[2] - eps and a[1] < b[3] - eps and b[1] < a[3] - eps


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True, help="spares.tsv of the spare script")
    parser.add_argument("--slices", required=True, help="slices.tsv of the slice script")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    library = lef_macros([os.path.join(platform, "sg13g2_stdcell.lef"),
                          os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
                          os.path.join(sram, "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")])
    layout = Def(args.def_file)
    with open(args.record) as handle:
        record = list(csv.DictReader(handle, delimiter="\t"))
    with open(args.slices) as handle:
        slots = list(csv.DictReader(handle, delimiter="\t"))
    report = Report()

    def box_of(name):
        component = layout.components[name]
        master = library[component["master"]]
        return (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])

    # Record
    groups = collections.defaultdict(list)
    for entry in record:
        groups[entry["group"]].append(entry)
    incomplete = []
    for group, entries in sorted(groups.items()):
        kinds = collections.Counter(re.sub(r"_\d+$", "", entry["kind"]) for entry in entries)
        if kinds != collections.Counter(GROUP_KINDS):
            incomplete.append(f"{group}: {dict(kinds)}")
    report.check(bool(groups) and not incomplete,
                 f"record: {len(groups)} groups of {sum(GROUP_KINDS.values())} cells", incomplete)

    # Presence, place and status
    missing = [entry["instance"] for entry in record if entry["instance"] not in layout.components]
    report.check(not missing, f"spare cells in the layout: {len(record) - len(missing)} of {len(record)}", missing)
    present = [entry for entry in record if entry["instance"] in layout.components]

    moved = []
    for entry in present:
        component = layout.components[entry["instance"]]
        if (component["master"] != entry["cell"] or component["x"] is None
                or abs(component["x"] - float(entry["x_um"])) > 1e-3
                or abs(component["y"] - float(entry["y_um"])) > 1e-3
                or component["orient"] != DEF_ORIENT.get(entry["orient"], entry["orient"])):
            moved.append(f"{entry['instance']} {component['master']} at ({component['x']}, {component['y']}) "
                         f"{component['orient']}, recorded {entry['cell']} at ({entry['x_um']}, {entry['y_um']}) "
                         f"{entry['orient']}")
    report.check(not moved, f"spare cells of the same cell at their recorded place ({len(present) - len(moved)})", moved)

    loose = [f"{entry['instance']} {layout.components[entry['instance']]['status']}"
             for entry in present if layout.components[entry["instance"]]["status"] != "FIXED"]
    report.check(not loose, "spare cells held in place (FIRM, written FIXED)", loose)

    recorded = {entry["instance"] for entry in record}
    extra = sorted(name for name in layout.components if name.startswith("spare_") and name not in recorded)
    report.check(not extra, f"no spare cell outside the record ({len(extra)})", extra)

    # Keep-outs
    columns = {}
    for slot in slots:
        component = layout.components.get(slot["instance"])
        if component is None:
            continue
        width = library[component["master"]]["width"]
        x, y, row = float(slot["x_um"]), float(slot["y_um"]), float(slot["row_um"])
        key = (slot["register"], slot["x_um"])
        box = (x, y, x + width, y + row)
        old = columns.get(key, box)
        columns[key] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    report.check(bool(columns), f"slice columns from the slot record ({len(columns)})")
    in_columns = [f"{entry['instance']} in {key[0]} at x {key[1]}" for entry in present
                  for key, column in columns.items()
                  if overlap(box_of(entry["instance"]), grow(column, SLICE_MARGIN))]
    report.check(not in_columns, f"spare cells {SLICE_MARGIN} um clear of the slice columns", in_columns)

    in_strips = []
    for name, component in layout.components.items():
        if not component["master"].startswith("RM_IHPSG13_"):
            continue
        box = box_of(name)
        pins_north = component["orient"] == "FS"
        keep = (box[0] - MACRO_MARGIN, box[1] - (MACRO_MARGIN if pins_north else PIN_STRIP),
                box[2] + MACRO_MARGIN, box[3] + (PIN_STRIP if pins_north else MACRO_MARGIN))
        in_strips += [f"{entry['instance']} by {name}" for entry in present
                      if overlap(box_of(entry["instance"]), keep)]
    report.check(not in_strips, f"spare cells clear of the SRAMs' {PIN_STRIP} um pin strips "
                                f"and {MACRO_MARGIN} um edges", in_strips)

    # Connections
    net_of = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def driver(net):
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                return inst, pin
            master = library.get(layout.components.get(inst, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return inst, pin
        return None

    def clock_port(net):
        for _ in range(64):
            found = driver(net) if net else None
            if found is None:
                return None
            if found[0] == "PIN":
                return found[1]
            net = net_of.get((found[0], "CLK"), net_of.get((found[0], "A")))
        return None

    untied, opened, clocks = [], [], []
    tie_loads = collections.Counter()
    for entry in present:
        name, group = entry["instance"], entry["group"]
        master = library[entry["cell"]]
        for pin, shape in master["pins"].items():
            if shape["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if pin in OUTPUTS:
                if net is not None:
                    opened.append(f"{name}/{pin} drives {net}")
            elif pin == "L_LO":
                if net is None:
                    untied.append(f"{name} drives nothing")
            elif pin == "CLK":
                port = clock_port(net)
                if port != entry["clock"]:
                    clocks.append(f"{name}/CLK on {net}, from {port}, recorded {entry['clock']}")
            else:
                found = driver(net) if net else None
                if found is None or not found[0].startswith(group + "_tie_"):
                    untied.append(f"{name}/{pin} on {net}, driven by {found}")
                else:
                    tie_loads[found[0]] += 1
    crowded = [f"{tie} feeds {count}" for tie, count in tie_loads.items() if count > TIE_FANOUT]
    report.check(not untied and not crowded,
                 f"spare inputs on their own group's ties, at most {TIE_FANOUT} to a tie", untied + crowded)
    report.check(not opened, "spare outputs open, so no spare is on a scan chain or drives logic", opened)
    report.check(not clocks, "spare flops clocked from their recorded clock port", clocks)

    cells = len(present)
    area = sum(library[entry["cell"]]["width"] * library[entry["cell"]]["height"] for entry in present)
    print(f"{len(groups)} groups, {cells} cells, {area:.0f} um2")
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
