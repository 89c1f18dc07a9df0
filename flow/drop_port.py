#!/usr/bin/env python3
#==============================================================================
# drop_port.py : copy of a flat netlist without one output port
#==============================================================================
"""Copy of a flat netlist in which one output port becomes a wire."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("port")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_port: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"drop_port: {args.port} is not a port")
    kept = ", ".join(port for port in ports if port != args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(args.port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{args.port};", text)
    if count != 1:
        sys.exit(f"drop_port: found {count} declarations of {args.port}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
