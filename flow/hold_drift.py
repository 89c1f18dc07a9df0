#!/usr/bin/env python3
# ==============================================================================
# hold_drift.py : hold slack drift between two timed stages
# ==============================================================================
"""Usage: hold_drift.py EARLY.txt LATE.txt [MARGIN]

Reads the hold lines of two stage_paths.tcl reports and prints, per corner,
the drift (early slack minus late slack) over the endpoints that the late
stage reads within 0.4 ns, and how many of them fall below MARGIN late
although the early stage read them at or above it.
"""

import sys


def read_hold(path):
    table = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "hold":
                continue
            table[fields[1]] = {
                "fast": None if fields[2] == "-" else float(fields[2]),
                "slow": None if fields[3] == "-" else float(fields[3]),
            }
    if not table:
        sys.exit(f"hold_drift: no hold lines in {path}")
    return table


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    early = read_hold(sys.argv[1])
    late = read_hold(sys.argv[2])
    margin = float(sys.argv[3]) if len(sys.argv) == 4 else 0.1
    for corner in ("fast", "slow"):
        drifts = []
        crossed = 0
        missing = 0
        for endpoint, slacks in late.items():
            late_slack = slacks[corner]
            if late_slack is None:
                continue
            if endpoint not in early or early[endpoint][corner] is None:
                # The early stage read it beyond 0.4 ns, or it is new
                missing += 1
                continue
            drift = early[endpoint][corner] - late_slack
            drifts.append(drift)
            if early[endpoint][corner] >= margin > late_slack:
                crossed += 1
        if not drifts:
            sys.exit(f"hold_drift: no common endpoints at the {corner} corner")
        print(f"{corner}: {len(drifts)} endpoints, drift mean {sum(drifts) / len(drifts):+.4f} ns, "
              f"median {percentile(drifts, 0.5):+.4f}, 90% {percentile(drifts, 0.9):+.4f}, "
              f"99% {percentile(drifts, 0.99):+.4f}, max {max(drifts):+.4f}; "
              f"{crossed} fell below {margin} ns, {missing} read only late")


if __name__ == "__main__":
    main()
