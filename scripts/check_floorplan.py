#!/usr/bin/env python3
"""Hold a placed tile or top DEF to the floorplan and scan targets of the specification."""

import math
import argparse
import csv
import glob
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = [os.path.join(KIT, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
)]

# DEF orientations by the sram edge that carries the pins
PIN_EDGE = {"N": "west", "FS": "west", "S": "east", "FN": "east"}
SRAM_ORIENTS = {"N", "S", "FN", "FS"}

# the routed design must land within a point of the target; a placed one still grows before routing, by
# between the smaller and the larger figure of "growth", so its window is the routed one divided by them
TILE = {
    "utilization": 58.0,
    "routed": 1.0,
    "growth": (1.085, 1.103),
    "size_x": 4.32,
    "size_y": 8.64,
    "max_layer": "M6",
}
TOP = {
    "utilization": 52.0,
    "routed": 1.0,
    "growth": (1.033, 1.033),
    "pitch_x": 0.432,
    "pitch_y": 8.64,
    "channel": (8.0, 10.0),
    "strip_channel": 10.0,
    "max_layer": "M7",
    "srams": 4,
    "south_groups": ("cov_", "apb_|clk$|rst_n$|pclk$|presetn$|scan_", "grp_", "eig_"),
    # scan ports of the tile chains, two in and two out a column, stand under their column's row 0 tile
    "chain_scan": r"scan_(in|out)\[(\d+)\]$",
}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, components, pins and placement blockages of a DEF, in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": box, "components": {}, "pins": {}, "blockages": [], "rows": []}

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, count_x * step_x / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
            design["components"][unescape(name)] = (master, None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        if not name:
            continue
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "x": None, "y": None}
        if layer and place:
            x0, y0, x1, y1 = (int(value) / units for value in layer.groups()[1:])
            pin.update(layer=layer.group(1), x=int(place.group(1)) / units + (x0 + x1) / 2,
                       y=int(place.group(2)) / units + (y0 + y1) / 2)
        design["pins"][unescape(name.group(1))] = pin

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        if "PLACEMENT" not in statement or "SOFT" in statement:
            continue
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            design["blockages"].append([int(value) / units for value in rect.groups()])
    return design


def read_lefs(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return masters


def on_grid(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-6


def setting(setup, name):
    with open(setup) as handle:
        match = re.search(r"^set %s (\S+)" % name, handle.read(), re.M)
    return match.group(1) if match else None


def pin_order(path):
    """Pin name to its edge, from the tile's pin order file."""
    edges = {}
    opposite = {"west": "east", "south": "north"}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            for column, edge in (("pin", row["edge"]), ("partner", opposite[row["edge"]])):
                for name in expand(row[column]):
                    edges[name] = edge
    return edges


def expand(name):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name] if name else []
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return ["%s[%d]" % (base, bit) for bit in range(first, last + step, step)]


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def area_of(design, masters, failures, below=None):
    """Standard cell area (of the cells below a height, if given) and the macros."""
    cells = 0.0
    blocks = []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in masters:
            failures.append("no LEF for %s (%s)" % (master, name))
            continue
        width, height, kind = masters[master]
        if kind == "BLOCK":
            blocks.append((name, master, x, y, orient, width, height))
        elif below is None or (y is not None and y < below):
            cells += width * height
    return cells, blocks


def check_utilization(label, utilization, rules, failures):
    low = (rules["utilization"] - rules["routed"]) / max(rules["growth"])
    high = (rules["utilization"] + rules["routed"]) / min(rules["growth"])
    print("%s window for placement %.1f%% to %.1f%%, for %.0f%% +- %.0f after routing" % (
        label, low, high, rules["utilization"], rules["routed"]))
    if not low <= utilization <= high:
        failures.append("%s %.1f%% is outside %.1f%% to %.1f%%" % (label, utilization, low, high))


def check_scan(design, failures):
    plain = sorted({master for master, *_ in design["components"].values() if re.match(r"DFFHQN?x", master)})
    if plain:
        failures.append("flops without scan: %s" % ", ".join(plain))


def check_tile(design, masters, args, failures):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if not on_grid(width, TILE["size_x"]) or not on_grid(height, TILE["size_y"]):
        failures.append("tile %.3f x %.3f um is off the %.2f x %.2f um size grid" % (
            width, height, TILE["size_x"], TILE["size_y"]))
    cells, blocks = area_of(design, masters, failures)
    for block in blocks:
        failures.append("tile holds macro %s" % block[0])
    core = sum(row[2] * 0.27 for row in design["rows"])
    utilization = 100 * cells / core if core else 0.0
    print("tile %.3f x %.3f um, cells %.1f um2, core %.1f um2" % (width, height, cells, core))
    if args.floorplan:
        print("utilization is not judged on a floorplan")
    else:
        print("utilization %.1f%%" % utilization)
        check_utilization("utilization", utilization, TILE, failures)
    edges = pin_order(args.order)
    layers = {"west": "M6", "east": "M6", "south": "M5", "north": "M5"}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in edges:
            failures.append("pin %s is not in the pin order file" % name)
            continue
        if pin["x"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        edge = edge_of(pin, design["die"])
        if edge != edges[name] or pin["layer"] != layers[edge]:
            failures.append("pin %s is on the %s edge in %s, not the %s edge in %s" % (
                name, edge, pin["layer"], edges[name], layers[edges[name]]))


def tile_position(name):
    match = re.search(r"r(\d+)_c(\d+)", name) or re.search(r"\[(\d+)\].*?\[(\d+)\]", name)
    return (int(match.group(1)), int(match.group(2))) if match else None


def check_top(design, masters, args, failures):
    x0, y0, x1, y1 = design["die"]
    cells, blocks = area_of(design, masters, failures)
    tiles = {}
    srams = []
    for name, master, x, y, orient, width, height in blocks:
        if x is None:
            failures.append("macro %s is not placed" % name)
        elif master == "gre_tile":
            position = tile_position(name)
            if position is None:
                failures.append("no row and column in tile name %s" % name)
                continue
            tiles[position] = (name, x, y, orient, width, height)
        elif master.startswith("fakeram"):
            srams.append((name, x, y, orient, width, height))
        else:
            failures.append("unexpected macro %s (%s)" % (name, master))

    # tile array
    for (row, col), (name, x, y, orient, width, height) in sorted(tiles.items()):
        if orient != "N":
            failures.append("tile %s is placed %s, not R0" % (name, orient))
        if not on_grid(x - x0, TOP["pitch_x"]) or not on_grid(y - y0, TOP["pitch_y"]):
            failures.append("tile %s origin (%.3f, %.3f) is off the %.3f x %.2f um grid" % (
                name, x, y, TOP["pitch_x"], TOP["pitch_y"]))
        for neighbour, axis in (((row, col + 1), 0), ((row + 1, col), 1)):
            if neighbour not in tiles:
                continue
            other = tiles[neighbour]
            gap = other[1] - (x + width) if axis == 0 else other[2] - (y + height)
            low, high = TOP["channel"]
            if not low - 1e-6 <= gap <= high + 1e-6:
                failures.append("channel of %.3f um between %s and %s" % (gap, name, other[0]))
    if tiles:
        array_y = min(tile[2] for tile in tiles.values())
        # the floorplan ends the strip on the first row edge at or above the strip channel
        strip_top = math.ceil((array_y - TOP["strip_channel"]) / 0.27 - 1e-9) * 0.27
    else:
        failures.append("no tiles")
        strip_top = y1

    # srams
    if len(srams) != TOP["srams"]:
        failures.append("%d srams, not %d" % (len(srams), TOP["srams"]))
    middle = (x0 + x1) / 2
    pairs = {"cov": [], "eig": []}
    for name, x, y, orient, width, height in srams:
        if orient not in SRAM_ORIENTS:
            failures.append("sram %s is turned (%s)" % (name, orient))
        if y + height > strip_top + 1e-6 or y < y0:
            failures.append("sram %s is outside the strip" % name)
        for key in pairs:
            if key in name:
                pairs[key].append((x, name, orient, width))
    for key, half in (("cov", "west"), ("eig", "east")):
        pair = sorted(pairs[key])
        if len(pair) != 2:
            failures.append("%d %s srams, not a pair" % (len(pair), key))
            continue
        for x, name, orient, width in pair:
            if (half == "west") != (x + width / 2 < middle):
                failures.append("sram %s is not in the %s half" % (name, half))
        if PIN_EDGE.get(pair[0][2]) != "east" or PIN_EDGE.get(pair[1][2]) != "west":
            failures.append("the %s srams do not face the logic between them" % key)

    # strip utilization over the area that the blockages leave
    strip = (x1 - x0) * (strip_top - y0)
    fenced = 0.0
    for bx0, by0, bx1, by1 in design["blockages"]:
        if by1 > strip_top + 1e-6:
            failures.append("blockage reaches above the strip")
        fenced += (bx1 - bx0) * (min(by1, strip_top) - by0)
    sram_area = sum(width * height for _, _, _, _, width, height in srams)
    cells, _ = area_of(design, masters, [], below=strip_top)
    usable = strip - fenced
    utilization = 100 * (cells + sram_area) / usable if usable > 0 else 0.0
    print("die %.3f x %.3f um, %d tiles, strip %.1f um2 usable" % (x1 - x0, y1 - y0, len(tiles), usable))
    # the placer decides how much of the top's logic ends up in the strip, so a floorplan is not judged
    if args.floorplan:
        print("strip utilization is not judged on a floorplan")
    else:
        print("strip utilization %.1f%%" % utilization)
        check_utilization("strip utilization", utilization, TOP, failures)

    # pin sides
    last_group = -1
    south = sorted((pin["x"], name) for name, pin in design["pins"].items()
                   if pin["x"] is not None and pin["use"] == "SIGNAL" and edge_of(pin, design["die"]) == "south")
    row0 = {col: tile for (row, col), tile in tiles.items() if row == 0}
    for x, name in south:
        chain = re.match(TOP["chain_scan"], name)
        if chain and int(chain.group(2)) < 2 * len(row0):
            column = int(chain.group(2)) // 2
            _, tile_x, _, _, tile_width, _ = row0[column]
            if not tile_x <= x <= tile_x + tile_width:
                failures.append("scan pin %s at x = %.3f um is not under tile column %d" % (name, x, column))
            continue
        group = next((index for index, pattern in enumerate(TOP["south_groups"]) if re.match(pattern, name)), None)
        if group is None:
            failures.append("pin %s should not be on the south edge" % name)
        elif group < last_group:
            failures.append("south pin %s breaks the west to east order of the groups" % name)
        else:
            last_group = group
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["x"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        edge = edge_of(pin, design["die"])
        wanted = "west" if name.startswith("pt_in") else "east" if name.startswith("pt_out") else "south"
        layer = "M6" if wanted in ("west", "east") else "M5"
        if edge != wanted or pin["layer"] != layer:
            failures.append("pin %s is on the %s edge in %s, not the %s edge in %s" % (
                name, edge, pin["layer"], wanted, layer))

    # scan ports: two chains a tile column and three in the strip
    columns = 1 + max((col for _, col in tiles), default=-1)
    for port in ("scan_in", "scan_out"):
        width = sum(1 for name in design["pins"] if name.startswith(port + "["))
        if width != 2 * columns + 3:
            failures.append("%s has %d bits, not %d" % (port, width, 2 * columns + 3))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("gre_tile", "gre_top"))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF with macro sizes")
    parser.add_argument("--order", default="flow/gre_tile/pin_order.csv")
    parser.add_argument("--setup", help="flow settings, default flow/LEVEL/setup.tcl")
    parser.add_argument("--floorplan", action="store_true", help="the DEF is a floorplan, with its cells not placed")
    args = parser.parse_args()

    lefs = KIT_LEFS + args.lef
    if args.level == "gre_top" and not args.lef:
        lefs += glob.glob("build/gre_tile/views/gre_tile.lef")
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    failures = []
    if args.level == "gre_tile":
        check_tile(design, masters, args, failures)
    else:
        check_top(design, masters, args, failures)
    check_scan(design, failures)

    setup = args.setup or os.path.join("flow", args.level, "setup.tcl")
    limit = (TILE if args.level == "gre_tile" else TOP)["max_layer"]
    if setting(setup, "max_layer") != limit:
        failures.append("%s routes up to %s, not %s" % (setup, setting(setup, "max_layer"), limit))

    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
