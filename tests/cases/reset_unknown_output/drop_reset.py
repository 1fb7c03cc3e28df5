#!/usr/bin/env python3
"""Copy of a layout netlist in which the odu_valid register feeds back on itself and never resets."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--register", default="u_core_path.u_odu_scheduler.odu_valid")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# The register's own QN onto its D
instance = re.compile(r"(\\" + re.escape(arguments.register) + r"\$\S*\s*\()([^;]*?)(\);)", re.S)
match = instance.search(text)
if not match or len(instance.findall(text)) != 1:
    sys.exit(f"drop_reset: no single register named {arguments.register}")
pins = match.group(2)
output = re.search(r"\.QN\(([^)]*)\)", pins)
if not output:
    sys.exit(f"drop_reset: {arguments.register} has no QN")
pins = re.sub(r"\.D\([^)]*\)", f".D({output.group(1)})", pins, count=1)
text = text[:match.start(2)] + pins + text[match.end(2):]

with open(arguments.output, "w") as handle:
    handle.write(text)
print(f"drop_reset: {arguments.register} takes its own QN and no reset")
