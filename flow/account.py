#!/usr/bin/env python3
#==============================================================================
# account.py : added cells, hold, clock tree, overflow and power by cause
#==============================================================================
"""Account of a built layout by cause, as reStructuredText tables."""

import argparse
import collections
import math
import os
import re
import statistics
import sys

from layout_picture import MACRO_NAMES, UNITS, assign_units, seed_unit
from stage_table import table

# The kit's fanout limit
FANOUT = 8

STAGES = ["place", "cts", "grt", "route", "routed", "eco"]
STAGE_NAMES = {"place": "3_place", "cts": "4_cts", "grt": "5_1_grt", "route": "5_route",
               "routed": "base 6_final", "eco": "eco 6_final"}

# Cells that pass a net on unchanged: the repair and hold-delay kinds, and
# the port and scan buffers of the flow's own scripts
PORT_BUFFER = re.compile(r"^(port_buffer|scan_in_buffer|scan_out_buffer)\d*")
WINDOW = re.compile(r"^u_sample_window\.(raw|cancel|regen)_window_q")
# Tap read data leaves the memory through the read register of its wrapper
TAP_READ = re.compile(r"^g_tap\[\d+\]\.u_tap_memory\.(.*/A_DOUT\[|read_data_q)")
RESET = re.compile(r"reset_sync")
SEQUENCER = re.compile(r"^(u_frame_sequencer\.|[^.]+$)")
UNNAMED = re.compile(r"^(_\d+_|remap\d+)$")
FLOP = re.compile(r"^sg13g2_(s?df|dl[hl]|sdl)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")

REPAIR_CLASSES = ["window sample nets", "tap read data", "selects and enables", "resets",
                  "port nets", "long wires cut for transition", "other"]


def fail(message):
    sys.exit(f"account: {message}")

#------------------------------------------------------------------------------
# Tables of the layout tool
#------------------------------------------------------------------------------
class Stage:
    """Cells, macros and, where written, nets of one saved stage."""

    def __init__(self, path, nets=False):
        if not os.path.exists(path):
            fail(f"no table {path}")
        self.cells = {}
        self.macros = {}
        self.core = None
        self.fill = None
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:3] != ["instance", "master", "kind"]:
                fail(f"{path}: not a cell table")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "#fill":
                    self.fill = (int(fields[1]), float(fields[2]))
                elif fields[0] == "#core":
                    self.core = tuple(float(value) for value in fields[1:5])
                elif fields[0] == "#macro":
                    self.macros[fields[1]] = tuple(float(value) for value in fields[2:6])
                else:
                    name, master, kind, x, y, area, _ = fields
                    self.cells[name] = (master, kind, float(x), float(y), float(area))
        if self.core is None or self.fill is None or not self.cells:
            fail(f"{path}: table cut short")
        self.driver = {}
        self.sinks = {}
        self.input_net = {}
        self.output_net = {}
        if nets:
            net_path = path[:-4] + "_nets.tsv"
            if not os.path.exists(net_path):
                fail(f"no table {net_path}")
            with open(net_path) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    net = fields[0]
                    self.driver[net] = fields[1]
                    self.sinks[net] = fields[2:]
                    for pin in fields[2:]:
                        if "/" in pin:
                            self.input_net.setdefault(pin.rsplit("/", 1)[0], net)
                    if "/" in fields[1]:
                        self.output_net[fields[1].rsplit("/", 1)[0]] = net
            if not self.driver:
                fail(f"{net_path}: no nets")

    def kind(self, name):
        entry = self.cells.get(name)
        return entry[1] if entry else None

    def passes(self, name):
        """True for a cell that only passes its one input on."""
        return self.kind(name) in ("repair", "hold_delay") or bool(PORT_BUFFER.match(name))

    def root(self, net):
        """Net of the netlist's driver above a chain of passing cells."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net, "")
            if "/" not in driver:
                return net
            inst = driver.rsplit("/", 1)[0]
            if not self.passes(inst) or inst not in self.input_net:
                return net
            net = self.input_net[inst]
        return net

    def tree(self, net):
        """Leaf pins below a net, through passing cells, and the cells passed."""
        leaves, passed = [], []
        stack = [net]
        while stack:
            current = stack.pop()
            for pin in self.sinks.get(current, []):
                if "/" not in pin:
                    leaves.append(pin)
                    continue
                inst = pin.rsplit("/", 1)[0]
                if self.passes(inst) and inst in self.output_net:
                    passed.append(inst)
                    stack.append(self.output_net[inst])
                else:
                    leaves.append(pin)
        return leaves, passed


def read_rows(path):
    if not os.path.exists(path):
        fail(f"no table {path}")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]
    if not rows:
        fail(f"{path}: no rows")
    return rows


def stats(values, digits=3):
    if not values:
        return "", "", ""
    return (f"{min(values):.{digits}f}", f"{statistics.mean(values):.{digits}f}",
            f"{max(values):.{digits}f}")


def floor_buffers(sinks, port):
    """Fewest buffers that keep every driver within the fanout limit."""
    floor = max(0, math.ceil((sinks - FANOUT) / (FANOUT - 1)))
    return floor + (1 if port else 0)

#------------------------------------------------------------------------------
# 1 Repair buffers by the net that they serve
#------------------------------------------------------------------------------
def net_class(stage, net, leaves, small="long wires cut for transition", large="other"):
    driver = stage.driver.get(net, "")
    inst = driver.rsplit("/", 1)[0] if "/" in driver else ""
    sinks = len(leaves)
    if not inst or any("/" not in pin for pin in leaves):
        return "port nets"
    if WINDOW.match(inst):
        return "window sample nets"
    if TAP_READ.match(driver):
        return "tap read data"
    if RESET.search(inst):
        return "resets"
    if sinks > FANOUT and (UNNAMED.match(inst) or SEQUENCER.match(inst)):
        return "selects and enables"
    if sinks <= FANOUT:
        return small
    return large


def repair_nets(stage):
    """Each original net that a repair buffer serves, with its figures."""
    roots = collections.Counter()
    for name, (_, kind, *_) in stage.cells.items():
        if kind == "repair":
            if name not in stage.input_net:
                fail(f"repair buffer {name} has no input net")
            roots[stage.root(stage.input_net[name])] += 1
    nets = []
    for net in roots:
        leaves, passed = stage.tree(net)
        repair = [inst for inst in passed if stage.kind(inst) == "repair"]
        port = "/" not in stage.driver.get(net, "") or any("/" not in pin for pin in leaves)
        # The flow's own port buffer already stands for the port's one buffer
        own_port_buffer = any(PORT_BUFFER.match(inst) for inst in passed) or \
            bool(PORT_BUFFER.match(stage.driver.get(net, "")))
        floor = floor_buffers(len(leaves), port and not own_port_buffer)
        area = sum(stage.cells[inst][4] for inst in repair)
        nets.append({"net": net, "driver": stage.driver.get(net, ""), "sinks": len(leaves),
                     "used": len(repair), "floor": floor, "excess": len(repair) - floor,
                     "area": area, "class": net_class(stage, net, leaves),
                     "repair": repair})
    counted = sum(entry["used"] for entry in nets)
    total = sum(1 for entry in stage.cells.values() if entry[1] == "repair")
    if counted != total:
        fail(f"{counted} repair buffers traced to their nets, {total} in the layout")
    return nets


REPAIR_STEPS = ["timing rebuffer", "fanout", "slew and load", "tree script", "port buffers", "other"]


def repair_step(name):
    for pattern, step in ((r"^rebuffer", "timing rebuffer"), (r"^fanout", "fanout"),
                          (r"^(load_slew|max_)", "slew and load"), (r"^tree_", "tree script"),
                          (r"^(input|output)", "port buffers")):
        if re.match(pattern, name):
            return step
    return "other"


def print_repair(stage, run):
    nets = repair_nets(stage)
    print(f"1 Repair buffers by the net that they serve ({run}, eco 6_final)\n")
    rows = []
    for name in REPAIR_CLASSES:
        chosen = [entry for entry in nets if entry["class"] == name]
        rows.append([name, f"{len(chosen):,}", f"{sum(e['sinks'] for e in chosen):,}",
                     f"{sum(e['used'] for e in chosen):,}", f"{sum(e['floor'] for e in chosen):,}",
                     f"{sum(e['excess'] for e in chosen):,}",
                     f"{sum(e['area'] for e in chosen):,.0f}"])
    rows.append(["total", f"{len(nets):,}", f"{sum(e['sinks'] for e in nets):,}",
                 f"{sum(e['used'] for e in nets):,}", f"{sum(e['floor'] for e in nets):,}",
                 f"{sum(e['excess'] for e in nets):,}",
                 f"{sum(e['area'] for e in nets):,.0f}"])
    print(table(["class", "nets", "sinks", "buffers", "floor", "excess", "um2"], rows))
    under = [entry["net"] for entry in nets if entry["excess"] < 0]
    print(f"\nNets with fewer buffers than their floor: {len(under)}"
          + (f" ({', '.join(under[:5])})" if under else "") + ".\n")

    # Step that added the buffers, by the prefix of their names
    steps = collections.defaultdict(collections.Counter)
    for entry in nets:
        for name in entry["repair"]:
            steps[entry["class"]][repair_step(name)] += 1
    rows = [[name] + [f"{steps[name][step]:,}" for step in REPAIR_STEPS] for name in REPAIR_CLASSES]
    rows.append(["total"] + [f"{sum(steps[name][step] for name in REPAIR_CLASSES):,}" for step in REPAIR_STEPS])
    print(table(["class"] + REPAIR_STEPS, rows))
    print()

    nets.sort(key=lambda entry: (-entry["excess"], entry["net"]))
    rows = [[entry["net"], entry["driver"], entry["class"], f"{entry['sinks']:,}",
             f"{entry['floor']:,}", f"{entry['used']:,}", f"{entry['excess']:,}"]
            for entry in nets[:20]]
    print(table(["net", "driver", "class", "sinks", "floor", "buffers", "excess"], rows))
    print()
    return nets

#------------------------------------------------------------------------------
# 2 Hold-delay cells by endpoint
#------------------------------------------------------------------------------
MEMORY_LABELS = [(re.compile(pattern), label) for pattern, label in MACRO_NAMES]


def memory_label(inst):
    for pattern, label in MEMORY_LABELS:
        match = pattern.match(inst)
        if match:
            return label.format(match.group(1)).lower()
    return inst


def sram_pin_kind(pin):
    if "BIST" in pin:
        return "BIST pins"
    if "ADDR" in pin:
        return "ADDR"
    if "DIN" in pin:
        return "DIN"
    if re.search(r"_(MEN|WEN|REN|BM)", pin):
        return "MEN/WEN/REN/BM enables"
    return "other SRAM pins"


def endpoint_class(stage, end, start):
    """Class of a hold endpoint, with the SRAM and pin kind where it is one."""
    if "/" not in end:
        return "port paths", ""
    inst, pin = end.rsplit("/", 1)
    if stage.kind(inst) == "macro":
        return "SRAM inputs", f"{memory_label(inst)} {sram_pin_kind(pin)}"
    if pin == "SCD":
        return "scan shift paths", ""
    if start and "/" not in start:
        return "port paths", ""
    if pin == "RESET_B":
        return "flop resets", ""
    return "other flop pairs", ""


def print_hold(stage, stages, tables, run):
    cells = {corner: {row["cell"]: row for row in read_rows(f"{tables}/eco_hold_cells_{corner}.tsv")}
             for corner in ("slow", "fast")}
    ends = {corner: {row["end"]: row for row in read_rows(f"{tables}/eco_hold_ends_{corner}.tsv")}
            for corner in ("slow", "fast")}
    hold_cells = [name for name, entry in stage.cells.items() if entry[1] == "hold_delay"]
    if set(hold_cells) != set(cells["fast"]) or set(hold_cells) != set(cells["slow"]):
        fail("the hold tables and the cell table name different hold-delay cells")

    # Each cell is charged to the endpoint of its worst hold path at the fast
    # corner, or at the slow one where no path through it is timed at fast
    charged = {}
    untimed = []
    for name in hold_cells:
        row = cells["fast"][name]
        if row["end"] == "untimed":
            row = cells["slow"][name]
        if row["end"] == "untimed":
            untimed.append(name)
            continue
        charged[name] = row["end"]

    def start_of(end):
        for corner in ("fast", "slow"):
            if end in ends[corner]:
                return ends[corner][end]["start"]
        return ""

    classes = {}
    for name, end in charged.items():
        classes[name] = endpoint_class(stage, end, start_of(end))

    first_stage = {}
    for name in hold_cells:
        for label in STAGES:
            if stages[label].kind(name) == "hold_delay":
                first_stage[name] = label
                break

    print(f"2 Hold-delay cells by endpoint ({run}, eco 6_final)\n")
    order = ["SRAM inputs", "port paths", "scan shift paths", "flop resets", "other flop pairs"]
    chosen_cells = {name: [cell for cell, (kind, _) in classes.items() if kind == name] for name in order}
    rows = []
    for name in order:
        chosen = chosen_cells[name]
        rows.append([name, f"{len(chosen):,}", f"{sum(stage.cells[c][4] for c in chosen):,.0f}",
                     f"{len({charged[cell] for cell in chosen}):,}"])
    rows.append(["not timed", f"{len(untimed):,}", f"{sum(stage.cells[c][4] for c in untimed):,.0f}", ""])
    rows.append(["total", f"{len(hold_cells):,}", f"{sum(stage.cells[c][4] for c in hold_cells):,.0f}",
                 f"{len(set(charged.values())):,}"])
    print(table(["endpoint", "cells", "um2", "endpoints"], rows))
    print()

    # Means over the endpoints of each class; skew is the capture clock
    # less the launch clock, before the credit of the common clock path.
    # The tree's own skew is that of the clk tree table, without derates.
    tree = {row["pin"].rsplit("/", 1)[0]: float(row["arrival"])
            for row in read_rows(f"{tables}/eco_clock_sinks_slow.tsv")}

    def tree_skew(entry, end):
        capture = end.rsplit("/", 1)[0] if "/" in end else ""
        launch = entry["start"].rsplit("/", 1)[0] if "/" in entry["start"] else ""
        if capture in tree and launch in tree:
            return tree[capture] - tree[launch]
        return None
    rows = []
    for name in order:
        endpoints = {charged[cell] for cell in chosen_cells[name]}
        for corner in ("slow", "fast"):
            found = [ends[corner][end] for end in endpoints if end in ends[corner]]
            clocked = [entry for entry in found if entry["launch_clock"]]
            def mean(key, entries=found):
                values = [float(entry[key]) for entry in entries]
                return f"{statistics.mean(values):+.3f}" if values else ""
            skew = [float(e["capture_clock"]) - float(e["launch_clock"]) for e in clocked]
            net = [float(e["capture_clock"]) - float(e["launch_clock"]) - abs(float(e["crpr"])) for e in clocked]
            slack = [float(entry["slack"]) for entry in found]
            own = [tree_skew(ends[corner][end], end) for end in endpoints if end in ends[corner]]
            own = [value for value in own if value is not None]
            rows.append([name, corner, mean("library_hold"), mean("capture_clock"),
                         mean("launch_clock", clocked), f"{statistics.mean(skew):+.3f}" if skew else "",
                         mean("crpr", clocked), f"{statistics.mean(net):+.3f}" if net else "",
                         f"{statistics.mean(own):+.3f}" if own and corner == "slow" else "",
                         mean("hold_cells_delay"), f"{min(slack):+.3f}" if slack else ""])
    print(table(["endpoint", "corner", "library hold", "capture clock", "launch clock", "skew",
                 "common path credit", "skew less credit", "tree skew", "hold-cell delay",
                 "worst slack"], rows))
    print()

    # Flop endpoints by the unit that holds the capturing register
    legend = {key: label for key, label, *_ in UNITS}
    rows = []
    for name in ("scan shift paths", "other flop pairs"):
        units = collections.Counter()
        for cell in chosen_cells[name]:
            inst = charged[cell].rsplit("/", 1)[0]
            units[own_unit(inst) or legend[seed_unit(inst) or "other"]] += 1
        rows += [[name, unit, f"{count:,}"] for unit, count in units.most_common(6)]
    print(table(["endpoint", "unit of the capturing register", "cells"], rows))
    print()

    # SRAM inputs by memory and pin kind
    rows = []
    groups = collections.defaultdict(list)
    for cell, (kind, detail) in classes.items():
        if kind == "SRAM inputs":
            groups[detail].append(cell)
    for detail in sorted(groups):
        chosen = groups[detail]
        endpoints = {charged[cell] for cell in chosen}
        row = [detail, f"{len(chosen):,}", f"{len(endpoints):,}"]
        for corner in ("slow", "fast"):
            found = [ends[corner][end] for end in endpoints if end in ends[corner]]
            low, _, high = stats([float(entry["library_hold"]) for entry in found], 2)
            skew = [float(entry["capture_clock"]) - float(entry["launch_clock"])
                    for entry in found if entry["launch_clock"]]
            slack = [float(entry["slack"]) for entry in found]
            row += [f"{low} to {high}", f"{statistics.mean(skew):+.3f}" if skew else "",
                    f"{min(slack):+.3f}" if slack else ""]
        rows.append(row)
    print(table(["memory and pins", "cells", "pins", "hold slow", "skew slow", "slack slow",
                 "hold fast", "skew fast", "slack fast"], rows))
    print()

    # Stage that inserted each cell
    rows = []
    for name in order + ["not timed"]:
        if name == "not timed":
            chosen = untimed
        else:
            chosen = [cell for cell, (kind, _) in classes.items() if kind == name]
        counts = collections.Counter(first_stage.get(cell, "none") for cell in chosen)
        rows.append([name] + [f"{counts[label]:,}" for label in STAGES])
    counts = collections.Counter(first_stage.get(cell, "none") for cell in hold_cells)
    rows.append(["total"] + [f"{counts[label]:,}" for label in STAGES])
    print(table(["endpoint"] + [STAGE_NAMES[label] for label in STAGES], rows))
    print()


#------------------------------------------------------------------------------
# 3 Global route overflow by region
#------------------------------------------------------------------------------
ENTRY = re.compile(
    r"violation type:\s*(Horizontal|Vertical) congestion\s*\n\s*srcs:(.*?)\n"
    r"\s*comment:\s*capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)\s*\n"
    r"\s*bbox = \(\s*([\d.-]+),\s*([\d.-]+)\)\s*-\s*\(\s*([\d.-]+),\s*([\d.-]+)\)")


def read_congestion(path):
    if not os.path.exists(path):
        fail(f"no congestion report {path}")
    with open(path) as handle:
        text = handle.read()
    blocks = [block for block in re.split(r"(?=^violation type:)", text, flags=re.M) if block.strip()]
    entries = []
    for block in blocks:
        match = ENTRY.match(block)
        if not match:
            fail(f"{path}: entry cannot be read:\n{block[:300]}")
        direction, sources, capacity, usage, overflow, *box = match.groups()
        nets = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)]
        entries.append({"direction": direction, "nets": nets, "capacity": int(capacity),
                        "usage": int(usage), "overflow": int(overflow),
                        "box": tuple(float(value) for value in box)})
    return entries


def regions(stage, slices):
    """Boxes of the regions, from the SRAMs and the slot record of the spine.

    The spine is the band of the window slots between the outer edges of
    tap memories 0 and 1; the lane bands are the rest of the south stack
    between those memories and tap memory 2. The band under the cancelled
    buffers runs from tap memory 2 up to them, across both buffer columns.
    The north end of the channel is its half beside the raw buffers, up to
    the core edge.
    """
    def macro(prefix):
        found = [box for name, box in stage.macros.items() if name.startswith(prefix)]
        if len(found) != 1:
            fail(f"expected one SRAM under {prefix}, found {len(found)}")
        return found[0]
    tap_0, tap_1, tap_2 = (macro(f"g_tap[{index}].") for index in range(3))
    raw_0, raw_1 = macro("u_raw_buffer_0."), macro("u_raw_buffer_1.")
    cancel_0, cancel_1 = macro("u_cancel_buffer_0."), macro("u_cancel_buffer_1.")

    spine_rows = []
    with open(slices) as handle:
        next(handle)
        for line in handle:
            name, register, x, y, row = line.rstrip("\n").split("\t")
            if register.startswith("spine column"):
                spine_rows.append((float(y), float(row)))
    if not spine_rows:
        fail(f"{slices}: no spine slots")
    spine_y0 = min(y for y, _ in spine_rows)
    spine_y1 = max(y + row for y, row in spine_rows)
    return [
        ("spine", [(tap_0[0], spine_y0, tap_1[2], spine_y1)]),
        ("lane bands", [(tap_0[0], tap_0[3], tap_1[2], spine_y0), (tap_0[0], spine_y1, tap_1[2], tap_2[1])]),
        ("band under the cancelled buffers", [(cancel_0[0], tap_2[3], cancel_1[2], cancel_0[1])]),
        ("north end of the channel", [(raw_0[2], (raw_0[1] + raw_0[3]) / 2.0, raw_1[0], stage.core[3])]),
    ]


def region_of(box, boxes):
    x = (box[0] + box[2]) / 2.0
    y = (box[1] + box[3]) / 2.0
    for name, parts in boxes:
        for x0, y0, x1, y1 in parts:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name
    return "elsewhere"


def print_congestion(grt, path, slices, run):
    entries = read_congestion(path)
    boxes = regions(grt, slices)
    print(f"3 Global route overflow by region ({run}, {os.path.basename(path)} of 5_1_grt)\n")
    rows = [[name, f"{x0:.1f}", f"{y0:.1f}", f"{x1:.1f}", f"{y1:.1f}"]
            for name, parts in boxes for x0, y0, x1, y1 in parts]
    print(table(["region", "x0 um", "y0 um", "x1 um", "y1 um"], rows))
    print()

    by_region = collections.defaultdict(list)
    for entry in entries:
        by_region[region_of(entry["box"], boxes)].append(entry)
    rows = []
    names = [name for name, _ in boxes] + ["elsewhere"]
    for name in names:
        chosen = by_region[name]
        horizontal = sum(e["overflow"] for e in chosen if e["direction"] == "Horizontal")
        vertical = sum(e["overflow"] for e in chosen if e["direction"] == "Vertical")
        worst = max((e["overflow"] for e in chosen), default=0)
        rows.append([name, f"{horizontal + vertical:,}", f"{horizontal:,}", f"{vertical:,}",
                     f"{len(chosen):,}", f"{worst}"])
    rows.append(["total", f"{sum(e['overflow'] for e in entries):,}",
                 f"{sum(e['overflow'] for e in entries if e['direction'] == 'Horizontal'):,}",
                 f"{sum(e['overflow'] for e in entries if e['direction'] == 'Vertical'):,}",
                 f"{len(entries):,}", f"{max(e['overflow'] for e in entries)}"])
    print(table(["region", "tracks over", "horizontal", "vertical", "gcell edges", "worst edge"], rows))
    print()

    # Nets over the worst edges of each region, with the unit of their driver
    cells = {name for name, entry in grt.cells.items() if entry[1] != "macro"}
    units, _, _ = assign_units(Nets(grt), cells)
    legend = {key: label for key, label, *_ in UNITS}
    summary = []
    listed = []
    for name in names:
        chosen = by_region[name]
        if not chosen:
            continue
        worst = max(e["overflow"] for e in chosen)
        edges = sorted((e for e in chosen if e["overflow"] == worst), key=lambda e: e["box"])
        classes = collections.Counter()
        seen = set()
        for index, edge in enumerate(edges):
            for net in edge["nets"]:
                if net in seen:
                    continue
                seen.add(net)
                if net not in grt.driver:
                    fail(f"net {net} of the congestion report is not in the 5_1_grt database")
                root = grt.root(net)
                leaves, _ = grt.tree(root)
                if net.startswith("clknet"):
                    kind = "clock"
                else:
                    kind = net_class(grt, root, leaves, small="other logic", large="other logic")
                classes[kind] += 1
                if index == 0:
                    driver = grt.driver[root]
                    inst = driver.rsplit("/", 1)[0] if "/" in driver else ""
                    if not inst:
                        unit = "port"
                    elif inst in units:
                        unit = own_unit(inst) or legend[units[inst]]
                    else:
                        unit = memory_label(inst) if grt.kind(inst) == "macro" else inst
                    listed.append([name, net, driver, f"{len(leaves)}", kind, unit])
        box = edges[0]["box"]
        summary.append([name, f"{worst}", f"{len(edges)}", f"{edges[0]['direction'].lower()}",
                        f"({box[0]:.1f}, {box[1]:.1f})", f"{len(seen)}",
                        ", ".join(f"{kind} {count}" for kind, count in classes.most_common())])
    print(table(["region", "worst", "edges", "first of them", "lower left (um)", "nets",
                 "nets over these edges by class"], summary))
    print()
    print(table(["region", "net over the first worst edge", "netlist driver", "sinks", "class",
                 "unit of driver"], listed))
    print()

#------------------------------------------------------------------------------
# 4 The clk tree by sink group
#------------------------------------------------------------------------------
class Tree:
    def __init__(self, prefix):
        self.cells = {row["cell"]: row for row in read_rows(f"{prefix}_clock_cells_slow.tsv")}
        self.sinks = read_rows(f"{prefix}_clock_sinks_slow.tsv")
        if "clk" not in self.cells:
            fail(f"{prefix}: the clk port is missing from the tree table")
        for row in self.sinks:
            chain = []
            parent = row["parent"]
            while parent != "clk":
                chain.append(parent)
                parent = self.cells[parent]["parent"]
            row["chain"] = chain[::-1]

    def trunk(self, row):
        """Cells from the port down to the first one that branches."""
        trunk = []
        for name in row["chain"]:
            trunk.append(name)
            if int(self.cells[name]["fanout"]) > 1:
                break
        return trunk

    def figures(self, row):
        """Insertion, levels, trunk arrival, cell and wire delay, path length."""
        arrival = float(row["arrival"])
        cells = 0.0
        length = 0.0
        previous = self.cells["clk"]
        for name in row["chain"]:
            cell = self.cells[name]
            cells += float(cell["out_arrival"]) - float(cell["in_arrival"])
            length += abs(float(cell["x_um"]) - float(previous["x_um"])) + \
                abs(float(cell["y_um"]) - float(previous["y_um"]))
            previous = cell
        length += abs(float(row["x_um"]) - float(previous["x_um"])) + \
            abs(float(row["y_um"]) - float(previous["y_um"]))
        port = self.cells["clk"]
        direct = abs(float(row["x_um"]) - float(port["x_um"])) + abs(float(row["y_um"]) - float(port["y_um"]))
        trunk = self.trunk(row)
        return {"arrival": arrival, "levels": int(row["level"]),
                "trunk": float(self.cells[trunk[-1]]["out_arrival"]) if trunk else 0.0,
                "trunk_levels": len(trunk), "cells": cells, "wires": arrival - cells,
                "length": length, "direct": direct}


def port_registers(prefix):
    """Registers that capture from a data input or launch to a data output."""
    return {row["instance"] for row in read_rows(f"{prefix}_port_registers_slow.tsv")}


SELF_TEST = re.compile(r"^u_memory_test\.|\.(mismatch_q|test_q|read_test_q|write_test_q)\$")


def sink_group(pin, master, ports):
    inst, name = pin.rsplit("/", 1)
    if master.startswith("RM_"):
        return "SRAM BIST_CLK pins" if "BIST" in name else "SRAM CLK pins"
    if inst.startswith("spare_"):
        return "spare flops"
    if SELF_TEST.search(inst):
        return "self-test flops"
    if inst in ports:
        return "port registers"
    return "functional flops"


GROUPS = ["functional flops", "port registers", "self-test flops", "spare flops",
          "SRAM CLK pins", "SRAM BIST_CLK pins"]


def tree_table(tree, ports):
    grouped = collections.defaultdict(list)
    users = collections.defaultdict(set)
    leaves = collections.defaultdict(set)
    for row in tree.sinks:
        group = sink_group(row["pin"], row["master"], ports)
        grouped[group].append(tree.figures(row))
        leaves[group].add(row["parent"])
        for name in row["chain"]:
            users[name].add(group)
    own = collections.Counter()
    for name, groups in users.items():
        if len(groups) == 1:
            own[next(iter(groups))] += 1
    return grouped, own, leaves


def print_tree(stage, tables, before_prefix, run, before_run):
    after = Tree(f"{tables}/eco")
    grouped, own, leaves = tree_table(after, port_registers(f"{tables}/eco"))
    before = None
    if before_prefix:
        before = Tree(before_prefix)
        before_grouped, _, before_leaves = tree_table(before, port_registers(before_prefix))
    print(f"4 The clk tree by sink group ({run}, eco 6_final, slow corner, no derate)\n")
    rows = []
    for group in GROUPS + ["all flops"]:
        if group == "all flops":
            figures = [f for name in GROUPS[:4] for f in grouped.get(name, [])]
            cells = f"{len(after.cells) - 1:,}"
            leaf = f"{len({r['parent'] for r in after.sinks}):,}"
        else:
            figures = grouped.get(group, [])
            cells = f"{own[group]:,}"
            leaf = f"{len(leaves[group]):,}"
        levels = [f["levels"] for f in figures]
        row = [group, f"{len(figures):,}", f"{min(levels, default=0)} to {max(levels, default=0)}",
               leaf, cells, *stats([f["arrival"] for f in figures])]
        if before:
            if group == "all flops":
                earlier = [f for name in GROUPS[:4] for f in before_grouped.get(name, [])]
            else:
                earlier = before_grouped.get(group, [])
            levels = [f["levels"] for f in earlier]
            row += [f"{len(earlier):,}", f"{min(levels, default=0)} to {max(levels, default=0)}" if earlier else "",
                    stats([f["arrival"] for f in earlier])[1]]
        rows.append(row)
    header = ["sink group", "sinks", "levels", "leaf cells", "own cells", "min ns", "mean ns", "max ns"]
    if before:
        header += [f"sinks {before_run}", f"levels {before_run}", f"mean {before_run}"]
    print(table(header, rows))
    print()

    if not before:
        return
    # Where the insertion delay of the flops grows
    flops = [f for group in GROUPS[:4] for f in grouped.get(group, [])]
    earlier_flops = [f for group in GROUPS[:4] for f in before_grouped.get(group, [])]
    rows = []
    for key, label, unit in (("arrival", "insertion delay", "ns"), ("trunk", "arrival at the first branch", "ns"),
                             ("trunk_levels", "cells before the first branch", ""),
                             ("levels", "levels", ""), ("cells", "cell delay on the path", "ns"),
                             ("wires", "wire delay on the path", "ns"),
                             ("length", "path length, cell to cell", "um"),
                             ("direct", "distance from the clk pin", "um")):
        new = statistics.mean(f[key] for f in flops)
        old = statistics.mean(f[key] for f in earlier_flops)
        digits = 3 if unit == "ns" else 1
        rows.append([label + (f" ({unit})" if unit else ""), f"{old:.{digits}f}", f"{new:.{digits}f}",
                     f"{new - old:+.{digits}f}"])
    print(table(["mean over the flops", before_run, run, "change"], rows))
    print()

    # The trunk of each tree, cell by cell
    for label, tree in ((before_run, before), (run, after)):
        xs = [float(row["x_um"]) for row in tree.sinks]
        ys = [float(row["y_um"]) for row in tree.sinks]
        print(f"{label}: sinks from x {min(xs):.0f} to {max(xs):.0f} um and y {min(ys):.0f} to "
              f"{max(ys):.0f} um, centre of that box ({(min(xs) + max(xs)) / 2:.0f}, "
              f"{(min(ys) + max(ys)) / 2:.0f}), mean ({statistics.mean(xs):.0f}, {statistics.mean(ys):.0f}), "
              f"clk pin at ({float(tree.cells['clk']['x_um']):.0f}, {float(tree.cells['clk']['y_um']):.0f}) um\n")
        row = tree.sinks[0]
        trunk = tree.trunk(row)
        steps = []
        previous = tree.cells["clk"]
        for name in trunk:
            cell = tree.cells[name]
            steps.append([label, name, cell["master"].replace("sg13g2_", ""), f"{float(cell['x_um']):.0f}",
                          f"{float(cell['y_um']):.0f}", f"{float(cell['in_arrival']) - float(previous['out_arrival']):.3f}",
                          f"{float(cell['out_arrival']) - float(cell['in_arrival']):.3f}",
                          cell["fanout"]])
            previous = cell
        print(table(["build", "trunk cell", "master", "x um", "y um", "wire ns", "cell ns", "fanout"], steps))
        print()

#------------------------------------------------------------------------------
# 5 Power by group and unit
#------------------------------------------------------------------------------
def read_power(signoff):
    path = os.path.join(signoff, "power", "instances.tsv")
    if not os.path.exists(path):
        fail(f"no power table {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            fail(f"{path}: not an instance power table")
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    activity = os.path.join(signoff, "activity", "activity.tcl")
    if not os.path.exists(activity):
        fail(f"no activity file {activity}")
    return power, path, activity


class Nets:
    """Net pins in the shape that assign_units reads."""

    def __init__(self, stage):
        self.nets = {}
        for net, sinks in stage.sinks.items():
            pins = [pin.rsplit("/", 1) for pin in [stage.driver[net]] + sinks if "/" in pin]
            self.nets[net] = [(inst, pin) for inst, pin in pins]


# Registers that the layout picture leaves in its other group
MORE_UNITS = [
    (re.compile(r"^(g_tap\[\d+\]\.u_tap_memory|u_raw_buffer_\d+|u_cancel_buffer_\d+)\."), "SRAM wrappers"),
    (re.compile(r"u_reset_sync"), "reset synchronizers"),
    (re.compile(r"^[^.]+\$_"), "top-level registers"),
]


def own_unit(name):
    if SELF_TEST.search(name) and not name.startswith("u_memory_test."):
        return "memory self-test"
    for pattern, unit in MORE_UNITS:
        if pattern.search(name):
            return unit
    return None


def power_group(name, master, kind):
    if kind == "macro":
        return "SRAMs"
    if kind == "tree" or CLOCK_GATE.match(master):
        return "clock tree and gates"
    if FLOP.match(master):
        return "flops"
    if kind == "repair":
        return "logic: repair buffers"
    if kind == "hold_delay":
        return "logic: hold-delay cells"
    return "logic: other"


def print_power(stage, signoff, run):
    power, path, activity = read_power(signoff)
    missing = [name for name in stage.cells if name not in power]
    if missing:
        fail(f"{len(missing)} cells of the layout have no power figure, such as {missing[0]}")
    total = sum(entry[4] for entry in power.values())
    print(f"5 Power on the workload ({path}, activity {activity}, "
          f"{total * 1e3:.2f} mW in all; cells of {run})\n")

    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, (master, kind, *_) in stage.cells.items():
        entry = power[name]
        group = groups[power_group(name, master, kind)]
        for index in range(4):
            group[index] += entry[index + 1]
        group[4] += 1
    other = total - sum(group[3] for group in groups.values())
    order = ["clock tree and gates", "flops", "SRAMs", "logic: other", "logic: repair buffers",
             "logic: hold-delay cells"]
    rows = [[name, f"{groups[name][4]:,}", f"{groups[name][0] * 1e3:.2f}", f"{groups[name][1] * 1e3:.2f}",
             f"{groups[name][2] * 1e3:.3f}", f"{groups[name][3] * 1e3:.2f}",
             f"{100 * groups[name][3] / total:.1f}%"] for name in order]
    rows.append(["fill, decap, antenna", "", "", "", "", f"{other * 1e3:.2f}", f"{100 * other / total:.1f}%"])
    rows.append(["total", "", "", "", "", f"{total * 1e3:.2f}", "100%"])
    print(table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows))
    print()

    # Units: by name, then by the majority of net neighbors, as the layout
    # picture colors them; SRAMs by the memory that holds them
    logic = {name for name, entry in stage.cells.items() if entry[1] != "macro"}
    units, _, _ = assign_units(Nets(stage), logic)
    legend = {key: label for key, label, *_ in UNITS}
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, (master, kind, *_) in stage.cells.items():
        if kind == "macro":
            unit = re.sub(r" (\d+)$", r" \1", memory_label(name)).rsplit(" ", 1)[0] + " SRAMs"
        else:
            unit = own_unit(name) or legend[units[name]]
        by_unit[unit][power_group(name, master, kind)] += power[name][4]
    rows = []
    for unit, counter in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        row = [unit, f"{sum(counter.values()) * 1e3:.2f}"] + [f"{counter[group] * 1e3:.2f}" for group in order]
        rows.append(row)
    print(table(["unit", "mW", "clock", "flops", "SRAMs", "logic", "repair", "hold"], rows))
    print()
    return power


def print_fixes(stage, power, nets, tables, run):
    """What each fix of the plan would save, from the figures above."""
    after = Tree(f"{tables}/eco")
    fanout = collections.Counter(row["parent"] for row in after.sinks)

    def dynamic(names):
        return sum(power[name][1] + power[name][2] for name in names)

    def clocked(flops):
        """Dynamic power of the flops and their share of the leaf cells that
        clock them, by the count of sinks."""
        share = collections.Counter(row["parent"] for row in after.sinks
                                    if row["pin"].rsplit("/", 1)[0] in flops)
        leaves = sum(power[leaf][4] * count / fanout[leaf] for leaf, count in share.items())
        return dynamic(flops) + leaves, len(share)

    rows = []
    for label, pattern in (("gate the self-test flops while idle", SELF_TEST),
                           ("take the spare flops off the clock", re.compile(r"^spare_"))):
        flops = {name for name, entry in stage.cells.items()
                 if pattern.search(name) and FLOP.match(entry[0])}
        saving, leaves = clocked(flops)
        rows.append([label, f"{len(flops)} flops, share of {leaves} leaf cells", f"{saving * 1e3:.2f}"])

    for name in ("selects and enables", "resets"):
        chosen = [entry for entry in nets if entry["class"] == name]
        used = sum(entry["used"] for entry in chosen)
        excess = sum(max(0, entry["excess"]) for entry in chosen)
        pool = sum(power[b][4] for entry in chosen for b in entry["repair"])
        rows.append([f"repair of {name} down to the floor", f"{excess:,} of {used:,} buffers",
                     f"{pool * excess / used * 1e3:.2f}" if used else "0.00"])

    hold = [name for name, entry in stage.cells.items() if entry[1] == "hold_delay"]
    hold_power = sum(power[name][4] for name in hold)
    cut = max(0, len(hold) - 2000)
    rows.append(["hold-delay cells down to 2,000", f"{cut:,} of {len(hold):,} cells",
                 f"{hold_power * cut / len(hold) * 1e3:.2f}"])

    trunk = after.trunk(after.sinks[0])
    rows.append(["clk trunk, all cells before the first branch", f"{len(trunk)} cells",
                 f"{sum(power[name][4] for name in trunk) * 1e3:.2f}"])
    print(f"Estimated saving of each fix ({run}, from the power table above)\n")
    print(table(["fix", "cells", "mW"], rows))
    print()

#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of the account tables")
    parser.add_argument("--run", required=True, help="name of the run that made the build")
    parser.add_argument("--slices", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--before", help="prefix of the clk tree tables of an earlier build")
    parser.add_argument("--before-run", default="before")
    parser.add_argument("--signoff", help="sign-off run folder with the power check")
    args = parser.parse_args()

    stages = {label: Stage(f"{args.tables}/{label}.tsv", nets=label in ("grt", "eco")) for label in STAGES}
    eco = stages["eco"]
    nets = print_repair(eco, args.run)
    print_hold(eco, stages, args.tables, args.run)
    print_tree(eco, args.tables, args.before, args.run, args.before_run)
    print_congestion(stages["grt"], args.congestion, args.slices, args.run)
    if args.signoff:
        power = print_power(eco, args.signoff, args.run)
        print_fixes(eco, power, nets, args.tables, args.run)


if __name__ == "__main__":
    main()
