"""Reserved M7 tracks in the block abstract"""

import argparse
import re
import sys
from pathlib import Path

import odb

LAYER = "M7"


def fail(message):
    print(f"abstract_tracks: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def reserved_tracks(block, layer):
    # Read the reservations, the floorplan's obstructions on the layer, each one track wide
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail(f"no {LAYER} track grid in the database")
    tracks = list(grid.getGridX())
    width = layer.getWidth()
    reserved = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() != LAYER:
            continue
        centre = (box.xMin() + box.xMax()) // 2
        if box.xMax() - box.xMin() != width:
            fail(f"{LAYER} obstruction from x {box.xMin()} to {box.xMax()} is not one track wide")
        reserved.append(centre)
    reserved = sorted(set(reserved))
    strays = [x for x in reserved if x not in tracks]
    if strays:
        fail(f"{len(strays)} {LAYER} reservations lie off the track grid, the first at x {strays[0]}")
    if not reserved:
        fail(f"the database holds no {LAYER} reservation")
    print(f"{LAYER}: {len(reserved)} of {len(tracks)} tracks reserved", flush=True)
    return reserved


def open_strips(reserved, keep_out, width):
    # Cover the width of the block except each reserved track and its spacing on both sides
    strips = []
    left = 0
    for x in reserved:
        right = x - keep_out
        if right > left:
            strips.append((left, right))
        left = max(left, x + keep_out)
    if left < width:
        strips.append((left, width))
    return strips


def rewrite(cover, strips, height, dbu):
    # Replace the layer's rectangles in the OBS section, keeping every other line
    lines = cover.read_text().splitlines()
    output = []
    in_obs = False
    on_layer = False
    replaced = False
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
            on_layer = False
        elif in_obs and stripped.startswith("LAYER "):
            on_layer = re.match(rf"LAYER\s+{LAYER}\s*;", stripped) is not None
            if on_layer:
                output.append(line)
                output.extend(f"     RECT  {left / dbu:g} 0 {right / dbu:g} {height / dbu:g} ;"
                              for left, right in strips)
                replaced = True
                continue
        if in_obs and on_layer:
            continue
        output.append(line)
    if not replaced:
        fail(f"no {LAYER} obstruction in {cover}")
    return "\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Leave the reserved M7 tracks open in a covered block abstract.")
    parser.add_argument("database", help="final database")
    parser.add_argument("cover", type=Path, help="abstract with every used layer covered")
    parser.add_argument("output", type=Path, help="abstract to write")
    arguments = parser.parse_args()
    if not Path(arguments.database).is_file():
        fail(f"no database {arguments.database}")
    if not arguments.cover.is_file():
        fail(f"no abstract {arguments.cover}")

    print(f"Reading {arguments.database}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    layer = database.getTech().findLayer(LAYER)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    if die.xMin() != 0 or die.yMin() != 0:
        fail("the die does not start at the origin, so the abstract's coordinates would not match")

    # Keep the minimum spacing free on each side of a reserved wire
    keep_out = layer.getWidth() // 2 + layer.getSpacing()
    reserved = reserved_tracks(block, layer)
    strips = open_strips(reserved, keep_out, die.xMax())
    print(f"{LAYER}: {len(strips)} obstruction strips, {keep_out / dbu:g} um kept free each side of a reserved track",
          flush=True)

    arguments.output.write_text(rewrite(arguments.cover, strips, die.yMax(), dbu))
    print(f"Wrote {arguments.output}", flush=True)


if __name__ == "__main__":
    main()
