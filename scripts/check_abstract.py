"""Block abstract check"""

import argparse
import re
import sys
from pathlib import Path

TOP = "tau_slice"
RESERVED_LAYER = "M7"
COVERED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# Pin sides by interface (specification, Floorplan)
SIDES = [("trk_", "west"), ("map_", "north"), ("cand_", "east"), ("", "south")]


def fail(message):
    print(f"check_abstract: error: {message}", file=sys.stderr, flush=True)
    sys.exit(2)


def read_lef(path):
    # Read the macro's size, its pins' shapes by layer and its obstructions by layer, in um
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, re.S | re.M)
    if not macro:
        fail(f"no macro {TOP} in {path}")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"macro {TOP} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin[2], re.M)
        pins[pin[1]] = {"use": use[1] if use else "SIGNAL", "shapes": shapes_by_layer(pin[2])}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return float(size[1]), float(size[2]), pins, shapes_by_layer(obstruction[1]) if obstruction else {}


def shapes_by_layer(text):
    shapes = {}
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif words[0] == "RECT" and layer:
            shapes[layer].append(tuple(float(value) for value in words[1:5]))
    return shapes


def read_def(path, layer):
    # Read the track grid of a layer, its blockages and the pins with their layers, in um, up to the nets
    units = None
    tracks = None
    blockages = []
    pins = {}
    section = None
    pin = None
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS"):
                break
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "TRACKS" and words[1] == "X" and words[8] == layer:
                tracks = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "BLOCKAGES" and words[:3] == ["-", "LAYER", layer]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                blockages.append(numbers[:4])
            elif section == "PINS" and words[0] == "-":
                pin = words[1]
                pins[pin] = set()
            elif section == "PINS" and pin and "LAYER" in words:
                pins[pin].add(words[words.index("LAYER") + 1])
    if units is None or tracks is None:
        fail(f"{path} has no UNITS or no {layer} tracks")
    return units, tracks, blockages, pins


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def uncovered(rects, width, height, keep_out=()):
    # Return the parts of the outline, less the keep-out bands, that no rectangle covers, and the covered parts of
    # the bands, each as (x low, x high, y low, y high)
    edges = sorted({0.0, height} | {y for rect in rects for y in (rect[1], rect[3]) if 0 < y < height})
    bands = merged(keep_out)
    gaps = []
    intrusions = []
    for bottom, top in zip(edges, edges[1:]):
        covered = merged((rect[0], rect[2]) for rect in rects if rect[1] <= bottom and rect[3] >= top)
        wanted = []
        left = 0.0
        for low, high in bands:
            if low > left:
                wanted.append((left, low))
            left = max(left, high)
        if left < width:
            wanted.append((left, width))
        for low, high in wanted:
            position = low
            for covered_low, covered_high in covered:
                if covered_high <= position or covered_low >= high:
                    continue
                if covered_low > position + 1e-6:
                    gaps.append((position, covered_low, bottom, top))
                position = max(position, covered_high)
            if position < high - 1e-6:
                gaps.append((position, high, bottom, top))
        for low, high in bands:
            for covered_low, covered_high in covered:
                if min(high, covered_high) - max(low, covered_low) > 1e-6:
                    intrusions.append((max(low, covered_low), min(high, covered_high), bottom, top))
    return gaps, intrusions


def side_of(rect, width, height):
    touching = [(rect[0] <= 1e-6, "west"), (rect[2] >= width - 1e-6, "east"),
                (rect[1] <= 1e-6, "south"), (rect[3] >= height - 1e-6, "north")]
    return [side for hit, side in touching if hit]


def expected_side(name):
    return next(side for prefix, side in SIDES if name.startswith(prefix))


def report(name, problems, limit=3):
    if problems:
        print(f"FAIL  {name}: {len(problems)} found, for example {'; '.join(problems[:limit])}", flush=True)
    else:
        print(f"pass  {name}", flush=True)
    return 1 if problems else 0


def layout_clearance(gds, bands, layer_number):
    # Keep the block's own wires out of the reserved tracks and their spacing, in the streamed layout
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(TOP)
    if top is None:
        fail(f"no cell {TOP} in {gds}")
    index = layout.find_layer(layer_number, 0)
    if index is None:
        fail(f"no layer {layer_number}/0 in {gds}")
    wires = kdb.Region(top.begin_shapes_rec(index))
    height = top.bbox().top
    reserved = kdb.Region()
    for low, high in bands:
        reserved.insert(kdb.Box(round(low / layout.dbu), 0, round(high / layout.dbu), height))
    overlap = wires & reserved
    return [f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um" for box in overlap.each()]


def main():
    parser = argparse.ArgumentParser(description="Check the block abstract's pins and obstructions, and that it "
                                     "leaves the reserved M7 tracks open and covers the rest of M7.")
    parser.add_argument("lef", type=Path, help="abstract to check")
    parser.add_argument("def_file", type=Path, help="final DEF, for the track grid, the reservations and the pins")
    parser.add_argument("tech_lef", type=Path, help="technology LEF, for the layer's width and spacing")
    parser.add_argument("--gds", type=Path, help="final GDS, to check that no block wire sits on a reserved track")
    parser.add_argument("--gds-layer", type=int, default=70, help="GDS layer number of M7")
    arguments = parser.parse_args()
    for path in [arguments.lef, arguments.def_file, arguments.tech_lef] + ([arguments.gds] if arguments.gds else []):
        if not path.is_file():
            fail(f"no file {path}")

    # Read the layer rules
    technology = re.search(rf"^LAYER\s+{RESERVED_LAYER}\s*$(.*?)^END\s+{RESERVED_LAYER}\s*$",
                           arguments.tech_lef.read_text(), re.S | re.M)
    if not technology:
        fail(f"no layer {RESERVED_LAYER} in {arguments.tech_lef}")
    wire_width = float(re.search(r"^\s*WIDTH\s+(\S+)\s*;", technology[1], re.M)[1])
    spacing = float(re.search(r"^\s*SPACING\s+(\S+)\s*;", technology[1], re.M)[1])

    print(f"Reading {arguments.def_file}", flush=True)
    units, (origin, count, step), blockages, def_pins = read_def(arguments.def_file, RESERVED_LAYER)
    print(f"Reading {arguments.lef}", flush=True)
    width, height, pins, obstructions = read_lef(arguments.lef)
    failures = 0

    # Take one track in three from the first as reserved, and hold the DEF's blockages to that
    tracks = [(origin + step * index) / units for index in range(count)]
    reserved = tracks[::3]
    blocked = sorted((low_x + high_x) / 2 / units for low_x, _, high_x, _ in blockages)
    mismatches = sorted(set(f"{x:.3f}" for x in reserved) ^ set(f"{x:.3f}" for x in blocked))
    print(f"{RESERVED_LAYER}: {count} tracks from {origin / units:g} um at {step / units:g} um, "
          f"{len(reserved)} reserved, {len(blockages)} blockages in the DEF", flush=True)
    failures += report("the DEF's blockages are the reserved tracks",
                       [f"track at {x} um" for x in mismatches])

    # Keep each reserved wire's spacing free of obstructions, and cover the rest of the layer
    keep_out = wire_width / 2 + spacing
    bands = [(max(0.0, x - keep_out), min(width, x + keep_out)) for x in reserved]
    gaps, intrusions = uncovered(obstructions.get(RESERVED_LAYER, []), width, height, bands)
    failures += report(f"reserved {RESERVED_LAYER} tracks open, {keep_out:g} um each side",
                       [f"x {low:.3f} to {high:.3f} um" for low, high, _, _ in intrusions])
    failures += report(f"other {RESERVED_LAYER} area covered",
                       [f"x {low:.3f} to {high:.3f}, y {bottom:.3f} to {top:.3f} um"
                        for low, high, bottom, top in gaps])

    # Cover M1 to M6 whole
    for layer in COVERED_LAYERS:
        gaps, _ = uncovered(obstructions.get(layer, []), width, height)
        failures += report(f"{layer} covered", [f"x {low:.3f} to {high:.3f}, y {bottom:.3f} to {top:.3f} um"
                                                for low, high, bottom, top in gaps])

    # Give every port of the DEF a pin on its layer and its side, and the supplies their use
    missing = [name for name in def_pins if not any(pins.get(name, {}).get("shapes", {}).values())]
    failures += report(f"{len(def_pins)} ports of the DEF have pins with shapes", missing)
    extra = [name for name in pins if name not in def_pins]
    failures += report("no pin beyond the DEF's ports", extra)
    wrong_layer = [f"{name} on {sorted(pins[name]['shapes'])}, DEF {sorted(layers)}"
                   for name, layers in def_pins.items() if name in pins and set(pins[name]["shapes"]) != layers]
    failures += report("pins on their DEF layers", wrong_layer)
    wrong_side = []
    for name, pin in pins.items():
        if name in SUPPLIES:
            continue
        sides = {side for rects in pin["shapes"].values() for rect in rects for side in side_of(rect, width, height)}
        if sides != {expected_side(name)}:
            wrong_side.append(f"{name} on {sorted(sides) or 'no edge'}, wanted {expected_side(name)}")
    failures += report("signal pins on their sides", wrong_side)
    supplies = [f"{name} {pins.get(name, {}).get('use', 'missing')}" for name, use in SUPPLIES.items()
                if pins.get(name, {}).get("use") != use]
    failures += report("supply pins VDD and VSS", supplies)

    if arguments.gds:
        print(f"Reading {arguments.gds}", flush=True)
        failures += report(f"block wires clear of the reserved {RESERVED_LAYER} tracks in the GDS",
                           layout_clearance(arguments.gds, bands, arguments.gds_layer))

    print(f"{arguments.lef}: {'FAIL' if failures else 'PASS'}, {failures} checks failed", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
