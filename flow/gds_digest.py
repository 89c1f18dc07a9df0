#!/usr/bin/env python3
# ==============================================================================
# gds_digest.py : SHA-256 of a GDS stream without its time stamps
# ==============================================================================
"""Print the SHA-256 of a GDS file with the dates of its library and
structure headers set to zero, so that two writes of one layout match."""

import hashlib
import struct
import sys

# Record types whose payload is two dates (12 two-byte fields)
DATED_RECORDS = {0x0102, 0x0502}


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no end of library record")
    return sha.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py GDS...")
    status = 0
    for path in sys.argv[1:]:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{value}  {path}  ({records} records)")
    sys.exit(status)


if __name__ == "__main__":
    main()
