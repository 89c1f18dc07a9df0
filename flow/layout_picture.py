#!/usr/bin/env python3
#==============================================================================
# layout_picture.py : layout picture with cells colored by unit
#==============================================================================
"""Draw a DEF as a small PNG: outline, SRAMs, cells by unit, supply straps."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

from defread import Def, section

#------------------------------------------------------------------------------
# Units and colors
#------------------------------------------------------------------------------
# Name patterns are matched against the instance name with the DEF escapes
# removed. The order is the order of the legend.
UNITS = [
    ("lanes",           "lanes 0 to 5",       "#2f6bd0", r"g_lane\[\d+\]\."),
    ("sample_window",   "sample window",      "#f08a1c", r"u_sample_window\."),
    ("frame_sequencer", "frame sequencer",    "#2ca02c", r"u_frame_sequencer\."),
    ("despreader",      "despreader",         "#d62728", r"u_despreader\."),
    ("cancel_unit",     "cancel unit",        "#8e5fc7", r"u_cancel_unit\."),
    ("lane_reduce",     "lane reduction",     "#8c564b", r"u_lane_reduce\."),
    ("lms_error",       "LMS error",          "#e35fbf", r"u_lms_error\."),
    ("axi_regs",        "AXI registers",      "#a8a81a", r"u_axi_regs\."),
    ("sample_port",     "sample port",        "#14b5c8", r"u_sample_port\."),
    ("symbol_fifo",     "symbol FIFO",        "#005f5f", r"u_symbol_fifo\."),
    ("code_generator",  "code generators",    "#f5c400", r"u_code_generator\w*\."),
    ("tap_service",     "tap service",        "#7fd46a", r"u_tap_service\."),
    ("memory_test",     "memory self-test",   "#1a1a8c", r"u_memory_test\."),
    ("clock",           "clock tree",         "#000000", r"clk(buf|load)"),
    ("spares",          "spare cells",        "#ff00ff", r"spare_\d+_"),
    ("other",           "other",              "#b8b8b8", None),
]

MACRO_NAMES = [
    (r"u_raw_buffer_(\d+)\.",    "RAW BUFFER {}"),
    (r"u_cancel_buffer_(\d+)\.", "CANCELLED BUFFER {}"),
    (r"g_tap\[(\d+)\]\.",        "TAP MEMORY {}"),
]

BACKGROUND   = "#ffffff"
OUTLINE      = "#202020"
CORE_LINE    = "#808080"
MACRO_FILL   = "#e8e4d8"
MACRO_FRAME  = "#303030"
STRAP_TOP    = "#c8974a"
STRAP_MACRO  = "#a4a4cc"
TEXT         = "#000000"
GATE_COLOR   = "#39ff14"

# Clock gates, drawn grown like the spare cells when asked for
GATE_PREFIX  = "sg13g2_slgcp"

# A spare group is about 20 um wide, a dozen pixels in the picture, so its
# cells are drawn grown by this much, framed and above the SRAMs
SPARE_GROW   = 4.0

# A net with more pins than this is a reset, scan enable or select tree and
# says little about which unit a cell belongs to.
VOTE_FANOUT = 24
VOTE_ROUNDS = 30

#------------------------------------------------------------------------------
# LEF and DEF
#------------------------------------------------------------------------------
def lef_masters(paths):
    """Class and size of every macro of the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            if not size or not kind:
                sys.exit(f"LEF macro {match.group(1)} in {path} has no SIZE or CLASS")
            masters[match.group(1)] = {
                "class": kind.group(1), "subclass": kind.group(2) or "",
                "width": float(size.group(1)), "height": float(size.group(2)),
            }
    return masters


def placed_box(entry, master):
    width, height = master["width"], master["height"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def stripes(path, layers, units):
    """Wire segments of the special nets on the given layers, as boxes."""
    with open(path) as handle:
        text = section(handle.read(), "SPECIALNETS")
    segment = re.compile(
        r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    boxes = collections.defaultdict(list)
    for layer, width, x0, y0, x1, y1 in segment.findall(text):
        if layer not in layers or int(width) == 0:
            continue
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        half = int(width) / 2
        left, right = sorted((int(x0), int(x1)))
        bottom, top = sorted((int(y0), int(y1)))
        if left == right:
            box = (left - half, bottom, right + half, top)
        else:
            box = (left, bottom - half, right, top + half)
        boxes[layer].append(db.DBox(*(value / units for value in box)))
    return boxes


def core_box(design, row_height):
    left = min(row[1] for row in design.rows)
    bottom = min(row[2] for row in design.rows)
    right = max(row[1] + row[4] for row in design.rows)
    top = max(row[2] for row in design.rows) + row_height
    return db.DBox(left, bottom, right, top)

#------------------------------------------------------------------------------
# Cells by unit
#------------------------------------------------------------------------------
def seed_unit(name):
    """Unit of a cell from its name, or None where synthesis left no trace."""
    for key, _, _, pattern in UNITS:
        if pattern and re.match(pattern, name):
            return key
    if "." in name or "$" in name:
        return "other"
    return None


def assign_units(design, cells):
    """Units of all logic cells: by name, then by majority of net neighbors.

    Synthesis flattens the block, so only registers and a few kept cells
    carry their unit in the name. Every other cell takes the unit that most
    of its neighbors on small nets have, repeated until nothing changes.
    """
    units = {name: seed_unit(name) for name in cells}
    named = sum(1 for unit in units.values() if unit)

    neighbors = collections.defaultdict(list)
    for net, pins in design.nets.items():
        members = [inst for inst, _ in pins if inst in cells]
        if len(members) < 2 or len(members) > VOTE_FANOUT or net.startswith("clknet"):
            continue
        for inst in members:
            neighbors[inst].append(members)

    order = {key: index for index, (key, *_) in enumerate(UNITS)}
    for _ in range(VOTE_ROUNDS):
        updates = {}
        for name, unit in units.items():
            if unit:
                continue
            votes = collections.Counter()
            for members in neighbors[name]:
                for other in members:
                    vote = units[other]
                    if other != name and vote and vote != "clock":
                        votes[vote] += 1
            if votes:
                updates[name] = min(votes, key=lambda key: (-votes[key], order[key]))
        if not updates:
            break
        units.update(updates)

    inferred = sum(1 for unit in units.values() if unit) - named
    for name, unit in units.items():
        if not unit:
            units[name] = "other"
    return units, named, inferred

#------------------------------------------------------------------------------
# Drawing
#------------------------------------------------------------------------------
class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        self.thin = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, solid=True, width=1, above=False, thin=False):
        """Shapes of a new layer, drawn over the earlier ones, or over all if above.

        The boxes of a thin layer become lines of one pixel when saved.
        """
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((above, index, fill, frame or fill, solid, width))
        if thin:
            self.thin.append(index)
        return self.top.shapes(index)

    def snap_thin(self, area, pixel):
        """Thin boxes to one pixel across, on the pixel grid of the image.

        A line that falls between two pixels is blended into both and
        drawn as a blurred band of two.
        """
        for index in self.thin:
            shapes = self.top.shapes(index)
            boxes = [shape.dbox for shape in shapes.each()]
            shapes.clear()
            for box in boxes:
                if box.width() < box.height():
                    left = area.left + pixel * int((box.center().x - area.left) / pixel)
                    shapes.insert(db.DBox(left + 0.05 * pixel, box.bottom, left + 0.95 * pixel, box.top))
                else:
                    top = area.top - pixel * int((area.top - box.center().y) / pixel)
                    shapes.insert(db.DBox(box.left, top - 0.95 * pixel, box.right, top - 0.05 * pixel))

    def text(self, shapes, string, x, y, height, anchor="left"):
        region = self.font.text(string, self.layout.dbu, height)
        box = region.bbox()
        dx = {"left": -box.left, "center": -box.center().x}[anchor]
        dy = -box.center().y
        shapes.insert(region.moved(int(dx + x / self.layout.dbu), int(dy + y / self.layout.dbu)))

    def save(self, path, area, width, oversampling):
        pixel = area.width() / width
        height = round(area.height() / pixel)
        area = db.DBox(area.left, area.top - height * pixel, area.right, area.top)
        self.snap_thin(area, pixel)

        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        view.max_hier()
        for _, index, fill, frame, solid, line in sorted(self.styles, key=lambda style: style[:2]):
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = 0
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 0 if solid else 1
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(path, width, height, 1, oversampling, 0, area, False)
        return height


def draw_floorplan(canvas, design, masters, units, def_path, cell_tint=1.0, straps=True,
                   mark_gates=False):
    """Outline, cells by unit, SRAMs with labels and the supply straps."""
    die = db.DBox(*design.die)
    canvas.layer(BACKGROUND, OUTLINE, solid=False, width=2).insert(die)
    row_height = min(master["height"] for master in masters.values() if master["class"] == "CORE")
    canvas.layer(BACKGROUND, CORE_LINE, solid=False).insert(core_box(design, row_height))

    dbu = canvas.layout.dbu
    boxes = stripes(def_path, {"Metal5", "TopMetal1"}, design.units) if straps else {}

    regions = {key: db.Region() for key, *_ in UNITS}
    gates = db.Region()
    macros = []
    for name, entry in design.components.items():
        master = masters.get(entry["master"])
        if master is None:
            sys.exit(f"master {entry['master']} of {name} is in no LEF file")
        if entry["x"] is None:
            continue
        if master["class"] == "BLOCK":
            macros.append((name, placed_box(entry, master)))
        elif name in units:
            regions[units[name]].insert(placed_box(entry, master).to_itype(dbu))
        if entry["master"].startswith(GATE_PREFIX):
            gates.insert(placed_box(entry, master).to_itype(dbu))

    for key, _, color, _ in UNITS:
        if key != "spares":
            canvas.layer(tint(color, cell_tint)).insert(regions[key].merged())

    macro_shapes = canvas.layer(MACRO_FILL, MACRO_FRAME)
    for _, box in macros:
        macro_shapes.insert(box)
    for layer, color in (("Metal5", STRAP_MACRO), ("TopMetal1", STRAP_TOP)):
        shapes = canvas.layer(color, thin=True)
        for box in boxes.get(layer, []):
            shapes.insert(box)

    spare_color = tint(next(color for key, _, color, _ in UNITS if key == "spares"), cell_tint)
    grow = round(SPARE_GROW / dbu)
    canvas.layer(spare_color, OUTLINE, above=True).insert(regions["spares"].sized(grow).merged())
    if mark_gates:
        canvas.layer(GATE_COLOR, OUTLINE, above=True).insert(gates.sized(grow).merged())

    labels = canvas.layer(TEXT, above=True)
    for name, box in macros:
        canvas.text(labels, macro_label(name), box.center().x, box.center().y,
                    min(26.0, box.height() * 0.42), anchor="center")
    return labels


def macro_label(name):
    for pattern, label in MACRO_NAMES:
        match = re.match(pattern, name)
        if match:
            return label.format(match.group(1))
    return name.upper()


def tint(color, amount):
    """Color mixed with white; amount 1 keeps it, 0 gives white."""
    channels = [int(color[index:index + 2], 16) for index in (1, 3, 5)]
    mixed = [round(255 - (255 - value) * amount) for value in channels]
    return "#" + "".join(f"{value:02x}" for value in mixed)


def draw_legend(canvas, labels, entries, left, top, columns, column_width,
                row_height=34.0, text_height=20.0):
    """Swatch and text for each entry, row by row from the top left."""
    for index, (string, fill, frame) in enumerate(entries):
        row, column = divmod(index, columns)
        x = left + column * column_width
        y = top - row * row_height
        swatch = db.DBox(x, y - text_height / 2 - 2, x + 1.6 * text_height, y + text_height / 2 + 2)
        canvas.layer(fill, frame or OUTLINE).insert(swatch)
        canvas.text(labels, string, x + 2.2 * text_height, y, text_height)
    rows = (len(entries) + columns - 1) // columns
    return top - rows * row_height


def logic_cells(design, masters):
    """Placed standard cells, without fill, decap and antenna cells."""
    cells = set()
    for name, entry in design.components.items():
        master = masters.get(entry["master"])
        if master and master["class"] == "CORE" and master["subclass"] == "":
            cells.add(name)
    return cells

#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--oversampling", type=int, default=2)
    parser.add_argument("--gates", action="store_true", help="mark the clock gates")
    args = parser.parse_args()

    masters = lef_masters(args.lef)
    design = Def(args.def_path)
    cells = logic_cells(design, masters)
    units, named, inferred = assign_units(design, cells)
    counts = collections.Counter(units.values())

    canvas = Canvas()
    labels = draw_floorplan(canvas, design, masters, units, args.def_path, mark_gates=args.gates)

    # Legend
    die_left, die_bottom, die_right, die_top = design.die
    entries = [(f"{legend.upper()} ({counts[key]:,})", color, color)
               for key, legend, color, _ in UNITS]
    if args.gates:
        gate_count = sum(1 for entry in design.components.values() if entry["master"].startswith(GATE_PREFIX))
        entries.append((f"CLOCK GATES ({gate_count:,})", GATE_COLOR, GATE_COLOR))
    entries.append(("TOPMETAL1 STRAPS", STRAP_TOP, STRAP_TOP))
    entries.append(("METAL5 STRAPS", STRAP_MACRO, STRAP_MACRO))
    margin = 24.0
    top = die_bottom - margin - 30.0
    bottom = draw_legend(canvas, labels, entries, die_left, top, 4, (die_right - die_left) / 4)
    note = f"UNIT FROM THE NAME FOR {named:,} CELLS, FROM NET NEIGHBORS FOR {inferred:,}"
    if len(cells) > named + inferred:
        note += f", NONE FOR {len(cells) - named - inferred:,}"
    canvas.text(labels, note, die_left, bottom - 6.0, 18.0)
    bottom -= 30.0
    if args.title:
        canvas.text(labels, args.title.upper(), die_left, die_top + margin + 12.0, 22.0)
        die_top += margin + 30.0

    area = db.DBox(die_left - margin, bottom - margin, die_right + margin, die_top + margin)
    height = canvas.save(args.png, area, args.width, args.oversampling)

    print(f"{args.png}: {args.width} x {height} px, {len(cells):,} cells")
    print(f"cells by name {named:,}, by net neighbors {inferred:,}, "
          f"left as other {len(cells) - named - inferred:,}")
    for key, legend, _, _ in UNITS:
        print(f"  {legend:<20} {counts[key]:>7,}")


if __name__ == "__main__":
    main()
