#==============================================================================
# defread.py : minimal DEF and LEF readers for the flow checks
#==============================================================================
"""Readers for the parts of DEF and LEF that the flow checks use."""

import re

COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                               text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, orient,
                              int(count_x) * int(step_x) / self.units))
        self.components = {}
        for match in COMPONENT.finditer(section(text, "COMPONENTS")):
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
            if place:
                entry.update(status=place.group(1), x=int(place.group(2)) / self.units,
                             y=int(place.group(3)) / self.units, orient=place.group(4))
            self.components[plain(name)] = entry
        self.pins = {}
        for block in section(text, "PINS").split(";\n"):
            name = re.search(r"-\s+(\S+)", block)
            if not name:
                continue
            entry = {"direction": None, "layer": None, "x": None, "y": None}
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", block)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", block)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            if direction:
                entry["direction"] = direction.group(1)
            if layer:
                entry["layer"] = layer.group(1)
            if place:
                entry["x"] = int(place.group(1)) / self.units
                entry["y"] = int(place.group(2)) / self.units
            self.pins[plain(name.group(1))] = entry
        self.nets = {}
        for block in section(text, "NETS").split(";\n"):
            name = re.search(r"-\s+(\S+)", block)
            if not name:
                continue
            connections = [(plain(inst), pin) for inst, pin in
                           re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])]
            self.nets[plain(name.group(1))] = connections
        self.blockages = []
        for match in re.finditer(r"-\s+PLACEMENT(.*?);", section(text, "BLOCKAGES"), re.S):
            body = match.group(1)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            if rect:
                box = tuple(int(value) / self.units for value in rect.groups())
                self.blockages.append({"box": box, "soft": "+ SOFT" in body})
        self.special_layers = set(re.findall(r"(?:NEW\s+|ROUTED\s+)(\w+)\s+\d+", section(text, "SPECIALNETS")))


def lef_macros(paths):
    """Sizes and pin directions of the cells and macros of LEF files."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else None,
                    "use": use.group(1) if use else None,
                    "rects": [tuple(float(value) for value in rect) for rect in rects],
                }
            macros[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "pins": pins,
            }
    return macros
