#!/usr/bin/env python3
"""Power of two sign-off runs side by side, by kind of cell and by unit."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

KINDS = [
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("flops", lambda name, cell: re.match(r"(DFF|SDF)", cell)),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock buffers", lambda name, cell: re.match(r"(clkbuf|clock_)", name)),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("SRAM models", lambda name, cell: cell.startswith("fakeram")),
    ("fill and taps", lambda name, cell: re.match(r"(FILLER|TAPCELL|DECAP)", cell)),
    ("other logic", lambda name, cell: True),
]

MARKDOWN = False

UNITS = [
    (r"u_elastic_buffer_\d", "elastic_buffer"),
    (r"u_lane_rx_\d", "lane_rx"),
    (r"u_core_path\.u_lane_path_\d\.u_(\w+?)\.", None),
    (r"u_core_path\.u_lane_path_\d\.", "lane_path"),
    (r"u_core_path\.u_group_aligner_\d", "group_aligner"),
    (r"u_core_path\.u_odu_scheduler", "odu_scheduler"),
    (r"u_core_path\.", "core_path"),
    (r"u_ahb_regs", "ahb_regs"),
    (r"u_core_registers", "core_registers"),
    (r"u_pass_through", "pass_through"),
    (r"", "top"),
]


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit or match.group(1)
    return "top"


def read_run(folder):
    try:
        report = json.load(open(f"{folder}/report.json"))
        figures = report["checks"]["power"]["figures"]
        total = figures["power_mw"]["value"]
        table = open(f"{folder}/power/instances.tsv")
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"power_table: cannot read the power of {folder}: {error}")
    kinds = defaultdict(float)
    counts = defaultdict(int)
    flops = defaultdict(float)
    flop_counts = defaultdict(int)
    cells = 0.0
    rows = csv.DictReader(table, delimiter="\t")
    for row in rows:
        name = row["instance"]
        cell = row["cell"]
        try:
            watts = float(row["total_w"])
        except ValueError:
            sys.exit(f"power_table: unparsed power '{row['total_w']}' of {name} in {folder}")
        milliwatts = watts * 1e3
        cells += milliwatts
        for kind, test in KINDS:
            if test(name, cell):
                kinds[kind] += milliwatts
                counts[kind] += 1
                break
        if re.match(r"(DFF|SDF)", cell) and not name.startswith("spare_"):
            unit = unit_of(name)
            flops[unit] += milliwatts
            flop_counts[unit] += 1
    if cells == 0.0:
        sys.exit(f"power_table: no cell power in {folder}")
    kinds["SRAM charge"] = total - cells
    return {"total": total, "kinds": kinds, "counts": counts, "flops": flops, "flop_counts": flop_counts}


def table(title, header, rows):
    if MARKDOWN:
        lines = [f"{title}:", "", "| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
        lines.extend("| " + " | ".join(row) + " |" for row in rows)
        return "\n".join(lines) + "\n"
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="sign-off run folder of the earlier release")
    parser.add_argument("after", help="sign-off run folder of the later release")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    parser.add_argument("--markdown", action="store_true", help="tables in Markdown, not reStructuredText")
    args = parser.parse_args()
    global MARKDOWN
    MARKDOWN = args.markdown
    before = read_run(args.before)
    after = read_run(args.after)
    first, second = args.names

    if MARKDOWN:
        print(f"<!-- Written by scripts/power_table.py from the sign-off power tables of {first} and {second}. -->\n")
    else:
        print(f".. Written by scripts/power_table.py from the sign-off power tables of {first} and {second}.\n")
    rows = []
    for kind in [kind for kind, _ in KINDS] + ["SRAM charge"]:
        rows.append([
            kind,
            f"{before['kinds'][kind]:.2f}",
            f"{after['kinds'][kind]:.2f}",
            f"{after['kinds'][kind] - before['kinds'][kind]:+.2f}",
            f"{before['counts'][kind]:,} / {after['counts'][kind]:,}" if kind != "SRAM charge" else "",
        ])
    rows.append(["total", f"{before['total']:.2f}", f"{after['total']:.2f}",
                 f"{after['total'] - before['total']:+.2f}", ""])
    print(table("Workload power by kind of cell, mW", ["kind", first, second, "change", "cells"], rows))

    units = sorted(set(before["flops"]) | set(after["flops"]), key=lambda unit: -before["flops"][unit])
    rows = [[unit, f"{before['flops'][unit]:.2f}", f"{after['flops'][unit]:.2f}",
             f"{after['flops'][unit] - before['flops'][unit]:+.2f}",
             f"{before['flop_counts'][unit]:,} / {after['flop_counts'][unit]:,}"] for unit in units]
    print(table("Flop power by unit, mW", ["unit", first, second, "change", "flops"], rows))


if __name__ == "__main__":
    main()
