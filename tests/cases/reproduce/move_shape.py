"""Writes a copy of a GDS with the first polygon's first x coordinate moved by one unit, a
layout that differs from its source in one shape only (a bad input for the rebuild comparison)."""
import sys

source, target = sys.argv[1], sys.argv[2]
data = bytearray(open(source, "rb").read())
at = 0
while at < len(data):
    length = int.from_bytes(data[at:at + 2], "big")
    if data[at + 2] == 0x10 and length >= 12:  # XY
        x = int.from_bytes(data[at + 4:at + 8], "big", signed=True) + 1
        data[at + 4:at + 8] = x.to_bytes(4, "big", signed=True)
        break
    at += length
else:
    sys.exit(f"{source} holds no XY record")
open(target, "wb").write(data)
