"""SHA-256 of a GDS stream with its time stamps cleared, so that two writes of one
layout compare equal. Prints the digest and the file; exits 1 on a truncated or
unreadable stream."""

import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the creation and modification dates
STAMPED = {0x0102, 0x0502}


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in STAMPED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), records


def main(paths):
    if not paths:
        raise SystemExit("usage: gds_digest.py GDS...")
    status = 0
    for path in paths:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{value}  {path}  ({records} records)")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
