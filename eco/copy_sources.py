#!/usr/bin/env python3
#==============================================================================
# copy_sources.py : patched copy of the frozen sources for the ECO
#==============================================================================
"""Copies rtl/, tb/ and design.json into a build folder, applies the ECO's
patches there with patch -p1, and points the copy's design description at
the copied files, so that the frozen sources stay as they are."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.is_absolute():
        print(f"FAIL the copy must lie inside the project: {out}")
        return 1
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)
    shutil.copy("design.json", out / "design.json")

    # Patches
    for patch in arguments.patch:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(out)],
                                    stdin=handle, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            print(f"FAIL {patch} does not apply")
            return 1
        rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
        if rejects:
            print(f"FAIL {patch} left {rejects[0]}")
            return 1

    # Design description of the copy
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())

    def moved(path):
        copied = out / path
        if path.split("/")[0] in ("rtl", "tb") and copied.exists():
            return str(copied)
        if path.split("/")[0] in ("rtl", "tb"):
            raise FileNotFoundError(path)
        return path

    try:
        design["files"] = [moved(path) for path in design["files"]]
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    except FileNotFoundError as error:
        print(f"FAIL the copy has no {error}")
        return 1
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"copy of the sources in {out}: {len(design['files'])} RTL files, "
          f"{len(design['bench']['files'])} bench files, {len(design['bench']['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
