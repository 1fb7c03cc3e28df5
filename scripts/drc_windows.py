#!/usr/bin/env python3
"""Window accounting of the sign-off command's DRC draws on a release layout.

The DRC deck judges a die of more than 36 windows of 10 um on a share of
them, and each --seed draw takes another share. A draw counts only when it
ran to a verdict on the release layout, and its windows are then kept, one
row a draw, in the committed table runs/drc_draws.tsv, so that the map of
judged windows is rebuilt from the repository alone.

Usage:
  drc_windows.py PRODUCT map [FOLDER...]
      Map of the table's draws on PRODUCT (rows north to south, the count of
      draws that judged each window) and the windows never judged. Each
      FOLDER is examined as a further draw, and added to the map only if it
      counts (nothing is written).
  drc_windows.py PRODUCT add FOLDER SEED DRAW
      Examine a draw folder and, if it counts, add its row to the table
      under the name DRAW (the seed is the one given to --seed, or "none").
  drc_windows.py PRODUCT estimate FINISH_DEF [DRAWS]
      Each window's chance per draw from the layout's signal wiring, the
      expected new windows of each table draw against what it found, and
      of each of DRAWS further draws (default 10), and the windows never
      judged with their chance and what they hold (SRAM, channel, lane band,
      north band, corner).

A draw counts when (1) its report.json exists and reads; (2) its drc check
ended in pass or fail, with the deck item ended in pass or fail after its
rules ran, the marker counts among the figures, and the note that names how
many windows the deck ran on; (3) the layout that the command exported from
the database it judged (layout/final.def and final.v) has the digests of the
release layout's export, the "signoff" rows of flow/products/PRODUCT.digests;
(4) it holds as many window clips as the note says, each placed on one square
of the die's grid; and (5) its seed is not in the table for that product
already, nor its window list a table draw's. Any other draw is named with its
reason and left out: a draw stopped by a time-out, a kill or the end of a
session has its clips but no report. Table rows whose digests are not the
release's are named and left out of the map in the same way.

A window is placed on the die's grid of 10 um squares by the cuts in its
clip: their span's centre names the square, the majority of cut centres must
fall in it and none may lie beyond its margin, or the draw is left out.
"""

import hashlib
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "runs" / "drc_draws.tsv"
WINDOW_UM = 10
MARGIN_UM = 0.6
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)
COLUMNS = ("product", "draw", "seed", "def", "netlist", "judged", "stock", "minutes", "windows")
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
SQUARE = re.compile(r"c(\d+)r(\d+)")
DECK_RAN = re.compile(r"ran \d+ rules")


class LeftOut(Exception):
    """A draw that does not count, with the reason."""


def die_of(product):
    """Die size from the product file: its core and the die margin of the floorplan script."""
    values = {}
    for path in (ROOT / "flow" / "products" / f"{product}.tcl", ROOT / "flow" / "floorplan.tcl"):
        for name, value in re.findall(r"^set (core_width|core_height|die_margin) ([0-9.]+)$", path.read_text(), re.M):
            values.setdefault(name, float(value))
    missing = {"core_width", "core_height", "die_margin"} - set(values)
    if missing:
        sys.exit(f"drc_windows: {product}: no {', '.join(sorted(missing))} in its product file or the floorplan script")
    return values["core_width"] + 2 * values["die_margin"], values["core_height"] + 2 * values["die_margin"]


def release_export(product):
    """The sign-off command's export of the release database: its DEF and netlist digests."""
    path = ROOT / "flow" / "products" / f"{product}.digests"
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "signoff":
            rows[fields[1]] = fields[2]
    if set(rows) != {"def", "netlist"}:
        sys.exit(f"drc_windows: {path} has no signoff def and netlist rows")
    return rows


class Grid:
    def __init__(self, width, height):
        self.columns = math.ceil(width / WINDOW_UM)
        self.rows = math.ceil(height / WINDOW_UM)
        self.pitch = (width / self.columns, height / self.rows)
        self.total = self.columns * self.rows

    def names(self):
        return [f"c{column}r{row}" for row in range(self.rows) for column in range(self.columns)]

    def square(self, x, y):
        return (min(int(x // self.pitch[0]), self.columns - 1), min(int(y // self.pitch[1]), self.rows - 1))

    def place(self, path):
        import klayout.db as db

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
        if not boxes:
            raise LeftOut(f"{path.name} holds no cut")
        span = db.DBox()
        for box in boxes:
            span += box
        column, row = self.square(span.center().x, span.center().y)
        zone = db.DBox(column * self.pitch[0], row * self.pitch[1], (column + 1) * self.pitch[0],
                       (row + 1) * self.pitch[1]).enlarged(MARGIN_UM + 0.2)
        counts = {}
        for box in boxes:
            key = self.square(box.center().x, box.center().y)
            counts[key] = counts.get(key, 0) + 1
        majority = max(counts, key=counts.get)
        outside = sum(1 for box in boxes if not zone.contains(box.center()))
        if majority != (column, row) or outside:
            raise LeftOut(f"{path.name} spans more than one square (majority c{majority[0]}r{majority[1]}, "
                          f"{outside} cuts outside c{column}r{row})")
        return f"c{column}r{row}"


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for number, line in enumerate(TABLE.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == list(COLUMNS):
            continue
        if len(fields) != len(COLUMNS):
            sys.exit(f"drc_windows: {TABLE.name}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        row["windows"] = row["windows"].split()
        if not all(SQUARE.fullmatch(name) for name in row["windows"]):
            sys.exit(f"drc_windows: {TABLE.name}:{number}: unreadable window list")
        rows.append(row)
    return rows


def write_row(row):
    new = not TABLE.exists()
    with TABLE.open("a") as out:
        if new:
            out.write("# DRC draws on the release layouts, one row a draw; written by scripts/drc_windows.py add.\n")
            out.write("# def, netlist: SHA-256 of the sign-off command's export of the database it judged;\n")
            out.write("# judged, stock: markers judged and markers in rules that stock blocks break too;\n")
            out.write("# minutes: the drc check's time; windows: the squares judged (column, row from the south-west).\n")
            out.write("\t".join(COLUMNS) + "\n")
        out.write("\t".join(str(row[name]) if name != "windows" else " ".join(row[name]) for name in COLUMNS) + "\n")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def examine(product, folder, grid, release, table_rows, seed=None):
    """Return the row of a draw that counts, or raise LeftOut."""
    report_path = folder / "report.json"
    if not report_path.is_file():
        clips = len(list(folder.glob("drc/window*.gds")))
        raise LeftOut(f"no report.json ({clips} window clips): the draw did not end")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["drc"]
    except (ValueError, KeyError) as error:
        raise LeftOut(f"report.json unreadable or without a drc check ({error})")
    if report.get("name") != product:
        raise LeftOut(f"report of {report.get('name')}, not {product}")
    if check.get("status") not in ("pass", "fail"):
        raise LeftOut(f"drc check ended in {check.get('status')}, not a verdict")
    deck = [item for item in check.get("items", []) if item.get("name") == "deck"]
    if len(deck) != 1 or deck[0].get("status") not in ("pass", "fail") or not DECK_RAN.match(deck[0].get("text", "")):
        raise LeftOut("the deck item did not end in a verdict with its rules run")
    figures = report.get("figures", {})
    if not all(isinstance(figures.get(name), int) for name in ("drc_violations", "drc_stock_markers")):
        raise LeftOut("no marker counts among the report's figures")
    notes = [NOTE.search(note) for note in check.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        raise LeftOut("no note of the windows the deck ran on")
    ran, total = int(notes[0][1]), int(notes[0][2])
    if total != grid.total:
        raise LeftOut(f"the die has {total} windows by the report, {grid.total} by the product file")
    for kind, name in (("def", "final.def"), ("netlist", "final.v")):
        path = folder / "layout" / name
        if not path.is_file():
            raise LeftOut(f"no layout/{name}")
        if digest(path) != release[kind]:
            raise LeftOut(f"layout/{name} digest {digest(path)[:16]}... is not the release layout's {release[kind][:16]}...")
    if seed is not None and seed != "none" and seed in {row["seed"] for row in table_rows}:
        raise LeftOut(f"seed {seed} is in the table for {product} already")
    clips = sorted(folder.glob("drc/window*.gds"), key=lambda path: int(re.findall(r"\d+", path.stem)[0]))
    if len(clips) != ran:
        raise LeftOut(f"{len(clips)} window clips where the deck ran on {ran}")
    windows = sorted({grid.place(clip) for clip in clips}, key=lambda name: tuple(map(int, SQUARE.fullmatch(name).groups()))[::-1])
    if len(windows) != ran:
        raise LeftOut(f"{ran} clips on {len(windows)} squares")
    same = [row["draw"] for row in table_rows if row["windows"] == windows]
    if same:
        raise LeftOut(f"its windows are those of the table's draw {same[0]}: the same draw again")
    return {"product": product, "draw": None, "seed": seed, "def": release["def"], "netlist": release["netlist"],
            "judged": figures.get("drc_violations"), "stock": figures.get("drc_stock_markers"),
            "minutes": round(check.get("seconds", 0) / 60), "windows": windows}


def counted_rows(product, release):
    rows = []
    for row in read_table():
        if row["product"] != product:
            continue
        if (row["def"], row["netlist"]) != (release["def"], release["netlist"]):
            print(f"left out: table row {row['draw']} (seed {row['seed']}): its digests are not the release layout's")
            continue
        rows.append(row)
    return rows


def print_map(grid, draws):
    counts, seen = {}, set()
    for name, windows in draws:
        placed = set(windows)
        for square in placed:
            counts[square] = counts.get(square, 0) + 1
        new = placed - seen
        seen |= placed
        print(f"{name}\t{len(placed)} windows\t{len(new)} new\t{len(seen)} so far")
    print(f"{len(seen)} of {grid.total} windows judged; row/column, north at the top")
    print("r/c " + "".join(f"{column:>3}" for column in range(grid.columns)))
    for row in reversed(range(grid.rows)):
        print(f"{row:>3} " + "".join(f"{counts.get(f'c{column}r{row}', '.'):>3}" for column in range(grid.columns)))
    never = [name for name in grid.names() if name not in counts]
    print(f"never judged: {len(never)}")
    for start in range(0, len(never), 12):
        print(" ".join(never[start:start + 12]))
    return seen


def command_map(product, folders):
    grid, release = Grid(*die_of(product)), release_export(product)
    rows = counted_rows(product, release)
    draws = [(row["draw"], row["windows"]) for row in rows]
    for folder in map(Path, folders):
        try:
            row = examine(product, folder, grid, release, rows)
        except LeftOut as reason:
            print(f"left out: {folder}: {reason}")
            continue
        draws.append((folder.name, row["windows"]))
    print_map(grid, draws)


def command_add(product, folder, seed, name):
    grid, release = Grid(*die_of(product)), release_export(product)
    rows = counted_rows(product, release)
    if any(row["draw"] == name for row in rows):
        sys.exit(f"drc_windows: a draw named {name} is in the table for {product} already")
    try:
        row = examine(product, Path(folder), grid, release, rows, seed)
    except LeftOut as reason:
        print(f"left out: {folder}: {reason}")
        sys.exit(1)
    row["draw"] = name
    seen = set().union(*(set(r["windows"]) for r in rows)) if rows else set()
    write_row(row)
    print(f"added {product} {name} (seed {seed}): {len(row['windows'])} windows, "
          f"{len(set(row['windows']) - seen)} new, {len(seen | set(row['windows']))} of {grid.total} judged")


def wiring(def_path, grid):
    """Signal wire segments and via cuts per window, from the routed DEF's NETS section."""
    import numpy as np

    text = Path(def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)[1]
    vias = {}
    section = re.search(r"^VIAS \d+ ;$(.*?)^END VIAS$", text, re.M | re.S)
    for name, body in re.findall(r"^ *- (\S+)(.*?);$", section[1] if section else "", re.M | re.S):
        vias[name] = max(1, body.count("RECT") + body.count("POLYGON"))
    points = []
    for path in re.split(r"\n\s+(?:NEW|\+ ROUTED|\+ FIXED) ", nets):
        last = None
        if not re.match(r"M\d+ ", path):
            continue
        for word in re.findall(r"\([^)]*\)|\S+", path.split(";")[0].split(" + ")[0]):
            if word[0] == "(":
                x, y = word.split()[1:3]
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last and point != last:
                    points.append((min(point[0], last[0]), min(point[1], last[1]), 1))
                last = point
            elif last and (word in vias or word.startswith("VIA") or word.endswith("_VIA")):
                points.append((last[0], last[1], vias.get(word, 3)))
    points = np.array(points, dtype=float)
    xs = np.linspace(0, grid.columns * grid.pitch[0] * units, grid.columns + 1)
    ys = np.linspace(0, grid.rows * grid.pitch[1] * units, grid.rows + 1)
    return np.histogram2d(points[:, 0], points[:, 1], (xs, ys), weights=points[:, 2])[0]


def macro_boxes(def_path):
    """Boxes of the placed macros (um), their sizes from the kit's LEF of each macro."""
    import os

    text = Path(def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    lef_folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    sizes, boxes = {}, []
    for macro, x, y, orient in re.findall(r"^ *- \S+ (fakeram\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        if macro not in sizes:
            lef = lef_folder / f"{macro}.lef"
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", lef.read_text()) if lef.is_file() else None
            if not size:
                sys.exit(f"drc_windows: no SIZE for {macro} in {lef}")
            sizes[macro] = (float(size[1]), float(size[2]))
        width, height = sizes[macro]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if not boxes:
        sys.exit(f"drc_windows: no SRAM among the components of {def_path}")
    return boxes


def holds(name, grid, boxes):
    """What a window holds: SRAM (at least half its area over one), SRAM edge, a channel between
    SRAMs, the SRAM row's east or west margin, the lane band south of the row or the north band,
    and whether it is a corner of the die."""
    column, row = map(int, SQUARE.fullmatch(name).groups())
    x0, y0 = column * grid.pitch[0], row * grid.pitch[1]
    x1, y1 = x0 + grid.pitch[0], y0 + grid.pitch[1]
    area = grid.pitch[0] * grid.pitch[1]
    over = sum(max(0, min(x1, b[2]) - max(x0, b[0])) * max(0, min(y1, b[3]) - max(y0, b[1])) for b in boxes)
    south, north = min(b[1] for b in boxes), max(b[3] for b in boxes)
    west, east = min(b[0] for b in boxes), max(b[2] for b in boxes)
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    if over >= area / 2:
        kind = "SRAM"
    elif centre_y < south:
        kind = "lane band"
    elif centre_y > north:
        kind = "north band"
    elif centre_x < west or centre_x > east:
        kind = "SRAM row margin"
    else:
        kind = "channel"
    if 0 < over < area / 2:
        kind += ", SRAM edge"
    if column in (0, grid.columns - 1) and row in (0, grid.rows - 1):
        kind += ", corner"
    return kind


def command_estimate(product, def_path, further):
    """A draw is taken as weighted sampling without replacement: each window's key is an
    exponential draw divided by its weight (its wiring plus a floor), and the lowest keys
    are judged. The chance of each window per draw comes from 20,000 simulated draws."""
    import numpy as np

    grid, release = Grid(*die_of(product)), release_export(product)
    rows = counted_rows(product, release)
    picked = len(rows[0]["windows"]) if rows else max(36, math.ceil(grid.total / 5))
    wires = wiring(def_path, grid)
    weight = wires + wires.max() / 100 + 1
    generator = np.random.default_rng(1)
    chance = np.zeros(wires.shape)
    trials = 20000
    for _ in range(trials):
        keys = generator.exponential(size=wires.shape) / weight
        chance.flat[np.argsort(keys, axis=None)[:picked]] += 1
    chance /= trials
    names = {f"c{column}r{row}": (column, row) for column in range(grid.columns) for row in range(grid.rows)}
    print(f"{product}: {picked} of {grid.total} windows a draw; chance per draw from the wiring of {def_path}")
    print("draw\texpected new\tfound new\tjudged so far")
    seen = set()
    for row in rows:
        expected = sum(chance[names[name]] for name in names if name not in seen)
        found = set(row["windows"]) - seen
        seen |= set(row["windows"])
        print(f"{row['draw']}\t{expected:.1f}\t{len(found)}\t{len(seen)}")
    unseen = [name for name in names if name not in seen]
    remaining = {name: chance[names[name]] for name in unseen}
    print("further draw\texpected new\texpected judged")
    judged = float(len(seen))
    for draw in range(1, further + 1):
        expected = sum(remaining.values())
        judged += expected
        print(f"+{draw}\t{expected:.1f}\t{judged:.0f}")
        remaining = {name: p * (1 - chance[names[name]]) for name, p in remaining.items()}
    boxes = macro_boxes(def_path)
    kinds = {name: holds(name, grid, boxes) for name in unseen}
    print("unreached by kind\twindows\tsum of chances per draw")
    for kind in sorted(set(kinds.values())):
        members = [name for name in unseen if kinds[name] == kind]
        print(f"{kind}\t{len(members)}\t{sum(chance[names[name]] for name in members):.3f}")
    print("window\twires\tchance per draw\tholds")
    for name in sorted(unseen, key=lambda name: chance[names[name]]):
        print(f"{name}\t{int(wires[names[name]])}\t{chance[names[name]]:.4f}\t{kinds[name]}")


def main():
    args = sys.argv[1:]
    if len(args) < 2 or args[1] not in ("map", "add", "estimate"):
        sys.exit(__doc__)
    product, command = args[0], args[1]
    if not (ROOT / "flow" / "products" / f"{product}.tcl").is_file():
        sys.exit(f"drc_windows: no product file for {product}")
    if command == "map":
        command_map(product, args[2:])
    elif command == "add" and len(args) == 5:
        command_add(product, args[2], args[3], args[4])
    elif command == "estimate" and len(args) in (3, 4):
        command_estimate(product, args[2], int(args[3]) if len(args) == 4 else 10)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
