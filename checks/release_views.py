#!/usr/bin/env python3
# ==============================================================================
# release_views.py : earlier releases' views against their hand-off sums
# ==============================================================================
import hashlib
import struct
import sys

# GDS records that carry the stream's write time: BGNLIB and BGNSTR. Their
# twelve date words are zeroed before the sum, since every stream of the
# same layout writes its own time there.
DATED_RECORDS = {0x0102, 0x0502}


def gds_sum(path):
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {at}")
        record = data[at:at + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
            dated += 1
        digest.update(record)
        at += length
        if kind == 0x0400:
            break
    if not dated:
        raise ValueError(f"{path}: no library or structure header")
    return digest.hexdigest()


def file_sum(path):
    if path.endswith(".gds"):
        return gds_sum(path)
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    failures = 0
    lines = [line.split() for line in open(sys.argv[1]) if line.strip() and not line.startswith("#")]
    if not lines:
        print(f"FAILED: {sys.argv[1]} lists no view")
        return 1
    for fields in lines:
        if len(fields) != 2:
            print(f"FAILED: unread line {' '.join(fields)}")
            failures += 1
            continue
        wanted, path = fields
        try:
            found = file_sum(path)
        except (OSError, ValueError) as error:
            print(f"{path}: FAILED, {error}")
            failures += 1
            continue
        if found != wanted:
            print(f"{path}: FAILED, sum {found[:16]} against {wanted[:16]}")
            failures += 1
        else:
            print(f"{path}: OK")
    print(f"RELEASE VIEWS {'FAIL' if failures else 'PASS'}: {len(lines) - failures} of {len(lines)} equal")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
