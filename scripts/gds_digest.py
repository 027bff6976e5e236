#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

# The merge writes the time of the run into every library and structure header, so two merges of one layout
# differ in those bytes alone. The digest reads each record and sets those dates to zero.
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
ENDLIB = 0x04


def digest(path):
    sha = hashlib.sha256()
    records = dated = 0
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                raise ValueError(f"{path}: ends without ENDLIB after {records} records")
            if len(head) < 4:
                raise ValueError(f"{path}: record {records} cut short")
            length, kind = struct.unpack(">HB", head[:3])
            if length < 4:
                raise ValueError(f"{path}: record {records} has length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: record {records} cut short")
            if kind in DATED:
                if len(body) != 24:
                    raise ValueError(f"{path}: {DATED[kind]} record {records} holds {len(body)} bytes, not 24")
                body = bytes(24)
                dated += 1
            sha.update(head)
            sha.update(body)
            records += 1
            if kind == ENDLIB:
                return sha.hexdigest(), records, dated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    try:
        for path in args.gds:
            value, records, dated = digest(path)
            print(f"{value}  {path}  ({records} records, {dated} dates set to zero)")
    except (OSError, ValueError) as error:
        print(f"gds_digest: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
