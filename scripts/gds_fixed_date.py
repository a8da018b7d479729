#!/usr/bin/env python3
"""Set every date in a GDS stream file to the epoch, so that a rebuild from the same inputs gives
the same file. The library and each structure carry a modification and an access date."""

import argparse
import os
import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
INT16 = 0x02
EPOCH = struct.pack(">12h", 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)


def fix_dates(data):
    position = 0
    dated = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut short at byte {position}")
        length, record, kind = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError(f"bad record length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if kind != INT16 or length != 28:
                raise ValueError(f"date record of length {length} at byte {position}")
            data[position + 4:position + 28] = EPOCH
            dated += 1
        position += length
        if record == ENDLIB:
            return dated
    raise ValueError("no end of library record")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        with open(path, "rb") as stream:
            data = bytearray(stream.read())
        try:
            dated = fix_dates(data)
        except ValueError as error:
            sys.exit(f"{path}: {error}")
        if dated < 2:
            sys.exit(f"{path}: {dated} dated records, expected a library and a structure")
        temporary = path + ".dated"
        with open(temporary, "wb") as stream:
            stream.write(data)
        os.replace(temporary, path)
        print(f"{path}: {dated} dates set to the epoch")


if __name__ == "__main__":
    main()
