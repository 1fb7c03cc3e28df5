#!/usr/bin/env python3
"""SHA-256 digests of a layout stage's DEF and netlist, and of the GDS at the finish.

The GDS writer stamps the time of writing into the library and every structure
header, so a rebuild that is otherwise byte for byte the same differs there;
the GDS is hashed with those dates set to zero.

Usage: digest.py write DIGEST_FILE STAGE LAYOUT_DIR   add or renew STAGE's rows
       digest.py check DIGEST_FILE STAGE LAYOUT_DIR   exit 1 on any mismatch

STAGE is place (place.def, place.v) or finish (finish.def, hilo_fhm.gds, finish.v)
of a layout folder, or signoff (layout/final.def, layout/final.v) of a sign-off
run's folder: the command's own export of the finish database it judged.
"""

import hashlib
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04

FILES = {
    "place": {"def": "place.def", "netlist": "place.v"},
    "finish": {"def": "finish.def", "gds": "hilo_fhm.gds", "netlist": "finish.v"},
    "signoff": {"def": "layout/final.def", "netlist": "layout/final.v"},
}


def gds_without_dates(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            raise SystemExit(f"digest: {path}: broken record at byte {offset}")
        if record in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise SystemExit(f"digest: {path}: no end of library record")
    return bytes(data)


def digests(stage, layout_dir):
    found = {}
    for kind, name in FILES[stage].items():
        path = os.path.join(layout_dir, name)
        if not os.path.isfile(path):
            raise SystemExit(f"digest: {path} missing")
        content = gds_without_dates(path) if kind == "gds" else open(path, "rb").read()
        found[kind] = hashlib.sha256(content).hexdigest()
    return found


def read_rows(digest_file):
    header, rows = [], {}
    for number, line in enumerate(open(digest_file), 1):
        if line.startswith("#") or not line.strip():
            header.append(line)
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in FILES or fields[1] not in FILES[fields[0]]:
            raise SystemExit(f"digest: {digest_file}:{number}: unreadable row: {line.rstrip()}")
        rows[(fields[0], fields[1])] = fields[2]
    return header, rows


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("write", "check") or sys.argv[3] not in FILES:
        raise SystemExit(__doc__)
    action, digest_file, stage, layout_dir = sys.argv[1:]
    found = digests(stage, layout_dir)
    if action == "write":
        header, rows = read_rows(digest_file) if os.path.exists(digest_file) else ([], {})
        for kind, value in found.items():
            rows[(stage, kind)] = value
        with open(digest_file, "w") as out:
            out.writelines(header)
            for (row_stage, kind), value in sorted(rows.items(), key=lambda item: (list(FILES).index(item[0][0]), item[0][1])):
                out.write(f"{row_stage}\t{kind}\t{value}\n")
        print(f"digest: {stage} digests of {layout_dir} written to {digest_file}")
        return
    _, rows = read_rows(digest_file)
    failed = False
    for kind, value in found.items():
        expected = rows.get((stage, kind))
        if expected is None:
            print(f"DIGEST FAIL {stage} {kind}: no recorded digest in {digest_file}")
            failed = True
        elif expected != value:
            print(f"DIGEST FAIL {stage} {kind}: {value}, recorded {expected}")
            failed = True
        else:
            print(f"digest ok   {stage} {kind}: {value}")
    if failed:
        sys.exit(1)
    print(f"digest: {stage} of {layout_dir} matches {digest_file}")


if __name__ == "__main__":
    main()
