#!/usr/bin/env python3
"""Lists the DRC windows that each sign-off draw ran the deck on, the markers of each draw, and how much of the die their union covers."""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import numpy

WINDOW_SIZE = 10.0
DRAW_NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")


def fail(errors):
    for error in errors:
        print(f"  {error}")
    print(f"FAIL drc_windows: {len(errors)} problem(s) in the draw folders")
    return 1


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def read_window(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    return layout.dbu, top.bbox(), numpy.array(boxes, dtype=float)


class Grid:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.columns = math.ceil(width / WINDOW_SIZE - 1e-9)
        self.rows = math.ceil(height / WINDOW_SIZE - 1e-9)
        self.pitch_x = width / self.columns
        self.pitch_y = height / self.rows

    @property
    def count(self):
        return self.columns * self.rows

    def name(self, cell):
        return f"c{cell[0]:02d}r{cell[1]:02d}"

    def cell_at(self, x, y):
        column = min(self.columns - 1, max(0, int(x // self.pitch_x)))
        row = min(self.rows - 1, max(0, int(y // self.pitch_y)))
        return column, row

    # Each window GDS holds every shape that touches its window, whole, so long rails, straps and
    # the die outline reach far outside it. Every shape votes for each grid cell that its box
    # touches, and the window is the cell with the most votes.
    def locate(self, boxes):
        columns = numpy.clip((boxes[:, [0, 2]] // self.pitch_x).astype(int), 0, self.columns - 1)
        rows = numpy.clip((boxes[:, [1, 3]] // self.pitch_y).astype(int), 0, self.rows - 1)
        votes = numpy.zeros((self.columns + 1, self.rows + 1), dtype=numpy.int64)
        numpy.add.at(votes, (columns[:, 0], rows[:, 0]), 1)
        numpy.add.at(votes, (columns[:, 1] + 1, rows[:, 0]), -1)
        numpy.add.at(votes, (columns[:, 0], rows[:, 1] + 1), -1)
        numpy.add.at(votes, (columns[:, 1] + 1, rows[:, 1] + 1), 1)
        votes = votes.cumsum(axis=0).cumsum(axis=1)[: self.columns, : self.rows]
        best = votes.max()
        cells = [tuple(int(value) for value in cell) for cell in numpy.argwhere(votes == best)]
        return cells, int(best), len(boxes)


def read_report(folder, errors):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        errors.append(f"{folder}: no report.json")
        return None
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        errors.append(f"{path}: {error}")
        return None

    drc = report.get("checks", {}).get("drc")
    if "drc" in report.get("not_run", []) or drc is None:
        errors.append(f"{path}: the drc check did not run")
        return None
    if drc.get("status") not in ("pass", "fail"):
        errors.append(f"{path}: the drc check did not run (status {drc.get('status')})")
        return None
    if not any(item.get("name") == "deck" for item in drc.get("items", [])):
        errors.append(f"{path}: the drc check has no deck item, so the deck did not run")
        return None
    return drc


def read_markers(path, errors):
    markers = []
    if not os.path.isfile(path):
        errors.append(f"{path} not found")
        return markers
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            except ValueError:
                errors.append(f"{path}:{number}: not a rule and a box: {line.strip()}")
                continue
            markers.append((fields[0], (x0 + x1) / 2, (y0 + y1) / 2))
    return markers


def read_draw(folder, errors):
    before = len(errors)
    drc = read_report(folder, errors)

    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")), key=window_number)
    if not paths:
        errors.append(f"{folder}: no drc/window*.gds files")

    drawn = total = None
    for note in drc.get("notes", []) if drc else []:
        match = DRAW_NOTE.search(note)
        if match:
            drawn, total = int(match.group(1)), int(match.group(2))
    if drawn is not None and paths and drawn != len(paths):
        errors.append(f"{folder}: the note says {drawn} windows, drc/ holds {len(paths)} window files")

    markers = read_markers(os.path.join(folder, "drc", "violations.txt"), errors) if drc else []
    if len(errors) > before:
        return None

    windows = []
    for path in paths:
        dbu, outline, boxes = read_window(path)
        if len(boxes) == 0:
            errors.append(f"{path}: no shapes")
            continue
        windows.append((window_number(path), boxes * dbu, outline.to_dtype(dbu)))
    return {"folder": folder, "drc": drc, "windows": windows, "markers": markers, "total": total}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="output folder of a signoff run (its --out)")
    args = parser.parse_args()

    errors = []
    draws = [read_draw(folder, errors) for folder in args.folders]
    if errors:
        return fail(errors)

    # Die outline
    width = max(outline.right for draw in draws for _, _, outline in draw["windows"])
    height = max(outline.top for draw in draws for _, _, outline in draw["windows"])
    grid = Grid(width, height)
    for draw in draws:
        if draw["total"] is not None and draw["total"] != grid.count:
            errors.append(f"{draw['folder']}: the note says {draw['total']} windows, "
                          f"the {width:.3f} x {height:.3f} um die has {grid.count}")

    # Window cells
    for draw in draws:
        cells = {}
        for number, boxes, _ in draw["windows"]:
            found, votes, shapes = grid.locate(boxes)
            if len(found) != 1:
                names = ", ".join(grid.name(cell) for cell in found)
                errors.append(f"{draw['folder']}: window{number} fits {names} equally ({votes} of {shapes} shapes)")
                continue
            if found[0] in cells.values():
                errors.append(f"{draw['folder']}: window{number} repeats {grid.name(found[0])}")
            cells[number] = found[0]
        draw["cells"] = cells
    if errors:
        return fail(errors)

    print(f"die {width:.3f} x {height:.3f} um, {grid.columns} columns x {grid.rows} rows of "
          f"{grid.pitch_x:.3f} x {grid.pitch_y:.3f} um, {grid.count} windows")
    print("cell cCCrRR is column CC from the west edge and row RR from the south edge, from 0")

    union = set()
    for draw in draws:
        drc = draw["drc"]
        cells = draw["cells"]
        union.update(cells.values())
        print()
        print(f"draw {draw['folder']}: drc {drc['status']} in {drc.get('seconds', 0):.0f} s, "
              f"{len(cells)} windows")
        for item in drc.get("items", []):
            print(f"  item {item['name']} {item['status']}: {item.get('text', '')}")
        for name, figure in drc.get("figures", {}).items():
            value = figure.get("value") if isinstance(figure, dict) else figure
            print(f"  figure {name} {value}")
        for note in drc.get("notes", []):
            print(f"  note {note}")

        by_rule = collections.Counter(rule for rule, _, _ in draw["markers"])
        print(f"  violations.txt: {len(draw['markers'])} markers in {len(by_rule)} rules")
        for rule, count in sorted(by_rule.items(), key=lambda pair: (-pair[1], pair[0])):
            print(f"    {rule:24s} {count:7d}")

        # A marker is counted in the grid cell that holds its centre. Markers in a window's margin
        # fall in the neighbouring cell, which the draw may not have drawn.
        by_cell = collections.Counter(grid.cell_at(x, y) for _, x, y in draw["markers"])
        outside = sum(count for cell, count in by_cell.items() if cell not in cells.values())
        print(f"  windows (file, cell, markers centred in the cell), {outside} markers centred outside them:")
        for number, cell in sorted(cells.items()):
            print(f"    window{number:<4d} {grid.name(cell)} {by_cell.get(cell, 0):7d}")

    share = 100.0 * len(union) / grid.count
    print()
    print(f"union of {len(draws)} draw(s): {len(union)} of {grid.count} windows ({share:.1f}%), "
          f"{grid.count - len(union)} never drawn")
    print("map, north at the top, # drawn:")
    for row in reversed(range(grid.rows)):
        line = "".join("#" if (column, row) in union else "." for column in range(grid.columns))
        print(f"  r{row:02d} {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
