#!/usr/bin/env python3
#==============================================================================
# expect_fail.py : run a check on a bad input, expect its fault
#==============================================================================

import re
import subprocess
import sys


def main():
    if len(sys.argv) < 5 or "--" not in sys.argv:
        print("usage: expect_fail.py LOG PATTERN -- COMMAND...")
        return 2
    split = sys.argv.index("--")
    log, pattern = sys.argv[1:split]
    command = sys.argv[split + 1:]

    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)

    found = re.search(pattern, output, re.MULTILINE)
    if result.returncode == 0:
        print(f"FAIL the check passed a bad input (log {log})")
        return 1
    if found is None:
        print(output[-2000:])
        print(f"FAIL the check failed, but not with '{pattern}' (log {log})")
        return 1
    print(f"PASS the check failed as expected: {found.group(0)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
