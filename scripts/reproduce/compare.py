"""Compares a level's rebuilt layout files with another build of them.

A rebuild from a clean checkout should give the same files. Databases, netlists and timing
views are compared byte for byte. A GDS is compared record by record, leaving out the dates
in its library and structure headers, and a SPEF line by line, leaving out its *DATE line,
since both carry the time of writing. Any other difference fails.

    python3 scripts/reproduce/compare.py BUILD_A BUILD_B FILE...
"""
import os
import sys

DATED_GDS_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR: their data are dates


def gds_records(path):
    data = open(path, "rb").read()
    records = []
    at = 0
    while at < len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4:
            break
        kind = data[at + 2]
        records.append((kind, b"" if kind in DATED_GDS_RECORDS else data[at + 4:at + length]))
        at += length
    return records


def spef_lines(path):
    with open(path, errors="replace") as stream:
        return [line for line in stream if not line.startswith("*DATE")]


def raw(path):
    return open(path, "rb").read()


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        sys.exit(2)
    first, second, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    failed = 0
    for name in names:
        paths = [os.path.join(first, name), os.path.join(second, name)]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            print(f"reproduce: FAIL {name}: no {', '.join(missing)}")
            failed += 1
            continue
        reader = gds_records if name.endswith(".gds") else spef_lines if name.endswith(".spef") else raw
        same = reader(paths[0]) == reader(paths[1])
        how = {gds_records: "apart from header dates", spef_lines: "apart from *DATE"}.get(reader, "byte for byte")
        print(f"reproduce: {name} {'same ' + how if same else 'FAIL differs'}")
        failed += not same
    if failed:
        print(f"reproduce: FAIL {failed} of {len(names)} files differ or are missing")
        sys.exit(1)
    print(f"reproduce: all {len(names)} files the same")


main()
