#!/usr/bin/env python3
#==============================================================================
# check_spares.py : spare cells of the patched layout against the patch
#==============================================================================
"""Spare cells of a patched DEF against the spare record and the ECO patch."""

import argparse
import collections
import csv
import os
import pathlib
import re
import sys

# flow/ goes ahead of this folder, so check_spares below is the frozen check
ECO = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ECO.parent / "flow"))
sys.path.insert(1, str(ECO))

import check_spares as frozen  # noqa: E402
from apply_patch import NEW_NET, PatchError, read_patch  # noqa: E402
from defread import Def, lef_macros  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--base-def", required=True, help="DEF of release 1.2 that the patch starts from")
    parser.add_argument("--record", required=True, help="spares.tsv of the spare script")
    parser.add_argument("--patch", required=True, help="connection list of the ECO")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    library = lef_macros([os.path.join(platform, "sg13g2_stdcell.lef"),
                          os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
                          os.path.join(sram, "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")])
    try:
        rows = read_patch(args.patch)
    except (PatchError, OSError) as error:
        print(f"FAIL  patch: {error}")
        sys.exit(1)
    for path in (args.def_file, args.base_def, args.record):
        if not os.path.isfile(path):
            print(f"FAIL  no file {path}")
            sys.exit(1)
    if os.path.realpath(args.def_file) == os.path.realpath(args.base_def):
        print(f"FAIL  the patched DEF and the release 1.2 DEF are one file, {args.def_file}")
        sys.exit(1)
    layout = Def(args.def_file)
    base = Def(args.base_def)
    with open(args.record) as handle:
        record = list(csv.DictReader(handle, delimiter="\t"))
    report = frozen.Report()

    # Record
    groups = collections.defaultdict(list)
    for entry in record:
        groups[entry["group"]].append(entry)
    incomplete = []
    for group, entries in sorted(groups.items()):
        kinds = collections.Counter(re.sub(r"_\d+$", "", entry["kind"]) for entry in entries)
        if kinds != collections.Counter(frozen.GROUP_KINDS):
            incomplete.append(f"{group}: {dict(kinds)}")
    report.check(bool(groups) and not incomplete,
                 f"record: {len(groups)} groups of {sum(frozen.GROUP_KINDS.values())} cells", incomplete)

    # Cells of release 1.2
    added = sorted(set(layout.components) - set(base.components))
    removed = sorted(set(base.components) - set(layout.components))
    report.check(bool(base.components) and not added and not removed,
                 f"no cell added or removed by the patch ({len(base.components)} cells in release 1.2, "
                 f"{len(added)} added, {len(removed)} removed)",
                 [f"added {name} {layout.components[name]['master']}" for name in added]
                 + [f"removed {name} {base.components[name]['master']}" for name in removed])
    swapped = [f"{name} {base.components[name]['master']} is now {component['master']}"
               for name, component in layout.components.items()
               if name in base.components and component["master"] != base.components[name]["master"]]
    report.check(not swapped, "no cell of release 1.2 changed its master", swapped)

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
                or component["orient"] != frozen.DEF_ORIENT.get(entry["orient"], entry["orient"])):
            moved.append(f"{entry['instance']} {component['master']} at ({component['x']}, {component['y']}) "
                         f"{component['orient']}, recorded {entry['cell']} at ({entry['x_um']}, {entry['y_um']}) "
                         f"{entry['orient']}")
    report.check(not moved, f"spare cells of the same cell at their recorded place ({len(present) - len(moved)})",
                 moved)

    loose = [f"{entry['instance']} {layout.components[entry['instance']]['status']}"
             for entry in present if layout.components[entry["instance"]]["status"] != "FIXED"]
    report.check(not loose, "spare cells held in place (FIRM, written FIXED)", loose)

    recorded = {entry["instance"] for entry in record}
    extra = sorted(name for name in layout.components if name.startswith("spare_") and name not in recorded)
    report.check(not extra, f"no spare cell outside the record ({len(extra)})", extra)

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

    # Rows of the patch
    listed = {(instance, pin): net for instance, pin, net in rows}
    wrong = [f"{instance}/{pin} on {net_of.get((instance, pin))}, the patch says {net}"
             for (instance, pin), net in listed.items() if net_of.get((instance, pin)) != net]
    report.check(not wrong, f"pins connected as the patch lists them ({len(listed) - len(wrong)} of {len(listed)})",
                 wrong)

    expected = collections.defaultdict(set)
    for (instance, pin), net in listed.items():
        if NEW_NET.match(net):
            expected[net].add((instance, pin))
    strays = []
    for net in sorted(set(expected) | {name for name in layout.nets if NEW_NET.match(name)}):
        found = set(layout.nets.get(net, []))
        for instance, pin in sorted(found - expected[net]):
            strays.append(f"{instance}/{pin} is on {net}, and the patch does not list it")
        for instance, pin in sorted(expected[net] - found):
            strays.append(f"{instance}/{pin} is not on {net}")
    report.check(not strays, f"new nets hold exactly the pins of the patch ({len(expected)} nets)", strays)

    # Spares, used and unused
    used = {instance for instance, _ in listed if instance in recorded}
    untied, opened, clocks = [], [], []
    tie_loads = collections.Counter()
    for entry in present:
        name, group = entry["instance"], entry["group"]
        master = library[entry["cell"]]
        for pin, shape in master["pins"].items():
            if shape["use"] in ("POWER", "GROUND") or (name, pin) in listed:
                continue
            net = net_of.get((name, pin))
            note = "" if name in used else f", and the patch does not list {name}"
            if pin in frozen.OUTPUTS:
                if net is not None:
                    opened.append(f"{name}/{pin} drives {net}{note}")
            elif pin == "L_LO":
                if net is None:
                    untied.append(f"{name} drives nothing{note}")
            elif pin == "CLK":
                port = clock_port(net)
                if port != entry["clock"]:
                    clocks.append(f"{name}/CLK on {net}, from {port}, recorded {entry['clock']}")
            else:
                found = driver(net) if net else None
                if found is None or not found[0].startswith(group + "_tie_"):
                    untied.append(f"{name}/{pin} on {net}, driven by {found}{note}")
                else:
                    tie_loads[found[0]] += 1
    crowded = [f"{tie} feeds {count}" for tie, count in tie_loads.items() if count > frozen.TIE_FANOUT]
    unused_faults = [line for line in untied + opened if "the patch does not list" in line]
    used_faults = [line for line in untied + opened if "the patch does not list" not in line]
    report.check(not unused_faults, f"spares outside the patch tied and open ({len(present) - len(used)} cells)",
                 unused_faults)
    report.check(not used_faults and not crowded,
                 f"unlisted pins of the {len(used)} spares of the patch on their own group's ties or open, "
                 f"at most {frozen.TIE_FANOUT} to a tie", used_faults + crowded)
    report.check(not clocks, "spare flops clocked from their recorded clock port", clocks)

    print(f"{len(groups)} groups, {len(present)} cells, {len(used)} used by the patch, {len(rows)} rows")
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
