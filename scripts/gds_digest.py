#!/usr/bin/env python3
"""SHA-256 of a GDS file without its date records, so that two builds of one layout compare equal.

The BGNLIB and BGNSTR records carry the time of writing; every other record
is hashed as it stands.
"""

import hashlib
import struct
import sys

DATE_RECORDS = (0x0102, 0x0502)


def digest(path):
    data = open(path, "rb").read()
    result = hashlib.sha256()
    position = 0
    while position < len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if kind not in DATE_RECORDS:
            result.update(data[position:position + length])
        position += length
    return result.hexdigest()


if __name__ == "__main__":
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")
