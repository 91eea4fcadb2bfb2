#!/usr/bin/env python3
"""Find which 10 um windows of the die each sampled DRC run covered."""

import argparse
import math
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.6


def outline(gds, top):
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"drc_windows: no cell {top} in {gds}")
    return cell.dbbox()


def macro_boxes(def_path, lef_path, master):
    """Placed outlines of every instance of one macro, from the DEF and the macro's LEF."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef_path).read(), re.M)
    if not size:
        sys.exit(f"drc_windows: no SIZE in {lef_path}")
    width, height = map(float, size.groups())
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = re.findall(rf"^\s*- \S+ {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    if not placed:
        sys.exit(f"drc_windows: no placed {master} in {def_path}")
    boxes = []
    for x, y, orient in placed:
        turned = orient in ("E", "W", "FE", "FW")
        across, up = (height, width) if turned else (width, height)
        boxes.append(db.DBox(int(x) / units, int(y) / units, int(x) / units + across, int(y) / units + up))
    return boxes


def grid(box):
    columns = math.ceil(box.width() / WINDOW_UM)
    lines = math.ceil(box.height() / WINDOW_UM)
    return columns, lines, box.width() / columns, box.height() / lines


def window_of(path, box, columns, lines, pitch_x, pitch_y):
    """The window whose cut-out zone every shape of a cut-out touches.

    The cut-out holds each shape that touches the window grown by the margin,
    whole, and the nearest tap, so the window is the square that the most
    shapes touch once grown by the margin. Its neighbours miss the shapes
    that lie beyond the window's far side."""
    layout = db.Layout()
    layout.read(str(path))
    counts = {}
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                shape_box = shape.dbbox()
                first_column = max(0, math.floor((shape_box.left - MARGIN_UM - box.left) / pitch_x))
                last_column = min(columns - 1, math.floor((shape_box.right + MARGIN_UM - box.left) / pitch_x))
                first_line = max(0, math.floor((shape_box.bottom - MARGIN_UM - box.bottom) / pitch_y))
                last_line = min(lines - 1, math.floor((shape_box.top + MARGIN_UM - box.bottom) / pitch_y))
                for column in range(first_column, last_column + 1):
                    for line in range(first_line, last_line + 1):
                        counts[column, line] = counts.get((column, line), 0) + 1
    if not counts:
        sys.exit(f"drc_windows: no shapes in {path}")
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    if len(ranked) > 1 and ranked[1][1] >= ranked[0][1]:
        sys.exit(f"drc_windows: {path} has no clear window ({ranked[0]} against {ranked[1]})")
    return ranked[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the die's GDS, as the drc check read it")
    parser.add_argument("--top", default="mendon")
    parser.add_argument("--out", help="a CSV of run, window file, column and line")
    parser.add_argument("--def", dest="def_path", help="the routed DEF, to count windows over macros")
    parser.add_argument("--macro-lef", help="the macro's LEF")
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--map", action="store_true", help="print the die, north up, with the first run to draw each window")
    parser.add_argument("runs", nargs="+", help="name=folder, each the drc folder of one sampled run")
    args = parser.parse_args()

    box = outline(args.gds, args.top)
    columns, lines, pitch_x, pitch_y = grid(box)
    total = columns * lines
    union, rows = set(), []
    for run in args.runs:
        name, _, folder = run.partition("=")
        files = sorted(pathlib.Path(folder).glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if not files:
            sys.exit(f"drc_windows: no window*.gds in {folder}")
        drawn = set()
        for path in files:
            square = window_of(path, box, columns, lines, pitch_x, pitch_y)
            if square in drawn:
                sys.exit(f"drc_windows: {path} repeats window {square} of run {name}")
            drawn.add(square)
            rows.append((name, path.name, *square))
        new = drawn - union
        union |= drawn
        print(f"{name:10s} {len(drawn):4d} windows, {len(new):4d} new, union {len(union):4d} of {total} "
              f"({100.0 * len(union) / total:.1f}%)")
    if args.map:
        first = {}
        for name, _, column, line in rows:
            first.setdefault((column, line), name[-1])
        for line in reversed(range(lines)):
            print("    " + "".join(first.get((column, line), ".") for column in range(columns)))
    if args.out:
        with open(args.out, "w") as table:
            table.write(f"# Generated by scripts/drc_windows.py from {args.gds} and the window files of each run.\n")
            table.write("run,file,column,line\n")
            table.writelines(f"{name},{file},{column},{line}\n" for name, file, column, line in rows)
    if args.def_path:
        macros = macro_boxes(args.def_path, args.macro_lef, args.macro)

        def over_macro(square):
            column, line = square
            centre = db.DPoint(box.left + (column + 0.5) * pitch_x, box.bottom + (line + 0.5) * pitch_y)
            return any(macro.contains(centre) for macro in macros)

        squares = [(column, line) for column in range(columns) for line in range(lines)]
        kinds = {"over a macro": [s for s in squares if over_macro(s)],
                 "elsewhere": [s for s in squares if not over_macro(s)]}
        for kind, members in kinds.items():
            covered = len(set(members) & union)
            print(f"{kind:13s} {covered:4d} of {len(members):4d} windows ({100.0 * covered / len(members):.1f}%)")
    print(f"die {box.width():.3f} x {box.height():.3f} um, {columns} x {lines} windows of "
          f"{pitch_x:.3f} x {pitch_y:.3f} um; union {len(union)} of {total} ({100.0 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    main()
