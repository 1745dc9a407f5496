#!/usr/bin/env python3
"""Windows of the die that sign-off's drc runs covered together.

Sign-off's drc checks an ASAP7 die in windows of about 10 um, a draw of them
on each run, and writes each window's clip as drc/windowN.gds, with the die's
boundary. This reads the clips of one or more runs (their --out folders),
places each clip on the window grid, and prints the windows that no run
covered. Each run must have passed drc with no marker.

Usage: $PYTHON_EXE scripts/drc_windows.py [-j JOBS] RUN_FOLDER...
"""
import glob
import json
import math
import multiprocessing
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)
# shapes no larger than this place a clip
SMALL_UM = 1.0
# a clip's halo and the cells that reach into it
BAND_UM = 1.2
# below this share of small shapes inside the window, a clip is not placed
EDGE_ONLY = 0.02


def fail(message):
    print(f"drc_windows: FAIL ({message})")
    sys.exit(1)


def die_size(layout, top, gds):
    index = layout.find_layer(*BOUNDARY)
    if index is None:
        fail(f"{gds} has no boundary layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    if box.left != 0 or box.bottom != 0 or box.width() <= 0:
        fail(f"{gds}: unexpected die box {box}")
    return round(box.width(), 3), round(box.height(), 3)


def clip_window(gds):
    """Die size, grid cell and whether the cell is sure, for one clip.

    Small shapes (vias, cell internals) stay near where they are drawn, so
    their median centre names the window, and the clip is sure when enough of
    them lie inside it.
    """
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    width, height = die_size(layout, top, gds)
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / rows
    dbu = layout.dbu
    small = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        small += region.with_bbox_max(0, int(round(SMALL_UM / dbu)))
    centres = []
    for polygon in small.each():
        box = polygon.bbox()
        centres.append(((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu))
    if not centres:
        fail(f"{gds}: no small shapes to place it by")
    column = int(statistics.median(c[0] for c in centres) // pitch_x)
    row = int(statistics.median(c[1] for c in centres) // pitch_y)
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{gds}: window ({column}, {row}) lies off the die")
    left, bottom = column * pitch_x, row * pitch_y
    right, top_edge = left + pitch_x, bottom + pitch_y
    interior = sum(1 for x, y in centres
                   if left + BAND_UM <= x <= right - BAND_UM and bottom + BAND_UM <= y <= top_edge - BAND_UM)
    # A clip whose shapes lie almost all in a band along its edges holds only
    # its neighbour's halo (a window of the notch) or a strip of the die at
    # its edge (the row strip below the notch). Its window is then not sure,
    # and it is not counted.
    unsure = interior < EDGE_ONLY * len(centres)
    return (width, height), (column, row), unsure


def drc_result(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        fail(f"no {report}")
    with open(report) as handle:
        data = json.load(handle)
    check = data.get("checks", {}).get("drc")
    if not check:
        fail(f"{report} has no drc check")
    markers = check.get("figures", {}).get("drc_violations", {}).get("value")
    if check.get("status") != "pass" or markers != 0:
        fail(f"{report}: drc {check.get('status')} with {markers} markers")
    return check.get("notes", [])


def main():
    arguments = sys.argv[1:]
    jobs = 4
    if arguments[:1] == ["-j"] and len(arguments) > 1:
        jobs, arguments = int(arguments[1]), arguments[2:]
    if not arguments:
        fail("usage: drc_windows.py [-j JOBS] RUN_FOLDER...")
    die = None
    covered = set()
    not_counted = 0
    with multiprocessing.Pool(jobs) as pool:
        for folder in arguments:
            notes = drc_result(folder)
            clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
            if not clips:
                fail(f"{folder}: no window clips")
            windows = set()
            unsure = 0
            for clip, (size, window, edge_only) in zip(clips, pool.map(clip_window, clips)):
                if die is None:
                    die = size
                elif size != die:
                    fail(f"{clip}: die {size} differs from {die}")
                if edge_only:
                    unsure += 1
                    continue
                if window in windows:
                    fail(f"{clip}: a second clip of window {window} in {folder}")
                windows.add(window)
            stated = [n for n in notes if "windows" in n]
            new = len(windows - covered)
            covered |= windows
            not_counted += unsure
            print(f"{folder}: {len(clips)} clips, {len(windows)} placed ({new} new), {unsure} not counted; "
                  f"drc passed with 0 markers; {'; '.join(stated)}")
    width, height = die
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    total = columns * rows
    print(f"die {width:.3f} x {height:.3f} um, {columns} x {rows} = {total} windows of "
          f"{width / columns:.3f} x {height / rows:.3f} um")
    print(f"covered at least {len(covered)} of {total}; {not_counted} clips held only a strip "
          f"along their edges and were not counted")
    print("map, north at the top (# covered, . not covered or not counted):")
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in covered else "." for column in range(columns)))


if __name__ == "__main__":
    main()
