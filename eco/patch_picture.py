#!/usr/bin/env python3
#==============================================================================
# patch_picture.py : layout picture with the metal-only patch marked
#==============================================================================
"""Draw a patched DEF as a small PNG, the patch's wires and spare cells on top."""

import argparse
import collections
import pathlib
import re
import sys
import types

import klayout.db as db

ECO = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ECO.parent / "flow"))

from apply_patch import NEW_NET, PatchError, read_patch  # noqa: E402
from defread import Def, plain, section  # noqa: E402
from layout_picture import (OUTLINE, STRAP_MACRO, STRAP_TOP, TEXT, UNITS, Canvas,  # noqa: E402
                            assign_units, draw_floorplan, draw_legend, lef_masters,
                            logic_cells, stripes, tint)

#------------------------------------------------------------------------------
# Colors and sizes
#------------------------------------------------------------------------------
UNIT_TINT    = 0.30
STRAP_TINT   = 0.45
NEW_WIRE     = "#e00000"
BRANCH_WIRE  = "#0038c8"
USED_SPARE   = "#ff00ff"
LABEL_GROUND = "#ffffff"

# Wires are drawn this many pixels across and used spare cells grown by this
# many microns, far beyond their real size, so the picture is not to scale
# around them.
WIRE_PIXELS  = 3.0
SPARE_GROW   = 7.0

# Wires of the two DEFs are compared as boxes of DRAWN_WIDTH around their
# centre lines. A difference shorter than BRANCH_MIN on both sides is the
# end of a wire that was split where a new branch joins it, not a branch.
DRAWN_WIDTH  = 0.2
BRANCH_MIN   = 1.0

SPARE = re.compile(r"^(spare_\d+)_")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT  = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")

#------------------------------------------------------------------------------
# Routed wires
#------------------------------------------------------------------------------
def net_wires(path, names, dbu):
    """Routed shapes of the named nets as regions by layer, in picture units."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    text = section(text, "NETS")
    scale = 1.0 / (units * dbu)
    half = DRAWN_WIDTH / dbu / 2
    wires = {}
    for block in text.split(";\n"):
        name = re.search(r"-\s+(\S+)", block)
        if not name or plain(name.group(1)) not in names:
            continue
        layers = collections.defaultdict(db.Region)
        routed = block.find("+ ROUTED")
        pieces = re.split(r"\+\s*ROUTED\s|\bNEW\s", block[routed:])[1:] if routed >= 0 else []
        for piece in pieces:
            layer = piece.split()[0]
            rect = RECT.search(piece)
            if rect:
                x, y, left, bottom, right, top = (int(value) for value in rect.groups())
                box = db.Box(round((x + left) * scale), round((y + bottom) * scale),
                             round((x + right) * scale), round((y + top) * scale))
                layers[layer].insert(box)
                continue
            points = []
            for x, y in POINT.findall(piece):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(points) == 1:
                x, y = points[0]
                layers[layer].insert(db.Box(round(x * scale - half), round(y * scale - half),
                                            round(x * scale + half), round(y * scale + half)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                left, right = sorted((x0 * scale, x1 * scale))
                bottom, top = sorted((y0 * scale, y1 * scale))
                layers[layer].insert(db.Box(round(left - half), round(bottom - half),
                                            round(right + half), round(top + half)))
        wires[plain(name.group(1))] = {layer: region.merged() for layer, region in layers.items()}
    return wires


def flatten(layers):
    region = db.Region()
    for shapes in layers.values():
        region += shapes
    return region.merged()


def length(layers, dbu):
    """Wire length in microns, from the drawn area."""
    return sum(region.area() for region in layers.values()) * dbu * dbu / DRAWN_WIDTH


def new_branches(after, before, dbu):
    """Shapes of each net present after the patch and not before it."""
    minimum = BRANCH_MIN / dbu
    branches = {}
    for net, layers in after.items():
        added = collections.defaultdict(db.Region)
        for layer, region in layers.items():
            rest = region - before.get(net, {}).get(layer, db.Region())
            for polygon in rest.each():
                box = polygon.bbox()
                if max(box.width(), box.height()) >= minimum:
                    added[layer].insert(polygon)
        branches[net] = dict(added)
    return branches

#------------------------------------------------------------------------------
# Labels
#------------------------------------------------------------------------------
def label(canvas, ground, shapes, string, box, height, right_limit):
    """Group name beside its marker on a white ground, left of it at the east edge."""
    text = canvas.font.text(string, canvas.layout.dbu, height)
    width = text.bbox().width() * canvas.layout.dbu
    pad = 0.2 * height
    x = box.right + 2 * pad
    if x + width + pad > right_limit:
        x = box.left - 2 * pad - width
    y = box.center().y
    ground.insert(db.DBox(x - pad, y - height / 2 - pad, x + width + pad, y + height / 2 + pad))
    canvas.text(shapes, string, x, y, height)

#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="patched DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", required=True, help="connection list of the ECO")
    parser.add_argument("--before", help="DEF before the patch, for the new branches of reused nets")
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--oversampling", type=int, default=2)
    args = parser.parse_args()

    try:
        rows = read_patch(args.patch)
    except PatchError as error:
        sys.exit(f"FAIL {error}")
    new_nets = sorted({net for _, _, net in rows if NEW_NET.match(net)})
    reused_nets = sorted({net for _, _, net in rows if not NEW_NET.match(net)})
    spares = sorted({instance for instance, _, _ in rows if SPARE.match(instance)})

    masters = lef_masters(args.lef)
    design = Def(args.def_path)
    cells = logic_cells(design, masters)
    # The vote leaves the spare pins out, so the logic that the patch joins
    # to a group keeps the unit of its other neighbors
    logic_nets = {net: [pin for pin in pins if not SPARE.match(pin[0])]
                  for net, pins in design.nets.items()}
    units, named, inferred = assign_units(types.SimpleNamespace(nets=logic_nets), cells)
    counts = collections.Counter(units.values())

    missing = [name for name in spares if design.components.get(name, {}).get("x") is None]
    if missing:
        sys.exit(f"FAIL spare cells of the patch not placed in {args.def_path}: {' '.join(missing)}")

    canvas = Canvas()
    dbu = canvas.layout.dbu
    labels = draw_floorplan(canvas, design, masters, units, args.def_path,
                            cell_tint=UNIT_TINT, straps=False)

    # Straps, toned down with the cells
    straps = stripes(args.def_path, {"Metal5", "TopMetal1"}, design.units)
    for layer, color in (("Metal5", STRAP_MACRO), ("TopMetal1", STRAP_TOP)):
        shapes = canvas.layer(tint(color, STRAP_TINT), thin=True)
        for box in straps.get(layer, []):
            shapes.insert(box)

    # Wires of the patch
    after = net_wires(args.def_path, set(new_nets) | set(reused_nets), dbu)
    unrouted = [net for net in new_nets if not after.get(net)]
    if unrouted:
        sys.exit(f"FAIL nets of the patch without wires in {args.def_path}: {' '.join(unrouted)}")
    branches = {}
    if args.before:
        before = net_wires(args.before, set(reused_nets), dbu)
        branches = new_branches({net: after.get(net, {}) for net in reused_nets}, before, dbu)

    die_left, die_bottom, die_right, die_top = design.die
    margin = 24.0
    pixel = (die_right - die_left + 2 * margin) / args.width
    grow = round(WIRE_PIXELS * pixel / 2 / dbu)
    if branches:
        shapes = canvas.layer(BRANCH_WIRE, above=True)
        for net in reused_nets:
            shapes.insert(flatten(branches[net]).sized(grow))
    shapes = canvas.layer(NEW_WIRE, above=True)
    for net in new_nets:
        shapes.insert(flatten(after[net]).sized(grow))

    # Used spare cells and their groups
    groups = collections.defaultdict(list)
    for name in spares:
        groups[SPARE.match(name).group(1)].append(name)
    markers = canvas.layer(USED_SPARE, OUTLINE, above=True)
    ground = canvas.layer(LABEL_GROUND, OUTLINE, above=True)
    names = canvas.layer(TEXT, above=True)
    for group, members in sorted(groups.items()):
        region = db.Region()
        for name in members:
            entry = design.components[name]
            region.insert(db.DBox(entry["x"], entry["y"],
                                  entry["x"] + masters[entry["master"]]["width"],
                                  entry["y"] + masters[entry["master"]]["height"]).to_itype(dbu))
        region = region.sized(round(SPARE_GROW / dbu)).merged()
        markers.insert(region)
        label(canvas, ground, names, f"{group.upper()} ({len(members)})",
              region.bbox().to_dtype(dbu), 16.0, die_right)

    # Legend
    branch_count = sum(1 for net in reused_nets if branches.get(net))
    patch_entries = [(f"NEW NETS ECO_* ({len(new_nets)})", NEW_WIRE, NEW_WIRE)]
    if branches:
        patch_entries.append((f"NEW BRANCHES OF RELEASE 1.2 NETS ({branch_count})", BRANCH_WIRE, BRANCH_WIRE))
    patch_entries.append((f"USED SPARE CELLS ({len(spares)} IN {len(groups)} GROUPS)", USED_SPARE, OUTLINE))
    unit_entries = [(f"{legend.upper()} ({counts[key]:,})", tint(color, UNIT_TINT), tint(color, UNIT_TINT))
                    for key, legend, color, _ in UNITS]
    for legend, color in (("TOPMETAL1 STRAPS", STRAP_TOP), ("METAL5 STRAPS", STRAP_MACRO)):
        unit_entries.append((legend, tint(color, STRAP_TINT), tint(color, STRAP_TINT)))
    top = die_bottom - margin - 30.0
    column = (die_right - die_left) / 4
    bottom = draw_legend(canvas, labels, patch_entries, die_left, top, 4, column)
    bottom = draw_legend(canvas, labels, unit_entries, die_left, bottom - 10.0, 4, column)
    lines = [
        f"WIRES DRAWN {WIRE_PIXELS:.0f} PIXELS WIDE AND USED SPARE CELLS GROWN BY {SPARE_GROW:.0f} UM, "
        f"OTHER CELLS AND STRAPS TONED DOWN",
        f"UNIT FROM THE NAME FOR {named:,} CELLS, FROM NET NEIGHBORS FOR {inferred:,}",
    ]
    for line in lines:
        canvas.text(labels, line, die_left, bottom - 6.0, 18.0)
        bottom -= 28.0
    if args.title:
        canvas.text(labels, args.title.upper(), die_left, die_top + margin + 12.0, 22.0)
        die_top += margin + 30.0

    area = db.DBox(die_left - margin, bottom - margin, die_right + margin, die_top + margin)
    height = canvas.save(args.png, area, args.width, args.oversampling)

    # Summary
    print(f"{args.png}: {args.width} x {height} px")
    print(f"new nets {len(new_nets)}, wire {sum(length(after[net], dbu) for net in new_nets):,.0f} um")
    for net in new_nets:
        print(f"  {net:<40} {length(after[net], dbu):>8,.0f} um")
    if args.before:
        print(f"release 1.2 nets reused {len(reused_nets)}, with a new branch {branch_count}")
        for net in reused_nets:
            print(f"  {net:<40} {length(branches.get(net, {}), dbu):>8,.0f} um new")
    print(f"used spare cells {len(spares)} in {len(groups)} groups")
    for group, members in sorted(groups.items()):
        print(f"  {group:<10} {len(members):>3}")


if __name__ == "__main__":
    main()
