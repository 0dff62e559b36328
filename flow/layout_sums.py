# Checksums of a layout's DEF and GDS, the GDS with its stream dates cleared
#
# Run as: python3 layout_sums.py DEF GDS [SUMS]; with SUMS it compares and fails on a difference.

import hashlib
import struct
import sys

DATED_RECORDS = {0x0102, 0x0502}  # BGNLIB and BGNSTR carry two dates each


def def_sum(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def gds_sum(path):
    digest = hashlib.sha256()
    data = open(path, "rb").read()
    at = 0
    while at < len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4:
            sys.exit(f"layout_sums: bad record at byte {at} of {path}")
        record = data[at:at + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        at += length
    return digest.hexdigest()


def_file, gds_file = sys.argv[1], sys.argv[2]
sums = {"def": def_sum(def_file), "gds": gds_sum(gds_file)}
if len(sys.argv) < 4:
    for kind, value in sums.items():
        print(f"{kind} {value}")
    sys.exit(0)
expected = dict(line.split()[:2] for line in open(sys.argv[3]) if line.strip() and not line.startswith("#"))
failed = [kind for kind in sums if expected.get(kind) != sums[kind]]
for kind in sums:
    print(f"{kind} {sums[kind]} {'equal' if kind not in failed else 'differs from ' + expected.get(kind, 'nothing')}")
if failed or set(expected) != set(sums):
    sys.exit("layout_sums: the layout is not the committed one")
