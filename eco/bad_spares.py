#!/usr/bin/env python3
#==============================================================================
# bad_spares.py : patched DEF with broken spare cells
#==============================================================================
"""Copy of a patched DEF with an unlisted spare connected, a spare of the
patch moved by one site and one cell added."""

import argparse
import csv
import pathlib
import re
import sys

from apply_patch import NEW_NET, DefText, PatchError, patch_def, read_patch

SITE = 480


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=pathlib.Path, help="patched DEF")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--patch", type=pathlib.Path, required=True)
    parser.add_argument("--record", type=pathlib.Path, required=True, help="spares.tsv of the spare script")
    arguments = parser.parse_args()

    try:
        rows = read_patch(arguments.patch)
        layout = DefText(arguments.source.read_text())
    except (PatchError, OSError) as error:
        sys.exit(f"bad_spares: {error}")
    with open(arguments.record) as handle:
        record = list(csv.DictReader(handle, delimiter="\t"))
    used = [instance for instance, _, _ in rows if instance.startswith("spare_")]
    used_groups = {re.sub(r"_(flop|mux2|buf|inv_\d|nand2_\d|nor2_\d|tie_\d)$", "", name) for name in used}

    # Inverter of a group that the patch leaves alone, onto a net of the patch
    spare = next((entry["instance"] for entry in record
                  if entry["kind"] == "inv_0" and entry["group"] not in used_groups), None)
    target = next((net for _, _, net in rows if not NEW_NET.match(net)), None)
    if spare is None or target is None:
        sys.exit("bad_spares: no unused group or no existing net in the patch")
    old = layout.pin_net.get((spare, "A"))
    text = patch_def(layout, {spare: {"A": (old, target)}})
    print(f"{spare}/A moved from {old} to {target}")

    # One site along the row
    moved = used[0]
    pattern = re.compile(rf"^(\s*-\s+{re.escape(moved)}\s+\S+\s+\+\s+\w+\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"bad_spares: {moved} not found")
    text = text[:match.start(2)] + str(int(match.group(2)) + SITE) + text[match.end(2):]
    print(f"{moved} moved by {SITE} DEF units along x")

    # Extra buffer beside it
    count = re.search(r"^COMPONENTS\s+(\d+)\s*;[ \t]*\n", text, re.M)
    extra = f"    - eco_added_buf sg13g2_buf_1 + PLACED ( {match.group(2)}{match.group(3)} N ;\n"
    text = (text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):count.end()]
            + extra + text[count.end():])
    print("eco_added_buf added")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
