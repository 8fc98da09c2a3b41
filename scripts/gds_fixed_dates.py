#!/usr/bin/env python3
"""Clear the write time in a GDS file's library and structure headers, in place."""
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05

# Both headers hold two dates of six 16-bit fields each (modified, accessed).
# With them cleared, a GDS streamed again from unchanged inputs is the same file.
def clear_dates(path):
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        offset = 0
        cleared = 0
        while offset + 4 <= len(data):
            length, record, _ = struct.unpack_from(">HBB", data, offset)
            if length < 4:
                raise SystemExit(f"{path}: record of length {length} at byte {offset}")
            if record in (BGNLIB, BGNSTR):
                if length != 28:
                    raise SystemExit(f"{path}: header of length {length} at byte {offset}")
                data[offset + 4:offset + 28] = bytes(24)
                cleared += 1
            if record == 0x04:
                break
            offset += length
        else:
            raise SystemExit(f"{path}: no ENDLIB record")
        stream.seek(0)
        stream.write(data)
    return cleared


if __name__ == "__main__":
    for name in sys.argv[1:]:
        print(f"{name}: {clear_dates(name)} headers cleared")
