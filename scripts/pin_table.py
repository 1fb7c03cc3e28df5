#!/usr/bin/env python3
"""Pin table of a routed DEF: name, layer and box of every signal pin, in um."""

import argparse
import hashlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's header")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    rows = []
    for entry in section.split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry).group(1)
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(ports) != 1:
            sys.exit(f"pin_table: {name} has {len(ports)} placed shapes, expected one")
        layer, x0, y0, x1, y1, x, y, orientation = ports[0]
        if orientation != "N":
            sys.exit(f"pin_table: {name} is placed {orientation}, only N is read")
        box = [(int(x) + int(x0)) / units, (int(y) + int(y0)) / units, (int(x) + int(x1)) / units, (int(y) + int(y1)) / units]
        rows.append((name, layer, *box))
    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    with open(args.table, "w") as table:
        table.write(f"# Written by scripts/pin_table.py from {args.source} (DEF sha256 {digest})\n")
        table.write("# pin\tlayer\tx_low\ty_low\tx_high\ty_high (um)\n")
        for name, layer, *box in rows:
            table.write(f"{name}\t{layer}\t" + "\t".join(f"{value:.3f}" for value in box) + "\n")
    print(f"pin_table: {len(rows)} pins")


if __name__ == "__main__":
    main()
