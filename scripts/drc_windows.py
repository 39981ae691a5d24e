#!/usr/bin/env python3
"""Windows that sign-off's DRC runs checked, by the centre of each window's
GDS, counted over several runs. Run with a Python that has klayout."""

import pathlib
import statistics
import sys

import klayout.db as db


def windows(drc_folder):
    tiles = set()
    for path in sorted(pathlib.Path(drc_folder).glob("window*.gds")):
        layout = db.Layout()
        layout.read(str(path))
        # The clip keeps whole shapes that cross it, so straps reach far
        # beyond the window; the median of the layers' centres is the
        # window's centre, rounded to 1 um
        xs, ys = [], []
        for layer in layout.layer_indexes():
            extent = layout.top_cell().dbbox_per_layer(layer)
            if not extent.empty():
                xs.append(extent.center().x)
                ys.append(extent.center().y)
        if not xs:
            sys.exit(f"drc_windows: {path} holds no shape")
        centre = (round(statistics.median(xs)), round(statistics.median(ys)))
        tiles.add(centre)
    return tiles


def main():
    seen = set()
    for folder in sys.argv[1:]:
        tiles = windows(folder)
        if not tiles:
            sys.exit(f"drc_windows: no window in {folder}")
        new = tiles - seen
        seen |= tiles
        print(f"drc_windows: {folder}: {len(tiles)} windows, {len(new)} not checked before, {len(seen)} in all")


if __name__ == "__main__":
    main()
