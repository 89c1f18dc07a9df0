#!/usr/bin/env python3
#==============================================================================
# count_patch.py : cell and wire count of the metal-only patch
#==============================================================================
"""Counts the patch rows of eco/patch.tsv against the spare groups of a DEF:
cells by kind and group, nets of the base design that the patch reuses,
and the length of every net that the patch touches (half perimeter of its
pins' places), with the driver of each net longer than the reach of a
group."""

import argparse
import collections
import re
import sys

REACH_UM = 150.0
SPARE = re.compile(r"^spare_(\d+)_(inv|nand2|nor2|mux2|buf|flop|tie)_?(\d*)$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI"}
DRIVERS = {"buf", "inv"}


def read_patch(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected instance, pin and net")
            rows.append(tuple(fields))
    return rows


def read_def(path):
    places = {}
    nets = collections.defaultdict(list)
    section = None
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.S):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"- (\S+)((?:\s*\( \S+ \S+ \))*)", body):
        net = match.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            nets[net].append((inst.replace("\\", ""), pin))
    return places, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the database the patch starts from")
    arguments = parser.parse_args()

    try:
        rows = read_patch(arguments.patch)
        places, nets = read_def(arguments.def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # Connections after the patch
    moved = {(inst, pin) for inst, pin, _ in rows}
    after = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if (inst, pin) not in moved:
                after[net].append((inst, pin))
    for inst, pin, net in rows:
        after[net].append((inst, pin))

    failures = 0
    used = {}
    for inst, pin, net in rows:
        if inst not in places:
            print(f"FAIL no instance {inst} in the DEF")
            failures += 1
        if not net.startswith("eco_") and net not in nets:
            print(f"FAIL no net {net} in the DEF")
            failures += 1
        match = SPARE.match(inst)
        if match:
            used[inst] = (int(match.group(1)), match.group(2))
    if failures:
        return 1

    # Cells by group and kind
    kinds = ["inv", "nand2", "nor2", "mux2", "buf", "flop"]
    groups = collections.defaultdict(collections.Counter)
    for inst, (group, kind) in used.items():
        groups[group][kind] += 1
    print("cells by group")
    print(f"  {'group':<10}{'x um':>9}{'y um':>9}  " + "".join(f"{kind:>7}" for kind in kinds) + f"{'all':>6}")
    total = collections.Counter()
    for group in sorted(groups):
        flop = places.get(f"spare_{group:02d}_flop")
        x, y = (flop[1], flop[2]) if flop else (0.0, 0.0)
        counts = groups[group]
        total.update(counts)
        print(f"  spare_{group:02d}  {x:9.1f}{y:9.1f}  " + "".join(f"{counts[kind]:>7}" for kind in kinds)
              + f"{sum(counts.values()):>6}")
    print(f"  {'all':<28}" + "".join(f"{total[kind]:>7}" for kind in kinds) + f"{sum(total.values()):>6}")
    others = sorted({inst for inst, _, _ in rows if inst not in used})
    print(f"cells of the base design rewired: {len(others)}")
    for inst in others:
        print(f"  {inst}")

    # Nets
    reused = sorted({net for _, _, net in rows if not net.startswith("eco_")})
    print(f"nets of the base design reused: {len(reused)}")
    print("nets of the patch (a base net: the longest branch that the patch adds)")
    print(f"  {'net':<40}{'pins':>5}{'length um':>11}  driver")
    long_nets = 0
    for net in sorted({net for _, _, net in rows}):
        pins = after[net]
        drivers = [f"{inst}/{pin}" for inst, pin in pins if pin in OUTPUTS]
        driver = drivers[0] if drivers else "none"
        if net.startswith("eco_"):
            points = [places[inst][1:] for inst, _ in pins if inst in places]
            length = (max(p[0] for p in points) - min(p[0] for p in points)
                      + max(p[1] for p in points) - min(p[1] for p in points))
        else:
            old = [places[inst][1:] for inst, pin in nets[net] if inst in places and (inst, pin) not in moved]
            new = [places[inst][1:] for inst, pin in pins if (inst, pin) in moved]
            length = max(min(abs(a[0] - b[0]) + abs(a[1] - b[1]) for b in old) for a in new)
            driver = "branch of " + driver
        note = ""
        if length > REACH_UM:
            long_nets += 1
            match = SPARE.match(driver.split("/")[0])
            spare_driver = match and match.group(2) in DRIVERS
            if not spare_driver:
                note = "  long wire without a spare buffer"
                failures += 1
        print(f"  {net:<40}{len(pins):>5}{length:>11.1f}  {driver}{note}")
    print(f"nets longer than {REACH_UM:.0f} um: {long_nets}")
    if failures:
        print(f"FAIL {failures} long wires without a spare buffer")
        return 1
    print(f"PASS every wire of the patch beyond {REACH_UM:.0f} um is driven by a spare buffer or inverter")
    return 0


if __name__ == "__main__":
    sys.exit(main())
