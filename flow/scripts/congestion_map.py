#!/usr/bin/env python3
"""Routing demand map of a block at global route, written as a PNG.

The global router's guides (route.guide) give, for each net, the grid cells
that its route crosses on each layer. Each guide box adds one track of demand
to every cell it covers on its layer. A map tile's figure is the demand of
its cells on M2 to M7 against the tracks they hold at the layers' pitches,
before blockages and the router's adjustments, so it reads higher than the
router's own usage where the grid and macros take tracks, and a tile over a
macro whose outline the router may not cross shows no demand.

    congestion_map.py route.guide DIE_X_UM DIE_Y_UM OUT.png [TILE_CELLS]

It prints the tile size, the highest tile and the share of tiles over 60%
and 80% of their tracks.
"""
import struct
import sys
import zlib

PITCH_UM = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
DBU = 1000


def read_guides(path):
    boxes = []
    with open(path) as guide:
        for line in guide:
            parts = line.split()
            if len(parts) == 5 and parts[4] in PITCH_UM:
                x0, y0, x1, y1 = (int(v) for v in parts[:4])
                boxes.append((x0, y0, x1, y1, parts[4]))
    if not boxes:
        sys.exit("no guide boxes on M2 to M7 in " + path)
    return boxes


def colour(fraction):
    """Blue at 0, green at 0.4, yellow at 0.7, red at 1 and over."""
    stops = [(0.0, (20, 30, 120)), (0.4, (30, 170, 60)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = max(0.0, min(1.0, fraction))
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    guide_path, die_x, die_y, out_path = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    tile_cells = int(sys.argv[5]) if len(sys.argv) > 5 else 4
    boxes = read_guides(guide_path)
    cell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    columns = int(die_x * DBU // cell) + 1
    rows = int(die_y * DBU // cell) + 1
    demand = [[0.0] * columns for _ in range(rows)]
    for x0, y0, x1, y1, _layer in boxes:
        for row in range(y0 // cell, min(rows, (y1 - 1) // cell + 1)):
            line = demand[row]
            for column in range(x0 // cell, min(columns, (x1 - 1) // cell + 1)):
                line[column] += 1
    tracks = sum(cell / DBU / pitch for pitch in PITCH_UM.values())
    tile_columns = (columns + tile_cells - 1) // tile_cells
    tile_rows = (rows + tile_cells - 1) // tile_cells
    tiles = [[0.0] * tile_columns for _ in range(tile_rows)]
    for row in range(rows):
        for column in range(columns):
            tiles[row // tile_cells][column // tile_cells] += demand[row][column]
    per_tile = tracks * tile_cells * tile_cells
    fractions = [[value / per_tile for value in line] for line in tiles]
    scale = 4
    image = []
    for line in reversed(fractions):
        pixels = []
        for value in line:
            pixels.extend(colour(value) * scale)
        image.extend([pixels] * scale)
    write_png(out_path, tile_columns * scale, tile_rows * scale, image)
    flat = [value for line in fractions for value in line]
    worst = max(flat)
    at = max(((value, row, column) for row, line in enumerate(fractions) for column, value in enumerate(line)))
    tile_um = tile_cells * cell / DBU
    print(f"tile {tile_um:.2f} um, {tracks:.1f} tracks a grid cell on M2 to M7")
    print(f"highest tile {100 * worst:.1f}% of its tracks at {at[2] * tile_um:.1f} {at[1] * tile_um:.1f} um")
    print(f"tiles over 60%: {sum(v > 0.6 for v in flat)}, over 80%: {sum(v > 0.8 for v in flat)} of {len(flat)}")


if __name__ == "__main__":
    main()
