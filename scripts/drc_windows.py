#!/usr/bin/env python3
"""Windows of the die that the sign-off drc check read, from the window streams of one or more runs.

Each run leaves drc/windowN.gds, a clip of the layout around one 10 um window, which takes whole
cells and rails along. The window is the 10 um grid square under the middle of the clip's via
layers, whose shapes are cut at the clip's edge. Prints each run's windows and the union against
the die's grid. Exit 1 if a stream can't be read or gives no window."""
import argparse
import math
import os
import re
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
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="placed DEF: sort the unread windows by how much of each the memories cover")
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
    if missing and args.def_file:
        failed |= sort_missing(missing, args.def_file, columns, rows)
    return 1 if failed or not seen else 0


def memory_boxes(def_file):
    """Outlines in um of the FIXED memories in a DEF, from the SIZE of each master's LEF in $FLOW_HOME."""
    text = def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = {}
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fake\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", text):
        if master not in sizes:
            lef = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef" / f"{master}.lef"
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read_text()).groups()
            sizes[master] = (float(width), float(height))
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        boxes.append((left, bottom, left + width, bottom + height))
    return boxes


def sort_missing(missing, def_file, columns, rows):
    """Print the unread windows in three kinds: at least half under a memory, in the top row or east
    column (cut short by the die's edge), and the rest. Returns True if the DEF gives no memory."""
    boxes = memory_boxes(def_file)
    if not boxes:
        print(f"{def_file}: no FIXED memory found")
        return True
    kinds = {"memory": [], "edge": [], "other": []}
    for x, y in missing:
        left, bottom = x * STEP, y * STEP
        covered = sum(max(0.0, min(left + STEP, box[2]) - max(left, box[0]))
                      * max(0.0, min(bottom + STEP, box[3]) - max(bottom, box[1])) for box in boxes)
        if covered >= STEP * STEP / 2:
            kinds["memory"].append((x, y))
        elif x == columns - 1 or y == rows - 1:
            kinds["edge"].append((x, y))
        else:
            kinds["other"].append((x, y))
    print(f"unread windows by kind ({len(boxes)} memories in {def_file.name}): "
          f"{len(kinds['memory'])} at least half under a memory, "
          f"{len(kinds['edge'])} in the top row or east column, {len(kinds['other'])} other")
    for kind in ("memory", "edge", "other"):
        print(f"  {kind}: " + " ".join(f"{x},{y}" for x, y in kinds[kind]))
    return False


if __name__ == "__main__":
    sys.exit(main())
