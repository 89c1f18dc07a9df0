#!/usr/bin/env python3
#==============================================================================
# bad_rtl.py : RTL whose reset synchronizers lost their reset
#==============================================================================

import json
import pathlib
import sys

EDITS = [
    ("stage_q <= rst_n_in;", "stage_q <= 1'b1;"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_rtl.py DESIGN_JSON FOLDER")
    design = json.loads(pathlib.Path(sys.argv[1]).read_text())
    folder = pathlib.Path(sys.argv[2]).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    files = []
    for name in design["files"]:
        path = pathlib.Path(name).resolve()
        if path.name == "reset_sync.sv":
            text = path.read_text()
            for old, new in EDITS:
                if old not in text:
                    sys.exit(f"bad_rtl: '{old}' is not in {name}")
                text = text.replace(old, new)
            path = folder / path.name
            path.write_text(text)
            print(f"{name}: the synchronizer flops never take the reset")
        files.append(str(path))
    if not any(pathlib.Path(name).name == "reset_sync.sv" for name in files):
        sys.exit("bad_rtl: the design has no reset_sync.sv")
    (folder / "design.json").write_text(json.dumps({"files": files}, indent=2) + "\n")


if __name__ == "__main__":
    main()
