#!/usr/bin/env python3
"""Pin table of a derivative outline, from release 2.0's pin table.

Each pin keeps its edge, layer, size and 2.0's order along its edge:
  south (lane pins): moved with its lane tile, in proportion to the tile width;
  north (ODU output, scan): in proportion to the core width, from the core's west end;
  east (AHB-Lite): upward from 1.02 um above the SRAM row's top as in 2.0, its
      span pressed to fit under the core's top.
The position is then put on the nearest whole track of the layer, at least two
tracks from its neighbour (2.0's smallest gap) and clear of the tracks that the
floorplan gives core_clk and core_rst_n. The pass-through bus and the core
clock and reset are placed by the floorplan itself and are not in the table.

Usage: derived_pins.py BASE_PRODUCT BASE_TABLE PRODUCT TABLE
(products are the flow's product files, read for the outline and lane band)
"""

import math
import re
import sys

DIE_MARGIN = 2.16
ROW_GRID = 2.16
SRAM_HEIGHT = 42.0
LANES = 8
# Tracks of the kit's make_tracks: layer -> (offset, pitch) across the edge
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
GAP_TRACKS = 2
BY_RULE = re.compile(r"^(pt_in|pt_out)\[|^core_clk$|^core_rst_n$")


def product(path):
    text = open(path).read()
    values = {}
    for key in ("core_width", "core_height", "lane_band_height"):
        found = re.search(rf"^set {key} ([0-9.]+)$", text, re.M)
        if not found:
            sys.exit(f"derived_pins: no {key} in {path}")
        values[key] = float(found.group(1))
    core_left = core_bottom = DIE_MARGIN
    values["core_left"] = core_left
    values["core_top"] = core_bottom + values["core_height"]
    values["die_width"] = values["core_width"] + 2 * DIE_MARGIN
    values["die_height"] = values["core_height"] + 2 * DIE_MARGIN
    sram_bottom = round((core_bottom + values["lane_band_height"]) / ROW_GRID) * ROW_GRID
    values["sram_top"] = sram_bottom + SRAM_HEIGHT
    values["middle"] = core_left + values["core_width"] / 2
    return values


def read_table(path):
    pins = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, layer, *box = line.rstrip("\n").split("\t")
        pins.append((name, layer, [float(value) for value in box]))
    return pins


def edge_of(box, base):
    x_low, y_low, x_high, y_high = box
    if abs(y_low) < 1e-6:
        return "south"
    if abs(y_high - base["die_height"]) < 1e-6:
        return "north"
    if abs(x_low) < 1e-6:
        return "west"
    if abs(x_high - base["die_width"]) < 1e-6:
        return "east"
    sys.exit(f"derived_pins: pin box {box} is on no edge")


def track_index(layer, position):
    offset, pitch = TRACKS[layer]
    return round((position - offset) / pitch)


def track_position(layer, index):
    offset, pitch = TRACKS[layer]
    return round(offset + index * pitch, 4)


def spread(layer, targets, reserved, low, high):
    """Tracks for positions in order, GAP_TRACKS apart and clear of reserved tracks."""
    tracks = []
    for target in targets:
        track = track_index(layer, target)
        if tracks:
            track = max(track, tracks[-1] + GAP_TRACKS)
        moved = True
        while moved:
            moved = False
            for taken in reserved:
                if abs(track - taken) < GAP_TRACKS:
                    track = taken + GAP_TRACKS
                    moved = True
        tracks.append(track)
    # Pushed past the far end: pull back from there, keeping the gaps.
    limit = track_index(layer, high)
    for number in range(len(tracks) - 1, -1, -1):
        ceiling = limit if number == len(tracks) - 1 else tracks[number + 1] - GAP_TRACKS
        if tracks[number] > ceiling:
            tracks[number] = ceiling
    if tracks and (track_position(layer, tracks[0]) < low or any(abs(t - r) < GAP_TRACKS for t in tracks for r in reserved)):
        sys.exit(f"derived_pins: {len(targets)} pins on {layer} do not fit between {low} and {high}")
    return tracks


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base = product(sys.argv[1])
    new = product(sys.argv[3])
    pins = read_table(sys.argv[2])
    scale = new["core_width"] / base["core_width"]
    base_tile = base["core_width"] / LANES
    new_tile = new["core_width"] / LANES

    groups = {}
    for name, layer, box in pins:
        if BY_RULE.search(name):
            continue
        edge = edge_of(box, base)
        if edge == "west":
            sys.exit(f"derived_pins: {name} on the west edge is not placed by rule")
        groups.setdefault((edge, layer), []).append((name, box))

    # Tracks that the floorplan gives the core clock and reset (M5, north edge)
    core_pins = [new["middle"] - 0.48, new["middle"] + 0.48]
    rows = []
    moves = []
    for (edge, layer), members in sorted(groups.items()):
        along = [((box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2) for _, box in members]
        order = sorted(range(len(members)), key=lambda number: along[number])
        targets, low, high = [], None, None
        if edge == "south":
            for number in order:
                lane = int((along[number] - base["core_left"]) // base_tile)
                targets.append(new["core_left"] + lane * new_tile + (along[number] - base["core_left"] - lane * base_tile) * scale)
            low, high = new["core_left"], new["core_left"] + new["core_width"]
            reserved = []
        elif edge == "north":
            targets = [new["core_left"] + (along[number] - base["core_left"]) * scale for number in order]
            low, high = new["core_left"], new["core_left"] + new["core_width"]
            reserved = [track_index(layer, position) for position in core_pins] if layer == "M5" else []
        else:
            first = min(along)
            span = max(along) - first
            start = first - base["sram_top"] + new["sram_top"]
            room = new["core_top"] - 1.0 - start
            press = min(1.0, room / span)
            targets = [start + (along[number] - first) * press for number in order]
            low, high = new["sram_top"], new["core_top"] - 1.0
            reserved = []
        tracks = spread(layer, targets, reserved, low, high)
        for number, target, track in zip(order, targets, tracks):
            name, box = members[number]
            position = track_position(layer, track)
            width, height = box[2] - box[0], box[3] - box[1]
            if edge == "south":
                lane = int((along[number] - base["core_left"]) // base_tile)
                tile_left = new["core_left"] + lane * new_tile
                if not tile_left <= position <= tile_left + new_tile:
                    sys.exit(f"derived_pins: {name} at {position} leaves lane {lane}'s tile")
                new_box = (position - width / 2, 0.0, position + width / 2, height)
            elif edge == "north":
                new_box = (position - width / 2, new["die_height"] - height, position + width / 2, new["die_height"])
            else:
                new_box = (new["die_width"] - width, position - height / 2, new["die_width"], position + height / 2)
            rows.append((name, layer, new_box))
            moves.append(abs(position - target))
        print(f"derived_pins: {edge} {layer}: {len(members)} pins, {track_position(layer, tracks[0]):.3f} to "
              f"{track_position(layer, tracks[-1]):.3f} um")
    print(f"derived_pins: {len(rows)} pins, at most {max(moves):.3f} um from their proportional place")

    order_of = {name: number for number, (name, _, _) in enumerate(pins)}
    rows.sort(key=lambda row: order_of[row[0]])
    with open(sys.argv[4], "w") as table:
        table.write(f"# Written by scripts/derived_pins.py from {sys.argv[2]} for the outline of {sys.argv[3]}\n")
        table.write("# pin\tlayer\tx_low\ty_low\tx_high\ty_high (um)\n")
        for name, layer, box in rows:
            table.write(f"{name}\t{layer}\t" + "\t".join(f"{value:.3f}" for value in box) + "\n")


if __name__ == "__main__":
    main()
