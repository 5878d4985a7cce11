#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import math
import os
import re
import sys
from pathlib import Path

UTILIZATION_START = 0.53
UTILIZATION_MAX = 0.70
ASPECT_RATIO = 1.5
CHANNEL_UM = 20.0
HALO_UM = 2.0
ROW_GAP_UM = 1.056
ROW_MIN_UM = 14.0
SRAM_MASTER = "fakeram7_64x256"
PIN_SIDES = {"trk_": "west", "cand_": "east", "map_": "north", "reg_": "south", "scan_": "south",
             "clk": "south", "rst_n": "south"}
SOUTH_CENTRE_UM = 40.0
RESET_SYNCHRONIZER_MASTER = "DFFASRHQN"
SUPPLY_PINS = ("VDD", "VSS")
CHAINS = 9

misses = []


def check(condition, message):
    print(("  ok    " if condition else "  MISS  ") + message, flush=True)
    if not condition:
        misses.append(message)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "tracks": {}, "scanchains": None}
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    design["units"] = units
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    design["die"] = [value / units for value in die]
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(5)), int(match.group(7))
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    for match in re.finditer(r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"].setdefault(match.group(5), {})[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient, status)
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            design["components"][name] = (master, None, None, None, "UNPLACED")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        if name and place:
            design["pins"][name.group(1)] = (int(place.group(2)) / units, int(place.group(3)) / units,
                                             layer.group(1) if layer else None)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 blockages.group(1), re.S):
            design["blockages"].append((match.group(1), *[int(value) for value in match.groups()[1:]]))
    design["nets"] = {}
    design["pin_net"] = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n") if section else []:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        pins = [(owner, pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
                if not re.fullmatch(r"-?\d+|\*", owner)]
        design["nets"][name.group(1)] = pins
        for pin in pins:
            design["pin_net"][pin] = name.group(1)
    return design


def clock_root(design, instance):
    """Follow a flop's clock back through gates and buffers to a port"""
    net = design["pin_net"].get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = None
        for owner, pin in design["nets"][net]:
            if owner == "PIN":
                return pin
            if pin in ("GCLK", "Y"):
                driver = owner
        if driver is None:
            return None
        master = design["components"][driver][0]
        net = design["pin_net"].get((driver, "CLK" if master.startswith("ICG") else "A"))
    return None


def trace_chain(design, index):
    """Follow a chain from scan_in to scan_out through buffers"""
    flops = []
    net = design["pin_net"].get(("PIN", f"scan_in[{index}]"))
    target = ("PIN", f"scan_out[{index}]")
    while net is not None and len(flops) <= len(design["components"]):
        if target in design["nets"][net]:
            return flops, True
        following = None
        frontier = [net]
        seen = set()
        while frontier and following is None:
            current = frontier.pop()
            seen.add(current)
            for owner, pin in design["nets"][current]:
                if owner == "PIN" or owner not in design["components"]:
                    continue
                master = design["components"][owner][0]
                if pin == "SI":
                    following = owner
                elif pin == "A" and re.match(r"(BUF|HB)", master):
                    output = design["pin_net"].get((owner, "Y"))
                    if output is not None and output not in seen:
                        if target in design["nets"][output]:
                            return flops, True
                        frontier.append(output)
        if following is None:
            return flops, False
        flops.append(following)
        net = design["pin_net"].get((following, "QN"))
    return flops, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--routing", default=str(Path(__file__).resolve().parent.parent / "flow" / "routing.tcl"))
    parser.add_argument("--unstitched", action="store_true", help="accept a layout whose scan chains are not stitched yet")
    parser.add_argument("--global-placement", action="store_true",
                        help="judge the halo by the rows alone, since cells are not legalized yet")
    args = parser.parse_args()

    print(f"Reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    lef = Path(args.platform) / "lef"
    sizes = read_lef_sizes([lef / "asap7sc7p5t_28_R_1x_220121a.lef", lef / "asap7sc7p5t_28_L_1x_220121a.lef",
                            lef / f"{SRAM_MASTER}.lef"])
    components = design["components"]
    die_left, die_bottom, die_right, die_top = design["die"]
    rows = design["rows"]
    core_left = min(row[0] for row in rows)
    core_right = max(row[2] for row in rows)
    core_bottom = min(row[1] for row in rows)
    core_top = max(row[1] for row in rows) + 0.27

    print("Outline", flush=True)
    width, height = core_right - core_left, core_top - core_bottom
    print(f"  core {width:.3f} x {height:.3f} um, die {die_right - die_left:.3f} x {die_top - die_bottom:.3f} um")
    check(abs(width / height - ASPECT_RATIO) < 0.05, f"core aspect ratio {width / height:.3f} near {ASPECT_RATIO}, long side north")

    print("Utilization", flush=True)
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    check(not missing, f"every master has a LEF size ({', '.join(missing[:5]) or 'all found'})")
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values() if m in sizes and m != SRAM_MASTER)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values() if m == SRAM_MASTER)
    utilization = (cell_area + macro_area) / (width * height)
    print(f"  cells {cell_area:.1f} um2, SRAMs {macro_area:.1f} um2, core {width * height:.1f} um2")
    check(UTILIZATION_START - 0.01 <= utilization <= UTILIZATION_MAX,
          f"utilization {100 * utilization:.1f}% between {100 * UTILIZATION_START - 1:.0f}% and {100 * UTILIZATION_MAX:.0f}%")
    unplaced = [name for name, value in components.items() if value[4] == "UNPLACED"]
    check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    print("SRAM block", flush=True)
    srams = {}
    for name, (master, x, y, orient, status) in components.items():
        if master == SRAM_MASTER:
            match = re.search(r"gen_bank\\?\[(\d)\\?\]", name)
            check(match is not None, f"{name} carries a bank index")
            if match:
                srams[int(match.group(1))] = (x, y, orient)
    check(sorted(srams) == list(range(8)), f"banks 0 to 7 present ({sorted(srams)})")
    if sorted(srams) == list(range(8)):
        sram_width, sram_height = sizes[SRAM_MASTER]
        block_left = min(x for x, y, o in srams.values())
        block_right = max(x for x, y, o in srams.values()) + sram_width
        check(abs(block_right - block_left - (4 * sram_width + 2 * CHANNEL_UM)) < 0.01,
              f"block {block_right - block_left:.2f} um wide, four SRAMs and two {CHANNEL_UM:.0f} um channels")
        check(abs((block_left - core_left) - (core_right - block_right)) < 0.2,
              f"block centred (west {block_left - core_left:.2f} um, east {core_right - block_right:.2f} um)")
        for bank, (x, y, orient) in sorted(srams.items()):
            row = 0 if bank < 4 else 1
            column = bank % 4
            expected_x = block_left + column * sram_width + (1 if column >= 1 else 0) * CHANNEL_UM \
                + (1 if column >= 3 else 0) * CHANNEL_UM
            expected_y = core_top - (row + 1) * sram_height - row * ROW_GAP_UM
            expected_orient = "FN" if column in (0, 2) else "N"
            check(abs(x - expected_x) < 0.01 and abs(y - expected_y) < 0.01,
                  f"bank {bank} at ({x:.3f}, {y:.3f}), expected ({expected_x:.3f}, {expected_y:.3f})")
            check(orient == expected_orient, f"bank {bank} orientation {orient}, expected {expected_orient}")

        print("Keep-outs and rows", flush=True)
        boxes = [(x, y, x + sram_width, y + sram_height) for x, y, o in srams.values()]
        intruders = []
        for name, (master, x, y, orient, status) in components.items():
            if master == SRAM_MASTER or x is None or master not in sizes:
                continue
            w, h = sizes[master]
            for left, bottom, right, top in boxes:
                if x < right + HALO_UM and x + w > left - HALO_UM and y < top + HALO_UM and y + h > bottom - HALO_UM:
                    intruders.append(name)
                    break
        blocked_rows = [row for row in rows if any(row[0] < right + HALO_UM - 1e-3 and row[2] > left - HALO_UM + 1e-3
                                                   and bottom - HALO_UM - 0.27 + 1e-3 < row[1] < top + HALO_UM - 1e-3
                                                   for left, bottom, right, top in boxes)]
        check(not blocked_rows, f"no row within the {HALO_UM:.0f} um SRAM halo ({len(blocked_rows)} found)")
        if args.global_placement:
            print(f"  note  {len(intruders)} cells not legalized yet lie within the halo")
        else:
            check(not intruders, f"no cell within the {HALO_UM:.0f} um SRAM halo ({len(intruders)} found)")
        short = [row for row in rows if row[2] - row[0] < ROW_MIN_UM - 1e-6
                 and abs(row[0] - core_left) > 1e-3 and abs(row[2] - core_right) > 1e-3]
        check(not short, f"every row beside an SRAM at least {ROW_MIN_UM:.0f} um long ({len(short)} shorter)")

    print("Pins", flush=True)
    wrong = []
    for name, (x, y, layer) in design["pins"].items():
        if name in SUPPLY_PINS:
            continue
        prefix = next((p for p in PIN_SIDES if name == p or (p.endswith("_") and name.startswith(p))), None)
        if prefix is None:
            continue
        side = {"west": abs(x - die_left) < 0.5, "east": abs(x - die_right) < 0.5,
                "north": abs(y - die_top) < 0.5, "south": abs(y - die_bottom) < 0.5}
        if not side[PIN_SIDES[prefix]]:
            wrong.append(name)
        elif PIN_SIDES[prefix] == "south" and abs(x - (die_left + die_right) / 2) > SOUTH_CENTRE_UM + 1:
            wrong.append(name)
        elif PIN_SIDES[prefix] == "north" and srams:
            over_sram = any(sx <= x <= sx + sizes[SRAM_MASTER][0] for sx, sy, so in srams.values())
            if not over_sram:
                wrong.append(name)
    signals = [n for n in design["pins"] if n not in SUPPLY_PINS]
    named = [n for n in signals if any(n == p or (p.endswith("_") and n.startswith(p)) for p in PIN_SIDES)]
    check(len(named) == len(signals), f"every signal pin has a side ({len(signals) - len(named)} without)")
    check(not wrong, f"pins on their edges, map_ over the SRAMs and clear of the channels ({', '.join(wrong[:5]) or 'none wrong'})")
    high = [name for name, (x, y, layer) in design["pins"].items() if name not in SUPPLY_PINS and layer not in ("M2", "M3", "M4", "M5", "M6", "M7")]
    check(not high, f"pins on M2 to M7 ({len(high)} elsewhere)")

    print("Routing layers", flush=True)
    settings = Path(args.routing).read_text()
    check(re.search(r"set_routing_layers\s+-signal\s+M2-M7", settings) is not None, "signals routed on M2 to M7")
    adjustment = re.search(r"set_global_routing_layer_adjustment\s+M7\s+([\d.]+)", settings)
    base = re.search(r"set_global_routing_layer_adjustment\s+M2-M6\s+([\d.]+)", settings)
    check(adjustment is not None and base is not None
          and abs((1 - float(adjustment.group(1))) - (1 - float(base.group(1))) * 2 / 3) < 0.01,
          "global router keeps two thirds of the M7 capacity")
    m7_tracks = design["tracks"].get("M7", {}).get("X")
    check(m7_tracks is not None, "M7 has vertical tracks")
    if m7_tracks:
        start, count, step = m7_tracks
        reserved = sorted({(left + right) // 2 for layer, left, bottom, right, top in design["blockages"]
                           if layer == "M7" and top - bottom >= (die_top - die_bottom) * design["units"] * 0.99})
        expected = [start + 3 * step * index for index in range(math.ceil(count / 3))]
        check(reserved == expected, f"{len(reserved)} of {count} M7 tracks reserved, one in three from the first")

    print("Scan", flush=True)
    plain = [name for name, value in components.items() if value[0].startswith("DFF")
             and not value[0].startswith(RESET_SYNCHRONIZER_MASTER)]
    scan = [name for name, value in components.items() if value[0].startswith("SDFH")]
    check(not plain, f"{len(scan)} scan flops, {len(plain)} plain flops left outside the reset synchronizers")
    stitched = design["pin_net"].get(("PIN", "scan_in[0]")) is not None
    if not stitched and args.unstitched:
        print("  note  scan chains not stitched yet, not checked")
    else:
        on_chains = []
        for index in range(CHAINS):
            flops, complete = trace_chain(design, index)
            roots = {clock_root(design, flop) for flop in flops}
            expected = "reg_clk" if index == CHAINS - 1 else "clk"
            check(complete and flops, f"chain {index}: scan_in[{index}] reaches scan_out[{index}] through {len(flops)} flops")
            check(roots == {expected}, f"chain {index} clocked by {expected} alone ({', '.join(sorted(map(str, roots)))})")
            check(not flops or not re.search(r"synchronizer\.first_stage", flops[-1]),
                  f"chain {index} ends off a synchronizer's first stage")
            on_chains += flops
        check(sorted(on_chains) == sorted(scan), f"every scan flop on exactly one chain ({len(on_chains)} of {len(scan)})")

    if misses:
        print(f"FAIL: {len(misses)} misses", flush=True)
        return 1
    print("PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
