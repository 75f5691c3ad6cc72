#!/usr/bin/env python3
"""Copy of a GDS stream with every fakeram_256x64 cell and reference renamed fakeram_256x128."""
import struct
import sys

ENDLIB, STRNAME, SNAME = 0x04, 0x06, 0x12
OLD, NEW = b"fakeram_256x64", b"fakeram_256x128"

source, target = sys.argv[1], sys.argv[2]
data = open(source, "rb").read()

# Records: a 2-byte length that counts the 4-byte header, a record type and a
# data type. Cell names are ASCII padded with a NUL to an even length. Some
# writers pad the stream with zeros after ENDLIB.
pieces = []
renamed = {STRNAME: 0, SNAME: 0}
start = 0
offset = 0
while offset < len(data):
    length, kind = struct.unpack_from(">HB", data, offset)
    if length < 4:
        sys.exit(f"withdrawn_in_gds: record of {length} bytes at {offset} in {source}")
    if kind in renamed and data[offset + 4:offset + length].rstrip(b"\0") == OLD:
        name = NEW + b"\0" * (len(NEW) % 2)
        pieces.append(data[start:offset])
        pieces.append(struct.pack(">HBB", len(name) + 4, kind, 0x06) + name)
        renamed[kind] += 1
        start = offset + length
    offset += length
    if kind == ENDLIB:
        break
pieces.append(data[start:])

# The flow streams the SRAMs as references to cells that the GDS leaves out
if not renamed[SNAME]:
    sys.exit(f"withdrawn_in_gds: {source} has no reference to {OLD.decode()}")
open(target, "wb").write(b"".join(pieces))
print(f"withdrawn_in_gds: {renamed[STRNAME]} cells and {renamed[SNAME]} references renamed {NEW.decode()} in {target}")
