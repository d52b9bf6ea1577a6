#!/usr/bin/env python3
"""Windows of the die that the sign-off drc check read, from the window streams of one or more runs.

Each run leaves drc/windowN.gds, a clip of the layout around one 10 um window, which takes whole
cells and rails along. The window is the 10 um grid square under the middle of the clip's via
layers, whose shapes are cut at the clip's edge. Prints each run's windows and the union against
the die's grid. Exit 1 if a stream can't be read or gives no window."""
import argparse
import math
import sys
from pathlib import Path

import klayout.db as db

STEP = 10.0
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def window_of(stream):
    layout = db.Layout()
    layout.read(str(stream))
    top = layout.top_cell()
    centres = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in VIA_LAYERS:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty() and box.width() < 2 * STEP and box.height() < 2 * STEP:
            centres.append(box.center())
    if not centres:
        return None
    centres.sort(key=lambda point: (point.x, point.y))
    middle = centres[len(centres) // 2]
    return int(middle.x // STEP), int(middle.y // STEP)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", type=Path, help="drc folders of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, default=(186.192, 144.18), metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / STEP)
    rows = math.ceil(args.die[1] / STEP)
    seen = set()
    failed = False
    for run in args.runs:
        streams = sorted(run.glob("window*.gds"))
        windows = set()
        for stream in streams:
            window = window_of(stream)
            if window is None:
                print(f"{stream}: no window found")
                failed = True
            else:
                windows.add(window)
        new = windows - seen
        seen |= windows
        print(f"{run}: {len(streams)} streams, {len(windows)} windows, {len(new)} not read before, "
              f"{len(seen)} of {columns * rows} read so far")
    missing = sorted((x, y) for x in range(columns) for y in range(rows) if (x, y) not in seen)
    print(f"windows read: {len(seen)} of {columns * rows}; not read: {len(missing)}")
    if missing:
        print("not read (column, row from the die's lower left, 10 um each): "
              + " ".join(f"{x},{y}" for x, y in missing))
    return 1 if failed or not seen else 0


if __name__ == "__main__":
    sys.exit(main())
