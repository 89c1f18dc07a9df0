#!/usr/bin/env python3
#==============================================================================
# patch_slack.py : sign-off slack of the paths of the metal-only patch
#==============================================================================
"""Lists, from the timing tables of a sign-off run, the worst slack of every
check whose endpoint or startpoint is a pin that the patch drives or a
register that it adds, for each mode and corner, and holds hold slack to a
margin."""

import argparse
import pathlib
import sys

from apply_patch import read_patch  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--hold-margin", type=float, default=0.1)
    arguments = parser.parse_args()

    try:
        rows = read_patch(arguments.patch)
    except Exception as error:  # noqa: BLE001
        print(f"FAIL cannot read the patch: {error}")
        return 1
    registers = {row[0] for row in rows if row[0].endswith("_flop")}
    inputs = {f"{row[0]}/{row[1]}" for row in rows if not row[0].startswith("spare_")}

    def ours(point):
        return point in inputs or point.split("/")[0] in registers

    tables = sorted(pathlib.Path(arguments.signoff, "timing").glob("*/*/sta.tsv"))
    if not tables:
        print(f"FAIL no timing tables under {arguments.signoff}/timing")
        return 1
    failures = 0
    print(f"{'mode':<7}{'corner':<18}{'check':<10}{'slack ns':>10}  endpoint <- startpoint")
    for table in tables:
        mode, corner = table.parts[-3], table.parts[-2]
        worst = {}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            check, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
            if not (ours(end) or ours(start)):
                continue
            key = (check, end)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, start)
        if not worst:
            print(f"FAIL {mode} {corner}: no path of the patch in {table}")
            failures += 1
            continue
        for (check, end), (slack, start) in sorted(worst.items(), key=lambda item: item[1][0]):
            flag = ""
            if check in ("hold", "removal") and slack < arguments.hold_margin:
                flag = f"  below the {arguments.hold_margin:.3f} ns margin"
                failures += 1
            elif slack < 0:
                flag = "  violated"
                failures += 1
            print(f"{mode:<7}{corner:<18}{check:<10}{slack:>10.3f}  {end} <- {start}{flag}")
    if failures:
        print(f"FAIL {failures} checks of the patch's paths below their bound")
        return 1
    print(f"PASS every path of the patch has hold slack of {arguments.hold_margin:.3f} ns or more and positive setup slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
