#==============================================================================
# liberty.py : output pins of cells from Liberty files
#==============================================================================

import re

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
PIN = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")


def output_pins(paths):
    """Output pin names of every cell, with bus pins as NAME[i] and NAME."""
    outputs = {}
    for path in paths:
        cell = None
        group = None
        with open(path) as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = PIN.match(line)
                if match and cell is not None:
                    group = match.group(2)
                    continue
                match = DIRECTION.match(line)
                if match and cell is not None and group is not None:
                    if match.group(1) == "output":
                        outputs[cell].add(group)
                        outputs[cell].add(group.split("[")[0])
                    group = None
    if not outputs:
        raise ValueError("no cells in the Liberty files")
    return outputs

