#!/usr/bin/env python3
"""Compares two GDS files record by record, with the library and structure dates left out."""

import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, "rb").read()
    summary = hashlib.sha256()
    position = 0
    records = 0
    while position < len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        body = data[position + 4:position + length]
        if kind in DATED:
            body = bytes(len(body))
        summary.update(struct.pack(">HH", length, kind) + body)
        position += length
        records += 1
    if records == 0:
        sys.exit("no GDS records in " + path)
    return summary.hexdigest(), records


first = digest(sys.argv[1])
second = digest(sys.argv[2])
print("%d and %d records" % (first[1], second[1]))
if first[0] != second[0]:
    sys.exit("the layouts differ")
print("the same apart from the dates")
