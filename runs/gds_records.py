#!/usr/bin/env python3
"""Compare two GDS files record by record, setting aside only the dates.

Used for runs/release-rebuilds.rst: a GDS written again from the same layout
differs from the first in the modification and access dates that BGNLIB and
BGNSTR records carry. This script reads both files as GDS record streams and
exits 0 only when they have the same number of records and every record other
than BGNLIB and BGNSTR is equal byte for byte; BGNLIB and BGNSTR must still
agree in everything but their twelve date words. Anything else, a truncated or
unparsable file included, exits 1 with the first differences named.

    python3 runs/gds_records.py A.gds B.gds
"""
import struct
import sys
from collections import Counter

BGNLIB, BGNSTR = 0x01, 0x05
NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x05: "BGNSTR",
         0x06: "STRNAME", 0x08: "BOUNDARY", 0x0A: "SREF", 0x0D: "LAYER",
         0x0E: "DATATYPE", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME"}


def records(path):
    with open(path, "rb") as f:
        data = f.read()
    i = 0
    while i < len(data):
        if i + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {i}")
        n = struct.unpack(">H", data[i:i + 2])[0]
        if n < 4 or i + n > len(data):
            raise ValueError(f"{path}: bad record length {n} at byte {i}")
        yield data[i + 2], data[i:i + n]
        i += n


def main(a, b):
    try:
        ra, rb = list(records(a)), list(records(b))
    except ValueError as e:
        print(f"FAIL {e}")
        return 1
    if not ra or ra[0][0] != 0x00:
        print(f"FAIL {a}: does not start with a HEADER record")
        return 1
    diff = Counter()
    first = []
    dates = 0
    for k, ((ta, xa), (tb, xb)) in enumerate(zip(ra, rb)):
        if xa == xb:
            continue
        if ta == tb and ta in (BGNLIB, BGNSTR) and len(xa) == len(xb) == 28 \
                and xa[:4] == xb[:4]:
            dates += 1
            continue
        diff[NAMES.get(ta, hex(ta))] += 1
        if len(first) < 5:
            first.append(k)
    ok = len(ra) == len(rb) and not diff
    print(f"{'PASS' if ok else 'FAIL'} records {len(ra)} and {len(rb)}; "
          f"{dates} differ only in their dates; other differing records: "
          f"{dict(diff) or 'none'}"
          + (f"; first at record {first}" if first else ""))
    return 0 if ok else 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
