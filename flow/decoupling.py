#!/usr/bin/env python3
#==============================================================================
# decoupling.py : supply decoupling and edge droop of the block
#==============================================================================
"""Decoupling capacitance between VDD and VSS, edge charge and droop."""

import argparse
import collections
import json
import math
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db

from defread import Def, section

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
CELL_SPICE = os.path.join(KIT, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
CELL_GDS = os.path.join(KIT, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
CELL_LIB = os.path.join(KIT, "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_CDL = os.path.join(KIT, "libs.ref/sg13g2_sram/cdl")
MODELS = os.path.join(KIT, "libs.tech/ngspice")

VDD = 1.2
FREQUENCY = 1e8
DECAPS = ("sg13g2_decap_8", "sg13g2_decap_4")
ROW_HEIGHT = 3.78

# Area capacitance of TopMetal1 over Metal5 in aF/um2 (SG13G2 Process
# Specification, section 2.17)
TOPMETAL1_METAL5_AF = 42.5

# n-well to substrate junction (the outer junction of the kit's isolation box
# diode model), area part only: cj in aF/um2, mj, vj in V
NWELL_JUNCTION = (70.13, 0.3874, 0.3357)


#------------------------------------------------------------------------------
# Kit netlists
#------------------------------------------------------------------------------
def subcircuits(text):
    text = text.replace("\n+", " ")
    found = {}
    name = None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            name = words[1]
            found[name] = {"pins": words[2:], "lines": []}
        elif keyword == ".ENDS":
            name = None
        elif name:
            found[name]["lines"].append(words)
    return found


def input_pins():
    with open(CELL_LIB) as handle:
        text = handle.read()
    inputs = collections.defaultdict(dict)
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        end = text.find("\n  cell (", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*([^{}]*)", body):
            load = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin.group(2))
            if re.search(r"direction\s*:\s*\"?input", pin.group(2)):
                inputs[cell.group(1)][pin.group(1)] = float(load.group(1)) if load else 0.0
    return inputs


# A CDL device line of an SRAM leaf cell as an ngspice line
def spice_line(words):
    kind = words[0][0].upper()
    if kind == "M":
        sizes = [word for word in words[6:] if word.split("=")[0] in ("w", "l", "ng", "m")]
        return " ".join(["X" + words[0]] + words[1:6] + sizes)
    if kind == "R":
        return " ".join(words[:3] + ["1"])
    return " ".join(words)


def sram_leaves(name):
    cells = subcircuits(open(os.path.join(SRAM_CDL, name + ".cdl")).read())
    counts = collections.Counter()

    def walk(cell, multiple):
        for words in cells[cell]["lines"]:
            if words[0][0].upper() != "X":
                continue
            child = words[-1]
            if child in cells:
                walk(child, multiple)
                if re.search(r"BITKIT_CELL$|FILLCAP\d+$", child):
                    counts[child] += multiple

    walk(name, 1)
    return cells, counts


#------------------------------------------------------------------------------
# Small-signal capacitance of idle cells
#------------------------------------------------------------------------------
# Every cell gets its own VDD source. Held inputs are tied to the rail of
# their level, so that the gate of a conducting fanout transistor counts as it
# does behind a driver that holds the net.
def measure(work, cells, state, inputs, srams, corner=("mos_tt", 25, VDD)):
    section_name, temperature, supply_v = corner
    lines = ["idle capacitance between the rails",
             f".lib cornerMOSlv.lib {section_name}",
             ".include diodes.lib",
             f".temp {temperature}",
             f".include {CELL_SPICE}"]
    for name, body in srams.items():
        lines.append(".subckt {} {}".format(name, " ".join(body["pins"])))
        lines += [spice_line(words) for words in body["lines"]]
        lines.append(".ends")
    library = subcircuits(open(CELL_SPICE).read())
    probes = []
    for index, cell in enumerate(cells):
        supply = f"vdd{index}"
        nodes = []
        if cell in library:
            for pin in library[cell]["pins"]:
                if pin == "VDD":
                    nodes.append(supply)
                elif pin == "VSS":
                    nodes.append("0")
                elif pin in inputs.get(cell, ()):
                    nodes.append(supply if state else "0")
                else:
                    nodes.append(f"n{index}_{pin}")
        else:
            for pin in srams[cell]["pins"]:
                if pin.startswith(("VDD", "NW")) or "BL" in pin:
                    nodes.append(supply)
                else:
                    nodes.append("0")
            if cell.endswith("BITKIT_CELL"):
                level = supply_v if state else 0.0
                lines.append(f".nodeset v(x{index}.NT)={level} v(x{index}.NC)={supply_v - level}")
        lines.append(f"v{index} {supply} 0 dc {supply_v} ac 1")
        lines.append("x{} {} {}".format(index, " ".join(nodes), cell))
        probes.append(f"v{index}#branch")
    deck = os.path.join(work, f"idle_{section_name}_{state}.sp")
    table = os.path.join(work, f"idle_{section_name}_{state}.txt")
    lines += [".control", f"ac lin 1 {FREQUENCY} {FREQUENCY}",
              "wrdata {} {}".format(table, " ".join(f"imag({probe})" for probe in probes)),
              ".endc", ".end"]
    with open(deck, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run = subprocess.run(["ngspice", "-b", deck], cwd=work, capture_output=True, text=True,
                         env=dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=os.path.dirname(KIT)))
    if run.returncode != 0 or not os.path.exists(table):
        sys.exit(f"ngspice failed on {deck}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    values = [float(value) for value in open(table).read().split()]
    # wrdata writes the frequency before every column
    currents = values[1::2]
    if len(currents) != len(cells):
        sys.exit(f"ngspice gave {len(currents)} values for {len(cells)} cells")
    return {cell: -current / (2 * math.pi * FREQUENCY) for cell, current in zip(cells, currents)}


#------------------------------------------------------------------------------
# Grid and wells
#------------------------------------------------------------------------------
def nwell_fraction():
    layout = db.Layout()
    layout.read(CELL_GDS)
    cell = layout.cell("sg13g2_fill_1")
    well = db.Region(cell.begin_shapes_rec(layout.find_layer(31, 0))).merged().bbox()
    # Flipped rows share one n-well strip from each row's well edge
    return (ROW_HEIGHT - well.bottom * layout.dbu) / ROW_HEIGHT


def straps(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    shapes = collections.defaultdict(list)
    for net in re.finditer(r"-\s+(\S+)(.*?);", section(text, "SPECIALNETS"), re.S):
        for wire in re.finditer(r"(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                                net.group(2)):
            layer, width, x1, y1, x2, y2 = wire.groups()
            x1, y1, width = int(x1), int(y1), int(width)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = width // 2
            box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            shapes[(net.group(1), layer)].append(box)
    regions = {key: db.Region(boxes).merged() for key, boxes in shapes.items()}
    overlap = 0.0
    for upper, lower in (("VDD", "VSS"), ("VSS", "VDD")):
        top = regions.get((upper, "TopMetal1"), db.Region())
        below = regions.get((lower, "Metal5"), db.Region())
        overlap += (top & below).area() / units ** 2
    return overlap


#------------------------------------------------------------------------------
# Edge charge
#------------------------------------------------------------------------------
TREE = re.compile(r"^(clkbuf|clkload|delaybuf)")
FLOP = re.compile(r"sg13g2_s?df")


def power_groups(signoff):
    report = json.load(open(os.path.join(signoff, "report.json")))
    figures = {name: entry["value"] if isinstance(entry, dict) else entry
               for name, entry in report["figures"].items()}
    split = collections.defaultdict(float)
    with open(os.path.join(signoff, "power", "instances.tsv")) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching = line.split("\t")[:4]
            if TREE.match(name):
                kind = "tree_inv" if "_inv_" in cell else "tree_buf"
            elif FLOP.match(cell):
                kind = "flop"
            else:
                continue
            split[kind + "_internal"] += float(internal)
            split[kind + "_switching"] += float(switching)
    return figures, split


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run with its power check")
    parser.add_argument("--work", required=True, help="scratch folder for the simulator")
    parser.add_argument("--period", type=float, default=7.27, help="clk period in ns")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    shutil.copy(os.path.join(MODELS, ".spiceinit"), args.work)

    layout = Def(args.def_path)
    counts = collections.Counter(entry["master"] for entry in layout.components.values())
    logic = sorted(cell for cell in counts
                   if cell.startswith("sg13g2_") and cell not in DECAPS and "_fill_" not in cell)
    macros = {cell: count for cell, count in counts.items() if cell.startswith("RM_IHPSG13")}

    srams = {}
    sram_counts = {}
    for macro in macros:
        cells, leaves = sram_leaves(macro)
        sram_counts[macro] = leaves
        for leaf in leaves:
            srams[leaf] = cells[leaf]

    # Idle capacitance of every cell, the mean of inputs held low and high
    probed = list(DECAPS) + logic + sorted(srams)
    inputs = input_pins()
    low = measure(args.work, probed, 0, inputs, srams)
    high = measure(args.work, probed, 1, inputs, srams)
    idle = {cell: (low[cell] + high[cell]) / 2 for cell in probed}
    corners = {"slow": ("mos_ss", 125, 1.08), "fast": ("mos_ff", -40, 1.32)}
    decap_corners = {name: measure(args.work, list(DECAPS), 1, inputs, {}, corner)
                     for name, corner in corners.items()}

    figures, split = power_groups(args.signoff)
    frequency = 1e3 / args.period
    charge = {name: figures[name + "_power_mw"] / VDD / frequency * 1e3
              for name in ("clock", "sequential", "combinational", "macro")}
    cycle = figures["power_mw"] / VDD / frequency * 1e3

    # Transitions per net and cycle, from the workload's switching power
    # over the wire and pin capacitance of the nets
    wire_pf = figures["wire_capacitance_typ_1p20V_25C_pf"]
    pin_pf = sum(counts[cell] * sum(inputs.get(cell, {}).values()) for cell in logic)
    switching_pc = figures["switching_power_mw"] / VDD / frequency * 1e3

    #--------------------------------------------------------------------------
    # Capacitance
    #--------------------------------------------------------------------------
    decap_pf = {cell: counts[cell] * idle[cell] * 1e12 for cell in DECAPS}
    cells_pf = sum(counts[cell] * idle[cell] for cell in logic) * 1e12
    toggles = 2 * switching_pc / VDD / (wire_pf + pin_pf)
    held = max(0.0, 1.0 - toggles)
    wires_pf = wire_pf / 2
    sram_pf = sum(count * sum(leaves[leaf] * idle[leaf] for leaf in leaves) * 1e12
                  for macro, count in macros.items() for leaves in [sram_counts[macro]])
    row_area = sum(row[4] * ROW_HEIGHT for row in layout.rows)
    cj, mj, vj = NWELL_JUNCTION
    well_pf = row_area * nwell_fraction() * cj / (1 + VDD / vj) ** mj * 1e-6
    grid_pf = straps(args.def_path) * TOPMETAL1_METAL5_AF * 1e-6

    intrinsic_pf = held * (cells_pf + wires_pf) + sram_pf + well_pf + grid_pf
    total_pf = intrinsic_pf + sum(decap_pf.values())

    #--------------------------------------------------------------------------
    # Charge of the half cycle after the rising edge
    #--------------------------------------------------------------------------
    # The tree draws its net charge at the rising edge where buffers drive
    # and half of it where inverters do, and half of its internal charge at
    # each edge. Flops draw half of their internal charge at each edge and
    # their output charge at the rising one. SRAM accesses and logic follow the
    # rising edge within the half cycle.
    tree_total = sum(split[key] for key in split if key.startswith("tree"))
    tree_rise = (split["tree_buf_switching"] + split["tree_inv_switching"] / 2
                 + (split["tree_buf_internal"] + split["tree_inv_internal"]) / 2) / tree_total
    flop_total = split["flop_internal"] + split["flop_switching"]
    flop_rise = (split["flop_internal"] / 2 + split["flop_switching"]) / flop_total
    burst = (charge["clock"] * tree_rise + charge["sequential"] * flop_rise
             + charge["macro"] + charge["combinational"])
    window = args.period / 2
    current = figures["power_mw"] / VDD
    supplied = current * window
    unsupplied = burst - supplied

    rows = [
        ("supply current (mA)", current),
        ("charge per cycle (pC)", cycle),
        ("clock tree, rising edge share", tree_rise),
        ("flops, rising edge share", flop_rise),
        ("charge of the half cycle after the edge (pC)", burst),
        ("charge of the average current in it (pC)", supplied),
        ("charge from the block's own capacitance (pC)", unsupplied),
        ("net transitions per net and cycle", toggles),
        ("idle cells (pF)", held * cells_pf),
        ("idle wires (pF)", held * wires_pf),
        ("SRAM bit cells and fill capacitors (pF)", sram_pf),
        ("n-well junction (pF)", well_pf),
        ("power grid, TopMetal1 over Metal5 (pF)", grid_pf),
        ("intrinsic total (pF)", intrinsic_pf),
    ]
    for cell in DECAPS:
        rows.append((f"{cell}: {counts[cell]} cells of {idle[cell] * 1e15:.2f} fF (pF)", decap_pf[cell]))
        for name in corners:
            rows.append((f"{cell} at the {name} corner (fF)", decap_corners[name][cell] * 1e15))
    rows += [
        ("decoupling total (pF)", total_pf),
        ("droop without decap cells (mV)", unsupplied / intrinsic_pf * 1e3),
        ("droop (mV)", unsupplied / total_pf * 1e3),
        ("static rule: capacitance for a cycle's charge at 3% (pF)", cycle / (0.03 * VDD)),
    ]
    for macro, leaves in sram_counts.items():
        for leaf, count in sorted(leaves.items()):
            label = f"{macro}, {count} x {leaf} of {idle[leaf] * 1e15:.2f} fF (pF each)"
            rows.append((label, count * idle[leaf] * 1e12))
    width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"{label:<{width}}  {value:12.3f}")


if __name__ == "__main__":
    main()
