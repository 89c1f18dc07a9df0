#!/usr/bin/env python3
#==============================================================================
# plant_faults.py : bank tables with one planted fault
#==============================================================================

import pathlib
import shutil
import sys

FAULTS = ("unknown-register", "never-loads", "unknown-unit", "duplicate-bank", "duplicate-register",
          "unknown-module", "empty-table", "short-row")


def first_row(paths):
    for path in paths:
        for line in path.read_text(encoding="utf-8").splitlines():
            fields = line.split("\t")
            if line.strip() and not line.lstrip().startswith("#") and fields[0] != "module":
                return path, line, fields
    sys.exit("plant_faults: no bank row to copy")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: plant_faults.py {'|'.join(FAULTS)} TABLES OUTPUT")
    fault, source, target = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    paths = sorted(source.glob("*.tsv"))
    if not paths:
        sys.exit(f"plant_faults: no bank tables in {source}")

    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for path in paths:
        shutil.copy(path, target / path.name)
    header = "module\tbank\tunit\tclock\treset\tregisters\tload\treaders"
    path, line, fields = first_row(paths)
    module, _, unit, clock, reset, registers, _, _ = fields

    # A row in a table of its own, or the first row of the copy changed
    planted = None
    if fault == "unknown-register":
        planted = [module, "planted_unknown", unit, clock, reset, "planted_register_q", "1'b1", "planted fault"]
    elif fault == "unknown-unit":
        planted = [module, "planted_unit", "planted unit", clock, reset, registers, "1'b1", "planted fault"]
    elif fault == "duplicate-bank":
        planted = fields
    elif fault == "duplicate-register":
        planted = [module, "planted_twice", unit, clock, reset, registers, "1'b1", "planted fault"]
    elif fault == "unknown-module":
        planted = ["planted_module", "planted_bank", unit, clock, reset, registers, "1'b1", "planted fault"]
    elif fault == "short-row":
        planted = fields[:-1]
    if fault == "never-loads":
        never = [module, "planted_never", unit, clock, reset, registers, "1'b0", "planted fault"]
        copy = target / path.name
        copy.write_text(copy.read_text(encoding="utf-8").replace(line, "\t".join(never), 1), encoding="utf-8")
    elif planted is not None:
        (target / "zz_planted.tsv").write_text(f"{header}\n" + "\t".join(planted) + "\n", encoding="utf-8")
    else:
        (target / "zz_planted.tsv").write_text(f"# no rows\n{header}\n", encoding="utf-8")
    print(f"{fault}: planted beside {path.name}, row of module {module}")


if __name__ == "__main__":
    main()
