#!/usr/bin/env python3
#==============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
#==============================================================================
"""Placed design and flow settings against the floorplan and scan targets."""

import argparse
import os
import re
import sys

from defread import Def, lef_macros

# The core was sized for 54% at the first freeze and is fixed since, so a
# later netlist may fill it a little more. Beyond 56% the outline must be
# derived again.
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.5
UTILIZATION_GROWTH = 2.0
CORE = (2001.6, 1247.4)
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
CHANNEL = 40.0
COLUMN_CHANNEL = 110.0
SEAM = 2.0
KEEP_OUT = 10.0
CLK_CHAINS = 7
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
GRID_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}

MACRO_ORIENT = {
    "u_raw_buffer_0": "MX", "u_raw_buffer_1": "MX",
    "u_cancel_buffer_0": "R0", "u_cancel_buffer_1": "R0",
    "g_tap[0].u_tap_memory": "MX", "g_tap[1].u_tap_memory": "MX",
    "g_tap[2].u_tap_memory": "R0",
}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


NORTH = (bus("s_samp_data", 64) + ["s_samp_valid", "s_samp_ready"]
         + bus("m_sym_i", 10) + bus("m_sym_q", 10) + bus("m_sym_code", 4)
         + ["m_sym_valid", "m_sym_ready"])
WEST = set(bus("s_axi_awaddr", 12) + bus("s_axi_wdata", 32) + bus("s_axi_wstrb", 4)
           + bus("s_axi_bresp", 2) + bus("s_axi_araddr", 12) + bus("s_axi_rdata", 32)
           + bus("s_axi_rresp", 2)
           + ["s_axi_awvalid", "s_axi_awready", "s_axi_wvalid", "s_axi_wready",
              "s_axi_bvalid", "s_axi_bready", "s_axi_arvalid", "s_axi_arready",
              "s_axi_rvalid", "s_axi_rready", "clk", "ctl_clk", "rst_n", "ctl_rst_n"])
SOUTH = set(bus("scan_in", 8) + bus("scan_out", 8) + ["scan_en", "scan_mode"])


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1


def make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(box, blockages):
    """Share of a box that hard blockages cover, by sampling a fine grid."""
    steps = 20
    hits = 0
    for i in range(steps):
        for j in range(steps):
            x = box[0] + (i + 0.5) * (box[2] - box[0]) / steps
            y = box[1] + (j + 0.5) * (box[3] - box[1]) / steps
            if any(b["box"][0] <= x <= b["box"][2] and b["box"][1] <= y <= b["box"][3]
                   for b in blockages if not b["soft"]):
                hits += 1
    return hits / (steps * steps)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--cells", required=True, help="cell count of the first synthesis")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    library = lef_macros([os.path.join(platform, "sg13g2_stdcell.lef"),
                          os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
                          os.path.join(sram, "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")])
    layout = Def(args.def_file)
    settings = make_settings(args.config)
    report = Report()

    # Outline and utilization
    core = (min(r[1] for r in layout.rows), min(r[2] for r in layout.rows),
            max(r[1] + r[4] for r in layout.rows), max(r[2] for r in layout.rows) + 3.78)
    width, height = core[2] - core[0], core[3] - core[1]
    with open(args.cells) as handle:
        counts = dict(line.split() for line in handle if line.strip())
    # The spare cells join the netlist in the layout, so their area is taken
    # from the placed design
    spare_area = sum(library[c["master"]]["width"] * library[c["master"]]["height"]
                     for name, c in layout.components.items() if name.startswith("spare_"))
    used = float(counts["cell_area_um2"]) + float(counts["macro_area_um2"]) + spare_area
    utilization = 100.0 * used / (width * height)
    report.check(abs(width - CORE[0]) < 0.01 and abs(height - CORE[1]) < 0.01,
                 f"core {width:.1f} x {height:.1f} um (frozen {CORE[0]} x {CORE[1]} um)")
    report.check(UTILIZATION - UTILIZATION_TOLERANCE <= utilization <= UTILIZATION + UTILIZATION_GROWTH,
                 f"utilization at synthesis with {spare_area:.0f} um2 of spare cells {utilization:.2f}% (sized for {UTILIZATION}%, "
                 f"{UTILIZATION + UTILIZATION_GROWTH}% at most)")
    report.check(width > height and abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"outline {width / height:.3f}:1 with the long side north (target {ASPECT}:1)")

    # Macros
    boxes = {}
    for name, component in layout.components.items():
        master = library.get(component["master"])
        if not component["master"].startswith("RM_IHPSG13_"):
            continue
        owner = next((key for key in MACRO_ORIENT if name.startswith(key + ".")), None)
        report.check(owner is not None, f"macro {name} belongs to a known owner")
        if owner is None:
            continue
        boxes[owner] = (component["x"], component["y"],
                        component["x"] + master["width"], component["y"] + master["height"])
        wanted = {"MX": "FS", "R0": "N"}[MACRO_ORIENT[owner]]
        report.check(component["orient"] in (MACRO_ORIENT[owner], wanted),
                     f"{owner} orientation {component['orient']}, wanted {wanted} (pins {'north' if wanted == 'FS' else 'south'})")
        report.check(component["status"] in ("FIXED", "FIRM", "PLACED") and
                     boxes[owner][0] >= core[0] - 1e-3 and boxes[owner][2] <= core[2] + 1e-3 and
                     boxes[owner][1] >= core[1] - 1e-3 and boxes[owner][3] <= core[3] + 1e-3,
                     f"{owner} placed inside the core")
    report.check(sorted(boxes) == sorted(MACRO_ORIENT), f"{len(boxes)} of {len(MACRO_ORIENT)} SRAMs found")
    if sorted(boxes) == sorted(MACRO_ORIENT):
        raw0, raw1 = boxes["u_raw_buffer_0"], boxes["u_raw_buffer_1"]
        can0, can1 = boxes["u_cancel_buffer_0"], boxes["u_cancel_buffer_1"]
        tap0, tap1, tap2 = boxes["g_tap[0].u_tap_memory"], boxes["g_tap[1].u_tap_memory"], boxes["g_tap[2].u_tap_memory"]
        report.check(abs(raw0[1] - can0[3] - SEAM) < 0.01 and abs(raw1[1] - can1[3] - SEAM) < 0.01
                     and abs(raw0[0] - can0[0]) < 0.01 and abs(raw1[0] - can1[0]) < 0.01,
                     f"cancelled buffers {SEAM} um below the raw buffers")
        report.check(core[2] - raw1[2] < 0.5 and raw1[0] - raw0[2] >= COLUMN_CHANNEL - 0.5,
                     f"buffer columns in the east, {raw1[0] - raw0[2]:.1f} um apart (at least {COLUMN_CHANNEL})")
        report.check(abs(tap0[1] - core[1]) < 0.01 and abs(tap1[1] - core[1]) < 0.01,
                     "tap memories 0 and 1 on the south edge")
        report.check(tap1[0] - tap0[2] >= CHANNEL - 0.5, f"tap memories 0 and 1 {tap1[0] - tap0[2]:.1f} um apart")
        report.check(can0[1] - tap2[3] >= CHANNEL - 0.5, f"tap memory 2 {can0[1] - tap2[3]:.1f} um below the cancelled buffers")
        names = sorted(boxes)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                a, b = boxes[first], boxes[second]
                gap_x = max(b[0] - a[2], a[0] - b[2])
                gap_y = max(b[1] - a[3], a[1] - b[3])
                stacked = abs(gap_y - SEAM) < 0.01 and gap_x < 0
                if not stacked:
                    report.check(max(gap_x, gap_y) >= CHANNEL - 0.5,
                                 f"channel {max(gap_x, gap_y):.1f} um between {first} and {second}")

        # Keep-outs: hard on every edge without pins, none at the pin edge
        for owner, box in sorted(boxes.items()):
            pins_north = MACRO_ORIENT[owner] == "MX"
            strips = {
                "west": (box[0] - KEEP_OUT, box[1], box[0], box[3]),
                "east": (box[2], box[1], box[2] + KEEP_OUT, box[3]),
                "south" if pins_north else "north":
                    (box[0], box[1] - KEEP_OUT, box[2], box[1]) if pins_north else (box[0], box[3], box[2], box[3] + KEEP_OUT),
            }
            for side, strip in strips.items():
                inside = (max(strip[0], core[0]), max(strip[1], core[1]), min(strip[2], core[2]), min(strip[3], core[3]))
                if inside[2] - inside[0] < 0.5 or inside[3] - inside[1] < 0.5:
                    continue
                blocked = any(box_other != box and overlap(inside, box_other) for box_other in boxes.values())
                share = covered(inside, layout.blockages)
                report.check(share > 0.99 or blocked, f"{owner} keep-out on its {side} edge ({share * 100:.0f}% blocked)")
            pin_strip = (box[0], box[3], box[2], box[3] + KEEP_OUT) if pins_north else (box[0], box[1] - KEEP_OUT, box[2], box[1])
            report.check(covered(pin_strip, layout.blockages) < 0.01, f"{owner} pin edge open for hold cells")
        report.check(any(b["soft"] for b in layout.blockages), "soft blockages over the channel mouths")

    # Pins
    die = layout.die
    sides = {"north": [], "south": [], "east": [], "west": []}
    for name, pin in layout.pins.items():
        if pin["x"] is None:
            report.check(False, f"pin {name} is placed")
            continue
        if name in ("VDD", "VSS"):
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        sides[side].append((pin["x"] if side in ("north", "south") else pin["y"], name))
        if pin["layer"] not in SIGNAL_LAYERS:
            report.check(False, f"pin {name} on {pin['layer']}")
    north = [name for _, name in sorted(sides["north"])]
    report.check(north == NORTH, f"north pins in receive spine order ({len(north)} of {len(NORTH)})")
    if north != NORTH:
        first = next((i for i, (a, b) in enumerate(zip(north, NORTH)) if a != b), min(len(north), len(NORTH)))
        print(f"      first difference at position {first}: {north[first:first + 3]} against {NORTH[first:first + 3]}")
    report.check({name for _, name in sides["west"]} == WEST, f"west pins: control port, clocks and resets ({len(sides['west'])})")
    report.check({name for _, name in sides["south"]} == SOUTH, f"south pins: scan ({len(sides['south'])})")
    report.check(not sides["east"], f"no pins on the east edge ({len(sides['east'])})")
    report.check(all(pin["layer"] in SIGNAL_LAYERS for name, pin in layout.pins.items() if name not in ("VDD", "VSS")),
                 "signal pins on Metal1 to Metal5")
    for supply in ("VDD", "VSS"):
        report.check(layout.pins.get(supply, {}).get("layer") == SUPPLY_LAYER, f"supply pin {supply} on {SUPPLY_LAYER}")

    # Routing layers
    report.check(settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "Metal5",
                 f"signal routing {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    report.check(layout.special_layers <= GRID_LAYERS and "TopMetal2" not in layout.special_layers,
                 f"grid layers {', '.join(sorted(layout.special_layers))}, TopMetal2 unused")

    # Scan chains
    pin_of = {}
    drivers = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pin_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = library.get(layout.components.get(inst, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)

    def clock_port(inst):
        net = pin_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in layout.nets[net] if owner == "PIN"]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if driver is None:
                return None
            net = pin_of.get((driver[0], "CLK"), pin_of.get((driver[0], "A")))
        return None

    scan_flops = {name for name, c in layout.components.items() if c["master"].startswith("sg13g2_sdf")}

    # Readers of a net, looking through the buffers, delay cells and
    # inverters that repair put on long wires and for hold. A reader behind
    # an odd number of inverters would take the data inverted and is not one.
    def scan_readers(net):
        found, ports, pending, visited = [], [], [(net, 0)], set()
        while pending:
            current, parity = pending.pop()
            if current in visited or current not in layout.nets:
                continue
            visited.add(current)
            for inst, pin in layout.nets[current]:
                if inst == "PIN":
                    if not parity:
                        ports.append(pin)
                elif pin == "SCD":
                    if not parity:
                        found.append(inst)
                elif pin == "A" and layout.components[inst]["master"].startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    pending.append((pin_of.get((inst, "X")), parity))
                elif pin == "A" and layout.components[inst]["master"].startswith("sg13g2_inv"):
                    pending.append((pin_of.get((inst, "Y")), 1 - parity))
        return found, ports

    seen = set()
    lengths = []
    for chain in range(CLK_CHAINS + 1):
        net = pin_of.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        ends = False
        while net is not None:
            found, ports = scan_readers(net)
            if f"scan_out[{chain}]" in ports:
                ends = not found
                break
            if len(found) != 1 or found[0] in seen:
                break
            seen.add(found[0])
            flops.append(found[0])
            net = pin_of.get((found[0], "Q"))
        clocks = {clock_port(flop) for flop in flops}
        wanted = {"clk"} if chain < CLK_CHAINS else {"ctl_clk"}
        report.check(bool(flops) and ends and clocks == wanted,
                     f"scan chain {chain}: {len(flops)} flops from scan_in to scan_out on {', '.join(sorted(str(c) for c in clocks))}")
        if chain < CLK_CHAINS:
            lengths.append(len(flops))
        synchronizers = [flop for flop in flops if "u_reset_sync_" in flop or ".u_sync_" in flop]
        if synchronizers:
            report.check(False, f"scan chain {chain} runs through synchronizer {synchronizers[0]}")
    report.check(seen == scan_flops, f"every scan flop in one chain ({len(seen)} of {len(scan_flops)})")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"clk chains balanced ({min(lengths)} to {max(lengths)} flops)")

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
