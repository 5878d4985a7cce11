"""Global route congestion picture"""

import struct
import sys
import zlib

import odb

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SCALE = 2


def colour(ratio):
    # Blue below half use, through green and yellow, to red at full use
    stops = [(0.0, (20, 30, 90)), (0.5, (30, 160, 80)), (0.8, (240, 220, 40)), (1.0, (230, 40, 30))]
    ratio = max(0.0, min(ratio, 1.0))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    database_path, picture_path = sys.argv[1:3]
    print(f"Reading {database_path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("no global route data in the database")
    layers = [database.getTech().findLayer(name) for name in LAYERS]
    columns, rows = len(grid.getGridX()), len(grid.getGridY())
    print(f"Reading usage of {columns} x {rows} gcells on {', '.join(LAYERS)}", flush=True)
    # Share of the tracks used or blocked over all signal layers, and any layer over its capacity
    usage = [[0.0] * columns for _ in range(rows)]
    capacity = [[0.0] * columns for _ in range(rows)]
    overflow = set()
    for layer in layers:
        for x in range(columns):
            for y in range(rows):
                used, available = grid.getUsage(layer, x, y), grid.getCapacity(layer, x, y)
                usage[y][x] += used
                capacity[y][x] += available
                if used > available:
                    overflow.add((x, y))
    share = [[usage[y][x] / capacity[y][x] if capacity[y][x] else 1.0 for x in range(columns)] for y in range(rows)]

    # Mark the macros' outlines in white
    grid_x, grid_y = list(grid.getGridX()), list(grid.getGridY())
    outline = set()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            left = max(i for i, value in enumerate(grid_x) if value <= box.xMin())
            right = max(i for i, value in enumerate(grid_x) if value < box.xMax())
            bottom = max(i for i, value in enumerate(grid_y) if value <= box.yMin())
            top = max(i for i, value in enumerate(grid_y) if value < box.yMax())
            outline.update((x, y) for x in range(left, right + 1) for y in (bottom, top))
            outline.update((x, y) for y in range(bottom, top + 1) for x in (left, right))

    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(width * height * 3)
    for y in range(height):
        for x in range(width):
            cell = (x // SCALE, rows - 1 - y // SCALE)
            if cell in outline:
                rgb = (255, 255, 255)
            elif cell in overflow:
                rgb = (230, 0, 230)
            else:
                rgb = colour(share[cell[1]][cell[0]])
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)
    write_png(picture_path, width, height, pixels)
    busy = sum(1 for row in share for ratio in row if ratio > 0.8)
    print(f"Wrote {picture_path}: {len(overflow)} gcells over capacity, {busy} of {columns * rows} above 80% of their tracks",
          flush=True)


if __name__ == "__main__":
    main()
