#!/usr/bin/env python3
# SHA-256 digests of the base layout's DEF, GDS and netlist
#
# The GDS writer stamps the time of writing into the library and every
# structure header, so a rebuild that is otherwise byte for byte the same
# differs there. We hash the GDS with those dates set to zero.
#
# Usage: digest.py write DIGEST_FILE DEF GDS NETLIST
#        digest.py check DIGEST_FILE DEF GDS NETLIST

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def gds_without_dates(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            raise SystemExit(f"{path}: broken record at byte {offset}")
        if record in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if record == 0x04:
            break
    return bytes(data)


def digests(def_file, gds_file, netlist_file):
    return {
        "def": hashlib.sha256(open(def_file, "rb").read()).hexdigest(),
        "gds": hashlib.sha256(gds_without_dates(gds_file)).hexdigest(),
        "netlist": hashlib.sha256(open(netlist_file, "rb").read()).hexdigest(),
    }


action, digest_file, def_file, gds_file, netlist_file = sys.argv[1:6]
found = digests(def_file, gds_file, netlist_file)
if action == "write":
    with open(digest_file, "w") as out:
        for kind, value in found.items():
            out.write(f"{kind}\t{value}\n")
    sys.exit(0)

expected = {}
for line in open(digest_file):
    if line.strip() and not line.startswith("#"):
        kind, value = line.split()
        expected[kind] = value
if set(expected) != set(found):
    raise SystemExit(f"{digest_file} lists {sorted(expected)}, not def, gds and netlist")
failed = False
for kind in found:
    state = "matches" if found[kind] == expected[kind] else "DIFFERS"
    failed |= found[kind] != expected[kind]
    print(f"base {kind}: {found[kind]} {state}")
if failed:
    raise SystemExit("the rebuilt base differs from release 1.1; the ECO stops here")
print("base matches release 1.1")
