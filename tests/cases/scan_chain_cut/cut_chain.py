#!/usr/bin/env python3
"""Copy of a layout netlist with the scan input of one chain's first flop left open."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# First flop of the chain
first = None
with open(arguments.chains) as handle:
    next(handle)
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if int(fields[0]) == arguments.chain and int(fields[2]) == 0:
            first = fields[3]
if first is None:
    sys.exit(f"cut_chain: chain {arguments.chain} has no first flop")

# Its SI pin, cut
with open(arguments.netlist) as handle:
    text = handle.read()
name = re.escape("\\" + first + " ") if not re.fullmatch(r"[A-Za-z_]\w*", first) else re.escape(first) + r"\s"
instance = re.compile(r"(\b\w+\s+" + name + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
text, count = instance.subn(r"\1\3", text)
if count != 1:
    sys.exit(f"cut_chain: found {count} instances named {first}")

with open(arguments.output, "w") as handle:
    handle.write(text)
print(f"cut_chain: SI of {first} (chain {arguments.chain}, position 0) left open")
