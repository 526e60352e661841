#!/usr/bin/env python3
"""DRC window map"""

import glob
import json
import math
import multiprocessing
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 1.0
SUPPLY_VIA_LAYER = (55, 0)


def fail(message):
    print(f"drc windows: FAIL, {message}")
    sys.exit(1)


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        fail(f"no UNITS or DIEAREA in {def_path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def macro_boxes(def_path, lef_path):
    """Footprints of the macros that the LEF defines, in um"""
    sizes = {}
    with open(lef_path) as handle:
        pattern = r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)"
        for name, x, y in re.findall(pattern, handle.read(), re.S | re.M):
            sizes[name] = (float(x), float(y))
    if not sizes:
        fail(f"no MACRO with a SIZE in {lef_path}")
    with open(def_path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    pattern = r"- (\S+) (\S+)\s*(?:\+ \S+ \S+\s*)*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    for _, master, x, y, orient in re.findall(pattern, text):
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            boxes.append((int(x) / scale, int(y) / scale, int(x) / scale + w, int(y) / scale + h))
    if not boxes:
        fail(f"no instance of {', '.join(sizes)} placed in {def_path}")
    return boxes


def window_centre(path):
    """Centre of one window, from the supply vias between M5 and M6

    A window holds every shape that it touches, whole, so cells and straps
    reach past it. The M5 to M6 supply vias stand every 5.4 um each way
    over cells and SRAMs alike, so the middle of those in a window lies
    within 2.7 um of its centre. A window without them falls back to the
    centre of its small shapes."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    vias = db.DBox()
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if (info.layer, info.datatype) == SUPPLY_VIA_LAYER:
                vias += box
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                centre = box.center()
                xs.append(centre.x)
                ys.append(centre.y)
    if not vias.empty():
        centre = vias.center()
        return path, (centre.x, centre.y)
    if not xs:
        return path, None
    return path, ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def read_draw(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no report.json in {folder}")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{folder} has no drc group")
    if drc.get("status") != "pass":
        fail(f"{folder}: drc {drc.get('status')}")
    counts = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            counts = int(match.group(1)), int(match.group(2))
    if counts is None:
        fail(f"{folder}: no window count among the drc notes")
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if len(files) != counts[0]:
        fail(f"{folder}: {len(files)} window files for {counts[0]} windows read")
    return files, counts[1], report.get("inputs", {})


def main():
    if len(sys.argv) < 4:
        fail("usage: drc_windows.py FINAL_DEF MACRO_LEF DRAW_FOLDER...")
    width, height = die_size(sys.argv[1])
    macros = macro_boxes(sys.argv[1], sys.argv[2])
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / rows

    # Read every draw's windows
    draws = {}
    layouts = set()
    for folder in sys.argv[3:]:
        files, total, inputs = read_draw(folder)
        if total != columns * rows:
            fail(f"{folder}: {total} windows on the die, {columns} x {rows} expected")
        # Compare the DEFs only: a GDS also holds the date it was written
        layouts.add(tuple(sorted((name, digest) for name, digest in inputs.items() if name.endswith(".def"))))
        draws[folder] = files
    if len(layouts) != 1 or not next(iter(layouts)):
        fail("the draws read different layouts, or name no DEF")

    # Place each window on the grid by the centre of its small shapes
    every_file = [path for files in draws.values() for path in files]
    with multiprocessing.Pool(int(os.environ.get("DRC_WINDOW_JOBS", "4"))) as pool:
        centres = dict(pool.map(window_centre, every_file))
    # A window whose shapes lean to one side, at the core's edge or beside an
    # SRAM, can land on its neighbour's cell. The windows nearest their
    # cells' centres are placed first, and a window whose cell is taken goes
    # to the free neighbouring cell nearest its centre.
    read = {}
    moved = 0
    for folder, files in draws.items():
        cells = set()
        placed = []
        for path in files:
            centre = centres[path]
            if centre is None:
                fail(f"{path} holds no small shape to place it by")
            cell = (int(centre[0] // pitch_x), int(centre[1] // pitch_y))
            if not (0 <= cell[0] < columns and 0 <= cell[1] < rows):
                fail(f"{path} lies off the die at {centre}")
            offset = math.hypot(centre[0] - (cell[0] + 0.5) * pitch_x, centre[1] - (cell[1] + 0.5) * pitch_y)
            placed.append((offset, path, centre, cell))
        seen = {}
        for offset, path, centre, cell in sorted(placed):
            key = (round(centre[0], 4), round(centre[1], 4))
            if key in seen:
                fail(f"{path} and {seen[key]} hold the same window in one draw")
            seen[key] = path
            if cell in cells:
                free = [(math.hypot(centre[0] - (column + 0.5) * pitch_x, centre[1] - (row + 0.5) * pitch_y), (column, row))
                        for column in range(cell[0] - 1, cell[0] + 2) for row in range(cell[1] - 1, cell[1] + 2)
                        if 0 <= column < columns and 0 <= row < rows and (column, row) not in cells]
                if not free:
                    fail(f"{path} falls on window {cell} a second time in one draw, with no free neighbour")
                cell = min(free)[1]
                moved += 1
            cells.add(cell)
            read[cell] = read.get(cell, 0) + 1
        print(f"{folder}: {len(cells)} windows")
    print(f"{moved} windows placed on a neighbouring cell")

    # Map of reads, north row first
    print(f"reads per window, {columns} x {rows} windows of {pitch_x:.2f} x {pitch_y:.2f} um, north at the top")
    for row in reversed(range(rows)):
        line = "".join(str(min(read.get((column, row), 0), 9)) if read.get((column, row)) else "." for column in range(columns))
        print(f"{row:3d} {line}")
    unread = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in read]
    print(f"{len(draws)} draws read {len(read)} of {columns * rows} windows "
          f"({100.0 * len(read) / (columns * rows):.1f}% of the die); {len(unread)} unread")

    # Split the unread windows by the share of their area under a macro
    def macro_share(column, row):
        x0, y0 = column * pitch_x, row * pitch_y
        x1, y1 = x0 + pitch_x, y0 + pitch_y
        covered = sum(max(0.0, min(x1, bx1) - max(x0, bx0)) * max(0.0, min(y1, by1) - max(y0, by0))
                      for bx0, by0, bx1, by1 in macros)
        return covered / (pitch_x * pitch_y)
    over_macros = [cell for cell in unread if macro_share(*cell) > 0.5]
    print(f"unread: {len(over_macros)} windows mostly over the {len(macros)} macros, "
          f"{len(unread) - len(over_macros)} mostly over cells")
    for column, row in unread:
        if (column, row) not in over_macros:
            print(f"unread window {column},{row} over cells: x {column * pitch_x:.2f}-{(column + 1) * pitch_x:.2f} um, "
                  f"y {row * pitch_y:.2f}-{(row + 1) * pitch_y:.2f} um")


if __name__ == "__main__":
    main()
