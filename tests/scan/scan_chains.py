#!/usr/bin/env python3
"""Chain lengths for the scan-shift bench, from the chain list, checked against the netlist."""

import argparse
import re
import sys

COLUMNS = ["chain", "domain", "position", "instance", "clock_leaf", "scan_in", "scan_out"]
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PLAIN_FLOP = re.compile(r"^\s*(DFF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SPARE = re.compile(r"^spare_[a-z0-9_]+_[0-9]+$")


def fail(message):
    sys.exit(f"scan_chains: {message}")


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0].isdigit() or not fields[2].isdigit():
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
            row = dict(zip(COLUMNS, fields))
            chain = chains.setdefault(int(row["chain"]), {"domain": row["domain"], "rows": []})
            chain["rows"].append(row)
    if not chains:
        fail(f"{path}: no chains")
    return chains


def port_index(text, kind, where):
    match = PORT_BIT.match(text)
    if not match or match.group(1) != kind:
        fail(f"{where}: {text!r} is not a {kind} bit")
    return int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ports", type=int, default=32)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    chains = read_chain_list(arguments.chains)
    if sorted(chains) != list(range(arguments.ports)):
        fail(f"chains {sorted(chains)} do not match the {arguments.ports} scan ports")

    # One port pair a chain
    lengths, inputs, outputs = [], [], []
    listed = {}
    for number in range(arguments.ports):
        chain = chains[number]
        rows = chain["rows"]
        positions = sorted(int(row["position"]) for row in rows)
        if positions != list(range(len(rows))):
            fail(f"chain {number}: positions are not 0 to {len(rows) - 1}")
        for field, collected, kind in (("scan_in", inputs, "scan_in"), ("scan_out", outputs, "scan_out")):
            ports = {row[field] for row in rows}
            if len(ports) != 1:
                fail(f"chain {number}: more than one {field} ({sorted(ports)})")
            collected.append(port_index(ports.pop(), kind, f"chain {number}"))
        if {row["domain"] for row in rows} != {chain["domain"]}:
            fail(f"chain {number}: more than one domain")
        for row in rows:
            if row["instance"] in listed:
                fail(f"{row['instance']} is on chains {listed[row['instance']]} and {number}")
            listed[row["instance"]] = number
        lengths.append(len(rows))
    for name, collected in (("scan_in", inputs), ("scan_out", outputs)):
        if sorted(collected) != list(range(arguments.ports)):
            fail(f"{name} bits are not used once each")

    # Every scan flop of the netlist on a chain
    with open(arguments.netlist, errors="replace") as handle:
        text = handle.read()
    flops = {match.group(2).lstrip("\\") for match in SCAN_FLOP.finditer(text)}
    spare_scan = sorted(name for name in flops if SPARE.match(name))
    if spare_scan:
        fail(f"{len(spare_scan)} spare flops are scan flops, first {spare_scan[0]}")
    missing = sorted(flops - set(listed))
    unknown = sorted(set(listed) - flops)
    if missing:
        fail(f"{len(missing)} scan flops of the netlist on no chain, first {missing[0]}")
    if unknown:
        fail(f"{len(unknown)} listed instances are no scan flop of the netlist, first {unknown[0]}")

    # Plain flops stay out of the chains only as spares, whose clock is tied low, or as
    # reset synchronizer stages, which have an asynchronous clear that no scan flop has.
    spares, reset_stages, others = [], [], []
    for match in PLAIN_FLOP.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if SPARE.match(name):
            spares.append(name)
        elif cell.startswith("DFFASR"):
            reset_stages.append(name)
        else:
            others.append(name)
    if others:
        fail(f"{len(others)} plain flops neither spare nor reset stage, first {sorted(others)[0]}")

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(arguments.output, "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {arguments.ports};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = {array(lengths)};\n")
        handle.write(f"localparam int CHAIN_INPUT [CHAIN_COUNT] = {array(inputs)};\n")
        handle.write(f"localparam int CHAIN_OUTPUT [CHAIN_COUNT] = {array(outputs)};\n")
    for number in range(arguments.ports):
        print(f"chain {number:2d} {chains[number]['domain']:9s} {lengths[number]:4d} flops"
              f" scan_in[{inputs[number]}] scan_out[{outputs[number]}]")
    print(f"scan_chains: {len(listed)} flops on {arguments.ports} chains, longest {max(lengths)},"
          f" and off them {len(spares)} spare flops (spare_*) and {len(reset_stages)} reset synchronizer stages")


if __name__ == "__main__":
    main()
