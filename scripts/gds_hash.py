#!/usr/bin/env python3
"""SHA-256 of a GDS with the dates of its library and cells set to zero.

KLayout writes the time of writing into BGNLIB and BGNSTR, so two writes of the same layout
differ there alone. The hash reads every other byte as it stands.

    gds_hash.py FILE...
"""

import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: cut record at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB")
    return digest.hexdigest()


def main():
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{gds_hash(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"FAIL gds-hash: {error}")
            status = 1
    return status if sys.argv[1:] else 1


if __name__ == "__main__":
    sys.exit(main())
