#!/usr/bin/env python3
# ============================================================================
# gds_digest.py
# Stream digest with the write times set to zero
# ============================================================================

import hashlib
import struct
import sys

# Record types whose twelve 16-bit fields hold the modification and access
# times of the library or of a structure
TIMED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400


def digests(path):
    raw = hashlib.sha256()
    timeless = hashlib.sha256()
    timed = 0
    ended = False
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: stream ends inside a record header")
            length, record = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record of length {length} at byte {stream.tell() - 4}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: stream ends inside a record")
            raw.update(header + body)
            if record in TIMED_RECORDS:
                if len(body) != 24:
                    raise ValueError(f"{path}: {TIMED_RECORDS[record]} holds {len(body)} bytes, 24 expected")
                body = bytes(24)
                timed += 1
            timeless.update(header + body)
            if record == ENDLIB:
                ended = True
                break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return raw.hexdigest(), timeless.hexdigest(), timed


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py STREAM.gds ...")
    status = 0
    for path in sys.argv[1:]:
        try:
            raw, timeless, timed = digests(path)
        except (OSError, ValueError) as error:
            print(f"gds-digest: FAIL, {error}")
            status = 1
            continue
        print(f"{raw}  {timeless}  {timed:6d}  {path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
