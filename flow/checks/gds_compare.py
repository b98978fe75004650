#!/usr/bin/env python3
"""Compare two GDS files: record by record with the dates set aside, then element by element.

A GDS stream holds the time of its writing (modification and access dates in BGNLIB and in each
BGNSTR), so two streams of one layout written at different times differ in sha256. The flow's fill runs
in parallel tiles, so the order in which a cell's fill shapes are written may differ too. This prints
the sha256 of each file and of each with those dates zeroed. Where records differ, it compares each
structure's elements (BOUNDARY, PATH, SREF, AREF, TEXT, BOX or NODE up to ENDEL) as multisets.
Exit 0 when the streams hold the same structures with the same elements, 1 otherwise (or when a file
cannot be read).
"""
import hashlib
import struct
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    """The file's records as (offset, type, raw bytes), with the dates zeroed in dated records."""
    data = open(path, "rb").read()
    found = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        raw = data[offset:offset + length]
        if kind in DATED:
            raw = raw[:4] + bytes(len(raw) - 4)
        found.append((offset, kind, raw))
        offset += length
        if kind == 0x0400:  # ENDLIB; the rest is padding
            break
    return data, found


def main():
    if len(sys.argv) != 3:
        print("usage: gds_compare.py A.gds B.gds")
        return 1
    try:
        (data_a, rec_a), (data_b, rec_b) = records(sys.argv[1]), records(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"GDS COMPARE FAIL: {error}")
        return 1
    for path, data, rec in ((sys.argv[1], data_a, rec_a), (sys.argv[2], data_b, rec_b)):
        undated = hashlib.sha256(b"".join(raw for _, _, raw in rec)).hexdigest()
        dates = sum(1 for _, kind, _ in rec if kind in DATED)
        print(f"{path}: sha256 {hashlib.sha256(data).hexdigest()}, {len(rec)} records, {dates} dated, "
              f"sha256 with the dates zeroed {undated}")
    if len(rec_a) == len(rec_b) and all(a[2] == b[2] for a, b in zip(rec_a, rec_b)):
        print(f"GDS COMPARE PASS: all {len(rec_a)} records equal apart from the dates of BGNLIB and BGNSTR")
        return 0
    if len(rec_a) != len(rec_b):
        print(f"records: {len(rec_a)} against {len(rec_b)}")
    else:
        print(f"records: {sum(1 for a, b in zip(rec_a, rec_b) if a[2] != b[2])} of {len(rec_a)} differ in place")
    cells_a, cells_b = structures(rec_a), structures(rec_b)
    failed = False
    if sorted(cells_a) != sorted(cells_b):
        print(f"structures only in one file: {sorted(set(cells_a) ^ set(cells_b))[:10]}")
        failed = True
    for name in sorted(set(cells_a) & set(cells_b)):
        if cells_a[name] == cells_b[name]:
            continue
        if sorted(cells_a[name]) == sorted(cells_b[name]):
            print(f"structure {name}: the same {len(cells_a[name])} elements in another order")
        else:
            print(f"structure {name}: elements differ ({len(cells_a[name])} against {len(cells_b[name])})")
            failed = True
    if failed:
        print("GDS COMPARE FAIL: the streams hold different structures or elements")
        return 1
    print(f"GDS COMPARE PASS: the same {len(cells_a)} structures with the same elements; only dates and the "
          f"order of elements differ")
    return 0


ELEMENTS = {0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x1500, 0x2D00}  # BOUNDARY PATH SREF AREF TEXT NODE BOX


def structures(rec):
    """{structure name: [element bytes]} in written order."""
    found = {}
    name = None
    element = None
    for _, kind, raw in rec:
        if kind == 0x0606:  # STRNAME
            name = raw[4:].rstrip(b"\0").decode(errors="replace")
            found[name] = []
        elif kind in ELEMENTS:
            element = [raw]
        elif kind == 0x1100:  # ENDEL
            if element is not None and name is not None:
                element.append(raw)
                found[name].append(b"".join(element))
            element = None
        elif element is not None:
            element.append(raw)
    return found


if __name__ == "__main__":
    sys.exit(main())
