#!/usr/bin/env python3
"""Congestion map of a global route: the guides' wires over the free tracks of each gcell."""

import argparse
import bisect
import struct
import sys
import zlib


def fail(message):
    sys.exit(f"congestion_map: {message}")


# Gcell grid
def read_grid(path):
    grid = {"layers": [], "direction": {}, "capacity": {}, "usage": {}, "macros": []}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "units":
                grid["units"] = int(fields[1])
            elif kind == "die":
                grid["die"] = [int(value) for value in fields[1:5]]
            elif kind in ("grid_x", "grid_y"):
                grid[kind] = [int(value) for value in fields[1:]]
            elif kind == "macro":
                grid["macros"].append([int(value) for value in fields[2:6]])
            elif kind == "layer":
                name = fields[1]
                grid["layers"].append(name)
                grid["direction"][name] = fields[2]
                grid["capacity"][name] = []
                grid["usage"][name] = []
            elif kind == "column":
                values = [int(value) for value in fields[3:]]
                grid["capacity"][fields[1]].append(values[0::2])
                grid["usage"][fields[1]].append(values[1::2])
    for key in ("units", "die", "grid_x", "grid_y"):
        if key not in grid:
            fail(f"{path} has no {key} line")
    if not grid["layers"]:
        fail(f"{path} has no layers")
    columns, rows = len(grid["grid_x"]), len(grid["grid_y"])
    for name in grid["layers"]:
        if len(grid["capacity"][name]) != columns or any(len(column) != rows for column in grid["capacity"][name]):
            fail(f"{path}: layer {name} does not cover the {columns} x {rows} gcells")
    if not any(any(column) for name in grid["layers"] for column in grid["capacity"][name]):
        fail(f"{path} holds no capacity")
    return grid


# Guides: each net counts once on every gcell edge that one of its wires crosses
def read_demand(path, grid):
    columns, rows = len(grid["grid_x"]), len(grid["grid_y"])
    demand = {name: [[0] * rows for _ in range(columns)] for name in grid["layers"]}
    nets = 0
    wrong_way = 0
    edges = set()

    def finish_net():
        for name, x, y in edges:
            demand[name][x][y] += 1
        edges.clear()

    def first_gcell(lines_at, low):
        return max(bisect.bisect_right(lines_at, low) - 1, 0)

    def last_gcell(lines_at, high, count):
        return min(max(bisect.bisect_left(lines_at, high) - 1, 0), count - 1)

    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                finish_net()
                nets += 1
                continue
            if len(fields) != 5 or fields[4] not in demand:
                continue
            x_low, y_low, x_high, y_high = (int(value) for value in fields[:4])
            name = fields[4]
            x_first = first_gcell(grid["grid_x"], x_low)
            x_last = last_gcell(grid["grid_x"], x_high, columns)
            y_first = first_gcell(grid["grid_y"], y_low)
            y_last = last_gcell(grid["grid_y"], y_high, rows)
            if grid["direction"][name] == "HORIZONTAL":
                wrong_way += y_last > y_first
                for x in range(x_first, x_last):
                    for y in range(y_first, y_last + 1):
                        edges.add((name, x, y))
            else:
                wrong_way += x_last > x_first
                for y in range(y_first, y_last):
                    for x in range(x_first, x_last + 1):
                        edges.add((name, x, y))
    finish_net()
    if nets == 0:
        fail(f"{path} holds no nets")
    return demand, nets, wrong_way


# Use of the free tracks, by layer and gcell
def use_map(grid, demand):
    columns, rows = len(grid["grid_x"]), len(grid["grid_y"])
    use = {}
    mismatched = 0
    for name in grid["layers"]:
        layer_use = [[None] * rows for _ in range(columns)]
        for x in range(columns):
            for y in range(rows):
                wires = demand[name][x][y]
                capacity = grid["capacity"][name][x][y]
                blocked = grid["usage"][name][x][y] - wires
                if blocked < 0:
                    mismatched += 1
                    blocked = 0
                free = capacity - blocked
                if free > 0:
                    layer_use[x][y] = wires / free
                elif wires > 0:
                    layer_use[x][y] = float("inf")
        use[name] = layer_use
    # A handful of gcells short of the guides' wires is tolerated. More than
    # 0.1 % means that the guides and the database come from different routes.
    if mismatched > 0.001 * columns * rows * len(grid["layers"]):
        fail(f"the guides hold more wires than the database's usage in {mismatched} gcells, "
             "so they belong to another route")
    return use, mismatched


def worst_layer_map(grid, use):
    columns, rows = len(grid["grid_x"]), len(grid["grid_y"])
    worst = [[None] * rows for _ in range(columns)]
    for name in grid["layers"]:
        for x in range(columns):
            for y in range(rows):
                value = use[name][x][y]
                if value is not None and (worst[x][y] is None or value > worst[x][y]):
                    worst[x][y] = value
    return worst


# Report
def under_macro(grid, x, y):
    grid_x, grid_y = grid["grid_x"], grid["grid_y"]
    center_x = (grid_x[x] + (grid_x[x + 1] if x + 1 < len(grid_x) else grid["die"][2])) / 2
    center_y = (grid_y[y] + (grid_y[y + 1] if y + 1 < len(grid_y) else grid["die"][3])) / 2
    return any(box[0] <= center_x < box[2] and box[1] <= center_y < box[3] for box in grid["macros"])


def write_report(path, grid, demand, use, worst, nets, wrong_way, mismatched):
    columns, rows = len(grid["grid_x"]), len(grid["grid_y"])
    units = grid["units"]
    lines = [f"guides: {nets} nets, {wrong_way} wires across the preferred direction, "
             f"{mismatched} gcells with more wires than usage",
             "layer  wires   free tracks  use     full gcells  over macros  over 100%"]
    for name in grid["layers"]:
        wires = sum(map(sum, demand[name]))
        free = 0
        full = over_macros = over = 0
        for x in range(columns):
            for y in range(rows):
                blocked = max(grid["usage"][name][x][y] - demand[name][x][y], 0)
                free += grid["capacity"][name][x][y] - blocked
                value = use[name][x][y]
                if value is not None and demand[name][x][y] > 0 and value >= 1:
                    full += 1
                    over_macros += under_macro(grid, x, y)
                    over += value > 1
        lines.append(f"{name:6} {wires:<7d} {free:<12d} {100 * wires / max(free, 1):5.1f}%  "
                     f"{full:<12d} {over_macros:<12d} {over}")
    full_any = sum(1 for column in worst for value in column if value is not None and value >= 1)
    lines.append(f"gcells full on some layer: {full_any} of {columns * rows} "
                 f"({100 * full_any / (columns * rows):.2f}%)")
    tile = 10 * units
    lines.append("most full gcells in 10 um tiles (um, from the south-west corner):")
    for name in grid["layers"]:
        tiles = {}
        for x in range(columns):
            for y in range(rows):
                value = use[name][x][y]
                if value is not None and demand[name][x][y] > 0 and value >= 1:
                    key = (grid["grid_x"][x] // tile, grid["grid_y"][y] // tile)
                    tiles[key] = tiles.get(key, 0) + 1
        ranked = sorted(tiles.items(), key=lambda item: (-item[1], item[0]))[:4]
        lines.append(f"  {name}: " + ", ".join(f"({10 * x}, {10 * y}) {count}" for (x, y), count in ranked))
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# Picture
FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "%": "11000 11001 00010 00100 01000 10011 00011", ">": "10000 01000 00100 00010 00100 01000 10000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "/": "00001 00001 00010 00100 01000 10000 10000",
    "A": "01110 10001 10001 11111 10001 10001 10001", "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110", "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000", "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001", "I": "01110 00100 00100 00100 00100 00100 01110",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001", "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100", "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "Y": "10001 10001 01010 00100 00100 00100 00100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}

# Colour scale of the use of free tracks, from 0 to 100 %
SCALE = [(0.0, (25, 25, 70)), (0.25, (35, 85, 200)), (0.5, (0, 165, 170)), (0.7, (90, 200, 60)),
         (0.85, (245, 220, 40)), (0.95, (250, 140, 20)), (1.0, (215, 25, 25))]
OVER = (255, 0, 255)
EMPTY = (110, 110, 110)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
OUTLINE = (255, 255, 255)


def colour(value):
    if value is None:
        return EMPTY
    if value > 1:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


class Picture:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(self, left, top, width, height, rgb):
        for row in range(max(top, 0), min(top + height, self.height)):
            line = self.pixels[row]
            for column in range(max(left, 0), min(left + width, self.width)):
                line[column] = rgb

    def frame(self, left, top, width, height, rgb):
        self.fill(left, top, width, 1, rgb)
        self.fill(left, top + height - 1, width, 1, rgb)
        self.fill(left, top, 1, height, rgb)
        self.fill(left + width - 1, top, 1, height, rgb)

    def text(self, left, top, string, rgb=INK, size=1):
        for character in string.upper():
            rows = FONT[character].split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(left + column * size, top + row * size, size, size, rgb)
            left += 6 * size

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(value for rgb in line for value in rgb) for line in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                      + chunk(b"IEND", b""))


def draw_panel(picture, grid, values, left, top, scale, title):
    die = grid["die"]
    width = round((die[2] - die[0]) * scale)
    height = round((die[3] - die[1]) * scale)
    picture.text(left, top, title, size=2)
    top += 20
    grid_x, grid_y = grid["grid_x"], grid["grid_y"]
    for row in range(height):
        y = bisect.bisect_right(grid_y, die[3] - (row + 0.5) / scale) - 1
        line = picture.pixels[top + row]
        for column in range(width):
            x = bisect.bisect_right(grid_x, die[0] + (column + 0.5) / scale) - 1
            line[left + column] = colour(values[x][y])
    for box in grid["macros"]:
        macro_left = left + round((box[0] - die[0]) * scale)
        macro_top = top + round((die[3] - box[3]) * scale)
        picture.frame(macro_left, macro_top, max(round((box[2] - box[0]) * scale), 2),
                      max(round((box[3] - box[1]) * scale), 2), OUTLINE)
    picture.frame(left - 1, top - 1, width + 2, height + 2, INK)
    return top + height


def draw_legend(picture, left, top):
    picture.text(left, top, "WIRES OVER")
    picture.text(left, top + 10, "FREE TRACKS")
    top += 28
    bar_height = 200
    for row in range(bar_height):
        picture.fill(left, top + row, 18, 1, colour(1 - row / (bar_height - 1)))
    picture.frame(left - 1, top - 1, 20, bar_height + 2, INK)
    for percent in (0, 25, 50, 75, 100):
        row = top + round((1 - percent / 100) * (bar_height - 1))
        picture.fill(left + 19, row, 4, 1, INK)
        picture.text(left + 26, row - 3, f"{percent}%")
    top += bar_height + 14
    picture.fill(left, top, 18, 12, OVER)
    picture.frame(left - 1, top - 1, 20, 14, INK)
    picture.text(left + 26, top + 2, ">100%")
    top += 22
    picture.fill(left, top, 18, 12, EMPTY)
    picture.frame(left - 1, top - 1, 20, 14, INK)
    picture.text(left + 26, top + 2, "NO TRACK")
    top += 22
    picture.fill(left, top, 18, 12, SCALE[0][1])
    picture.frame(left + 2, top + 2, 14, 8, OUTLINE)
    picture.text(left + 26, top + 2, "MACRO")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid", required=True, help="gcell grid written by flow/congestion_map.tcl")
    parser.add_argument("--guides", required=True, help="route guides of the same global route")
    parser.add_argument("--layer", help="layer drawn in a second panel")
    parser.add_argument("--output", required=True, help="PNG file")
    parser.add_argument("--report", help="text summary")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    grid = read_grid(args.grid)
    demand, nets, wrong_way = read_demand(args.guides, grid)
    if not any(any(column) for name in grid["layers"] for column in demand[name]):
        fail(f"{args.guides} has no wire on {' '.join(grid['layers'])}")
    use, mismatched = use_map(grid, demand)
    worst = worst_layer_map(grid, use)
    if args.report:
        write_report(args.report, grid, demand, use, worst, nets, wrong_way, mismatched)

    panels = [(worst, f"{grid['layers'][0]}-{grid['layers'][-1]} WORST LAYER")]
    if args.layer:
        if args.layer not in use:
            fail(f"layer {args.layer} is not in the grid")
        panels.append((use[args.layer], args.layer))
    legend_width = 110
    die = grid["die"]
    scale = (args.width - legend_width - 12) / (die[2] - die[0])
    panel_height = round((die[3] - die[1]) * scale) + 20
    picture = Picture(args.width, 8 + len(panels) * (panel_height + 14))
    top = 8
    for values, title in panels:
        top = draw_panel(picture, grid, values, 6, top, scale, title) + 14
    draw_legend(picture, args.width - legend_width + 4, 36)
    picture.save(args.output)
    print(f"congestion_map: wrote {args.output}, {picture.width} x {picture.height}")


if __name__ == "__main__":
    main()
