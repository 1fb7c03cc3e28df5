#!/usr/bin/env python3
"""Window map of the sign-off command's DRC draws on one layout.

Each draw judges some of the die's 10 um windows and leaves each window's
GDS clip in its drc folder. A window is placed on the die's grid of 10 um
squares by the cuts in its clip: their span's centre names the square, the
majority of cut centres must fall in it and none may lie beyond its margin,
or the window is reported and the map is not written.

Usage: drc_windows.py DIE_WIDTH DIE_HEIGHT DRAW_FOLDER...
Prints, per draw, the windows judged and how many were new, then the map
(rows north to south, the count of draws that judged each square) and the
squares that no draw reached.
"""

import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10
MARGIN_UM = 0.6
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)


def cut_boxes(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in CUT_LAYERS:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                boxes.append(shapes.shape().dbbox().transformed(shapes.dtrans()))
                shapes.next()
    return boxes


class Grid:
    def __init__(self, width, height):
        self.columns = math.ceil(width / WINDOW_UM)
        self.rows = math.ceil(height / WINDOW_UM)
        self.pitch = (width / self.columns, height / self.rows)

    def square(self, point):
        return (min(int(point.x // self.pitch[0]), self.columns - 1), min(int(point.y // self.pitch[1]), self.rows - 1))

    def zone(self, column, row):
        return db.DBox(column * self.pitch[0], row * self.pitch[1],
                       (column + 1) * self.pitch[0], (row + 1) * self.pitch[1]).enlarged(MARGIN_UM + 0.2)

    def place(self, path):
        boxes = cut_boxes(path)
        if not boxes:
            return None
        span = db.DBox()
        for box in boxes:
            span += box
        column, row = self.square(span.center())
        counts = {}
        for box in boxes:
            key = self.square(box.center())
            counts[key] = counts.get(key, 0) + 1
        majority = max(counts, key=counts.get)
        outside = sum(1 for box in boxes if not self.zone(column, row).contains(box.center()))
        if majority != (column, row) or outside:
            sys.exit(f"drc_windows: {path} spans more than one square (majority c{majority[0]}r{majority[1]}, "
                     f"{outside} cuts outside c{column}r{row})")
        return column, row


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    grid = Grid(float(sys.argv[1]), float(sys.argv[2]))
    counts = {}
    seen = set()
    for folder in map(Path, sys.argv[3:]):
        clips = sorted(folder.glob("drc/window*.gds"), key=lambda path: int(re.findall(r"\d+", path.stem)[0]))
        if not clips:
            sys.exit(f"drc_windows: no window clips in {folder}/drc")
        placed = set()
        for clip in clips:
            square = grid.place(clip)
            if square is None:
                sys.exit(f"drc_windows: {clip} holds no cut")
            placed.add(square)
        for square in placed:
            counts[square] = counts.get(square, 0) + 1
        new = placed - seen
        seen |= placed
        print(f"{folder.name}\t{len(placed)} windows\t{len(new)} new\t{len(seen)} so far")
    total = grid.columns * grid.rows
    print(f"{len(seen)} of {total} windows judged; row/column, north at the top")
    print("r/c " + "".join(f"{column:>3}" for column in range(grid.columns)))
    for row in reversed(range(grid.rows)):
        print(f"{row:>3} " + "".join(f"{counts.get((column, row), '.'):>3}" for column in range(grid.columns)))
    never = [f"c{column}r{row}" for row in range(grid.rows) for column in range(grid.columns) if (column, row) not in counts]
    print(f"never judged: {len(never)}")
    for start in range(0, len(never), 12):
        print(" ".join(never[start:start + 12]))


if __name__ == "__main__":
    main()
