#!/usr/bin/env python3
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
HALO_UM = 0.6
STRAY_SHARE = 0.01


def fail(message):
    sys.exit(f"drc_windows: {message}")


# CLIPS

def clip_paths(folder):
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not paths:
        fail(f"{folder}: no drc/window*.gds")
    return sorted(paths, key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))


def read_clip(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()

    # The die boundary is kept whole in every clip, so it says nothing about the window.
    layers = [layer for layer in layout.layer_indexes()
              if not (top.shapes(layer).size() == 1 and top.dbbox_per_layer(layer) == die)]
    return layout, layers


def touching(top, layers, box):
    return sum(db.Region(top.begin_shapes_rec_touching(layer, box)).count() for layer in layers)


# GRID

def window_count_stated(folder):
    try:
        report = json.load(open(os.path.join(folder, "report.json")))
    except FileNotFoundError:
        return None
    for note in report.get("checks", {}).get("drc", {}).get("notes", []):
        match = re.search(r"of the die's (\d+) windows", note)
        if match:
            return int(match.group(1))
    return None


def derive_grid(die, folders):
    if die.empty() or die.left != 0 or die.bottom != 0:
        fail(f"cannot derive the grid: die box {die}")

    # Windows are nominally 10 um, and the die is split evenly into that many.
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)

    # Window count against the reports
    stated = {window_count_stated(folder) for folder in folders} - {None}
    if stated and stated != {columns * rows}:
        fail(f"cannot derive the grid: {columns} x {rows} windows, but the reports state {sorted(stated)}")
    return columns, rows, die.width() / columns, die.height() / rows


def locate(path, top, layers, grid, die):
    columns, rows, pitch_x, pitch_y = grid

    # Clips keep every shape that touches the window plus nearby tap cells, so the
    # window is the busiest column and row, and nearly all shapes must touch it.
    column = max(range(columns), key=lambda c: touching(top, layers, db.DBox(
        c * pitch_x - HALO_UM, die.bottom, (c + 1) * pitch_x + HALO_UM, die.top)))
    row = max(range(rows), key=lambda r: touching(top, layers, db.DBox(
        die.left, r * pitch_y - HALO_UM, die.right, (r + 1) * pitch_y + HALO_UM)))

    # Strays beyond the halo
    total = sum(top.shapes(layer).size() for layer in layers)
    inside = touching(top, layers, db.DBox(column * pitch_x - HALO_UM, row * pitch_y - HALO_UM,
                                           (column + 1) * pitch_x + HALO_UM, (row + 1) * pitch_y + HALO_UM))
    if total == 0 or total - inside > STRAY_SHARE * total:
        fail(f"{path}: clip does not fall on the grid ({total - inside} of {total} shapes "
             f"outside window {row * columns + column} grown by {HALO_UM} um)")
    return row * columns + column


# MAIN

def main(folders):
    if not folders:
        fail("usage: drc_windows.py OUT_FOLDER...")
    paths = {folder: clip_paths(folder) for folder in folders}

    grid = None
    union = set()
    for folder in folders:
        windows = []
        for path in paths[folder]:
            layout, layers = read_clip(path)
            top = layout.top_cell()
            die = top.dbbox()
            # Every clip on one die
            if grid is None:
                grid, grid_die = derive_grid(die, folders), die
            elif die != grid_die:
                fail(f"cannot derive the grid: {path} has die {die}, others {grid_die}")
            windows.append(locate(path, top, layers, grid, die))

        # One window per clip
        if len(set(windows)) != len(windows):
            fail(f"{folder}: two clips fall on the same window")
        unchecked = [window for window, path in zip(windows, paths[folder])
                     if not os.path.exists(path[:-len(".gds")] + ".lyrdb")]
        union.update(windows)

        # Seed from the folder name
        name = os.path.basename(os.path.normpath(folder))
        seed = re.search(r"(\d+)$", name)
        print(f"{name}: seed {seed.group(1) if seed else 'default'}, {len(windows)} windows")
        print("  " + " ".join(map(str, sorted(windows))))
        if unchecked:
            print(f"  no lyrdb, deck unfinished, for {len(unchecked)}: " + " ".join(map(str, sorted(unchecked))))

    # Union and gaps
    columns, rows, pitch_x, pitch_y = grid
    missing = sorted(set(range(columns * rows)) - union)
    print(f"grid: {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um from (0, 0), "
          f"index = row * {columns} + column, clips grown by {HALO_UM} um")
    print(f"union: {len(union)} of {columns * rows}")
    print(f"not read ({len(missing)}): " + " ".join(map(str, missing)))


if __name__ == "__main__":
    main(sys.argv[1:])
