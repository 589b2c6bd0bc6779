#!/usr/bin/env python3
"""Hold buffer area, SLVT cell count, utilization and channels of the tile and top layouts."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import traceback

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = [os.path.join(KIT, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
)]
TILE_LEF = "build/gre_tile/views/gre_tile.lef"

HOLD_LIMIT = 8.0
SLVT_LIMIT = 28.0
TILE_UTILIZATION = 58.0
TOP_UTILIZATION = 52.0
UTILIZATION_MARGIN = 1.0
CHANNEL_LIMIT = 10.0

HOLD_NAME = re.compile(r"^hold\d+$")
# fill, decap and taps carry no logic
PHYSICAL = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}


class Unusable(Exception):
    pass


def read_lefs(paths):
    """Sites and macros (size, class and subclass) of the LEF files."""
    sites = {}
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unusable("no LEF %s" % path)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)(?: (\w+))? ;", match.group(2))
            if not size or not kind:
                raise Unusable("macro %s in %s has no size or class" % (match.group(1), path))
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "subclass": kind.group(2) or "",
            }
    return sites, masters


def sections(path):
    """The statements of each DEF section that matters here, and the header lines."""
    if not os.path.isfile(path):
        raise Unusable("no DEF %s" % path)
    header = []
    found = {"COMPONENTS": [], "BLOCKAGES": []}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in found and words[-1] == ";":
                    current = words[0]
                elif words[0] in ("UNITS", "DIEAREA", "ROW"):
                    header.append(line.strip())
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                if statement:
                    raise Unusable("unterminated statement in %s %s: %s" % (path, current, " ".join(statement)[:80]))
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    if current is not None:
        raise Unusable("%s ends inside %s" % (path, current))
    return header, found


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))? ;$")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_layout(path, sites, masters):
    """A DEF, or a database written out as DEF by OpenROAD first."""
    if not path.endswith(".odb"):
        return read_def(path, sites, masters)
    if not os.path.isfile(path):
        raise Unusable("no database %s" % path)
    scratch = tempfile.mkdtemp(prefix="layout_shares_")
    try:
        script = os.path.join(scratch, "write_def.tcl")
        written = os.path.join(scratch, "layout.def")
        with open(script, "w") as handle:
            handle.write("read_db {%s}\nwrite_def {%s}\nexit\n" % (os.path.abspath(path), written))
        command = shlex.split(os.environ.get("OPENROAD", "openroad -threads 1 -exit -no_init")) + [script]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Unusable("OpenROAD could not write %s as DEF: %s" % (path, error))
        if result.returncode or not os.path.isfile(written):
            raise Unusable("OpenROAD could not write %s as DEF: %s" % (path, (result.stdout + result.stderr)[-400:]))
        layout = read_def(written, sites, masters)
        layout["path"] = path
        return layout
    finally:
        shutil.rmtree(scratch, ignore_errors=True)


def read_def(path, sites, masters):
    header, found = sections(path)
    units = die = None
    rows = []
    for line in header:
        if line.startswith("UNITS"):
            units = float(re.search(r"MICRONS (\d+)", line).group(1))
    if not units:
        raise Unusable("%s has no UNITS DISTANCE MICRONS" % path)
    for line in header:
        if line.startswith("DIEAREA"):
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if len(points) != 2:
                raise Unusable("%s: die is not a rectangle: %s" % (path, line))
            die = [int(value) / units for point in points for value in point]
        elif line.startswith("ROW"):
            match = ROW.match(line)
            if not match or match.group(2) not in sites:
                raise Unusable("%s: unparsed row or unknown site: %s" % (path, line))
            count = int(match.group(6)) * int(match.group(7))
            width, height = sites[match.group(2)]
            rows.append((int(match.group(3)) / units, int(match.group(4)) / units, count * width * height))
    if die is None:
        raise Unusable("%s has no DIEAREA" % path)

    cells = []
    for statement in found["COMPONENTS"]:
        match = COMPONENT.match(statement)
        if not match:
            raise Unusable("%s: unparsed component: %s" % (path, statement[:80]))
        name, master, rest = match.groups()
        if master not in masters:
            raise Unusable("%s: no LEF for %s (%s)" % (path, master, name))
        place = PLACEMENT.search(rest)
        if not place:
            raise Unusable("%s: %s is not placed" % (path, name))
        cells.append({
            "name": name.replace("\\", ""),
            "master": master,
            "x": int(place.group(2)) / units,
            "y": int(place.group(3)) / units,
            "orient": place.group(4),
            **masters[master],
        })

    fences = []
    for statement in found["BLOCKAGES"]:
        if not statement.startswith("- PLACEMENT") or "SOFT" in statement or "PARTIAL" in statement:
            continue
        rects = RECT.findall(statement)
        if not rects:
            raise Unusable("%s: unparsed blockage: %s" % (path, statement[:80]))
        fences += [[int(value) / units for value in rect] for rect in rects]
    return {"path": path, "die": die, "rows": rows, "cells": cells, "fences": fences}


def logic(cells):
    return [cell for cell in cells if cell["class"] == "CORE" and cell["subclass"] not in PHYSICAL]


def standard(cells):
    return [cell for cell in cells if cell["class"] == "CORE" and cell["subclass"] != "SPACER"]


def area(cells):
    return sum(cell["width"] * cell["height"] for cell in cells)


def table(title, columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    print(title)
    for row in [columns] + rows:
        print("  " + "  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))


def tiles_of(top):
    return [cell for cell in top["cells"] if cell["master"] == "gre_tile"]


def levels(layouts):
    """Each level with its copy count, and the whole chip when both are given."""
    counted = []
    if "gre_tile" in layouts:
        counted.append(("gre_tile", [(layouts["gre_tile"], 1)]))
    if "gre_top" in layouts:
        counted.append(("gre_top", [(layouts["gre_top"], 1)]))
    if len(layouts) == 2:
        copies = len(tiles_of(layouts["gre_top"]))
        if not copies:
            raise Unusable("%s holds no gre_tile" % layouts["gre_top"]["path"])
        counted.append(("all (%d tiles + top)" % copies, [(layouts["gre_tile"], copies), (layouts["gre_top"], 1)]))
    return counted


def check_hold(layouts):
    rows = []
    failures = []
    for label, parts in levels(layouts):
        cells = sum(copies * area(logic(layout["cells"])) for layout, copies in parts)
        hold = [(layout, copies, [cell for cell in logic(layout["cells"]) if HOLD_NAME.match(cell["name"])])
                for layout, copies in parts]
        count = sum(copies * len(found) for _, copies, found in hold)
        hold_area = sum(copies * area(found) for _, copies, found in hold)
        if cells <= 0:
            raise Unusable("%s has no standard cells" % label)
        share = 100 * hold_area / cells
        rows.append((label, count, "%.2f" % hold_area, "%.2f" % cells, "%.2f%%" % share, "< %.0f%%" % HOLD_LIMIT))
        if share >= HOLD_LIMIT:
            failures.append("%s: hold buffers are %.2f%% of the cell area, not under %.0f%%" % (label, share, HOLD_LIMIT))
    table("hold buffers", ("level", "buffers", "area um2", "cell area um2", "share", "target"), rows)
    return failures


def check_vt(layouts):
    rows = []
    failures = []
    for label, parts in levels(layouts):
        cells = sum(copies * len(logic(layout["cells"])) for layout, copies in parts)
        slvt = sum(copies * sum(1 for cell in logic(layout["cells"]) if cell["master"].endswith("_SL"))
                   for layout, copies in parts)
        if not cells:
            raise Unusable("%s has no standard cells" % label)
        share = 100 * slvt / cells
        rows.append((label, slvt, cells, "%.2f%%" % share, "<= %.0f%%" % SLVT_LIMIT))
        if share > SLVT_LIMIT:
            failures.append("%s: SLVT cells are %.2f%% of the cells, more than %.0f%%" % (label, share, SLVT_LIMIT))
    table("SLVT cells", ("level", "SLVT", "cells", "share", "target"), rows)
    return failures


def window(target):
    return "%.0f%% +- %.0f" % (target, UTILIZATION_MARGIN)


def utilization_rule(label, value, target, failures):
    if abs(value - target) > UTILIZATION_MARGIN + 1e-9:
        side = "above" if value > target else "below"
        failures.append("%s: utilization %.2f%% is more than %.0f point %s the %.0f%% target" % (
            label, value, UTILIZATION_MARGIN, side, target))


def strip_top(top):
    """The strip ends at the top of its fences, the placement blockages between its regions."""
    tiles = tiles_of(top)
    array_y = min(cell["y"] for cell in tiles)
    below = [fence for fence in top["fences"] if fence[3] <= array_y + 1e-6]
    if not below:
        raise Unusable("%s has no placement blockage in the strip, so the strip top is unknown" % top["path"])
    return max(fence[3] for fence in below)


def check_utilization(layouts):
    rows = []
    failures = []
    if "gre_tile" in layouts:
        tile = layouts["gre_tile"]
        cells = area(standard(tile["cells"]))
        core = sum(row[2] for row in tile["rows"])
        if core <= 0:
            raise Unusable("%s has no rows" % tile["path"])
        value = 100 * cells / core
        rows.append(("gre_tile", "%.2f" % cells, "%.2f" % core, "%.2f%%" % value, window(TILE_UTILIZATION)))
        utilization_rule("gre_tile", value, TILE_UTILIZATION, failures)

    if "gre_top" in layouts:
        top = layouts["gre_top"]
        tiles = tiles_of(top)
        if not tiles:
            raise Unusable("%s holds no gre_tile" % top["path"])
        x0, y0, x1, y1 = top["die"]
        ceiling = strip_top(top)
        inset = min(row[1] for row in top["rows"]) if top["rows"] else y0
        fenced = sum((fx1 - fx0) * (min(fy1, ceiling) - max(fy0, inset)) for fx0, fy0, fx1, fy1 in top["fences"]
                     if fy1 <= ceiling + 1e-6)
        usable = (x1 - x0) * (ceiling - inset) - fenced
        strip_cells = [cell for cell in standard(top["cells"]) if cell["y"] < ceiling - 1e-6]
        srams = [cell for cell in top["cells"] if cell["master"].startswith("fakeram")]
        filled = area(strip_cells) + area(srams)
        value = 100 * filled / usable
        rows.append(("gre_top strip", "%.2f" % filled, "%.2f" % usable, "%.2f%%" % value, window(TOP_UTILIZATION)))
        utilization_rule("gre_top strip", value, TOP_UTILIZATION, failures)
    table("utilization", ("level", "cells um2", "area um2", "utilization", "target"), rows)
    if "gre_top" in layouts:
        failures += check_channels(layouts["gre_top"])
    return failures


def check_channels(top):
    """Gaps between neighbouring tiles, and between the south tile row and the strip."""
    tiles = tiles_of(top)
    failures = []
    rows = []
    gaps = {"across": [], "up": []}
    for tile in tiles:
        east = [other["x"] - (tile["x"] + tile["width"]) for other in tiles
                if other["x"] >= tile["x"] + tile["width"] - 1e-6 and overlap(tile, other, "y")]
        north = [other["y"] - (tile["y"] + tile["height"]) for other in tiles
                 if other["y"] >= tile["y"] + tile["height"] - 1e-6 and overlap(tile, other, "x")]
        if east:
            gaps["across"].append((min(east), tile["name"]))
        if north:
            gaps["up"].append((min(north), tile["name"]))
    for label, found in (("between columns", gaps["across"]), ("between rows", gaps["up"])):
        if not found:
            rows.append((label, 0, "-", "-", "<= %.0f um" % CHANNEL_LIMIT))
            continue
        rows.append((label, len(found), "%.3f" % min(found)[0], "%.3f" % max(found)[0], "<= %.0f um" % CHANNEL_LIMIT))
        for gap, name in found:
            if gap > CHANNEL_LIMIT + 1e-6:
                failures.append("channel of %.3f um next to %s is wider than %.0f um" % (gap, name, CHANNEL_LIMIT))
            elif gap < -1e-6:
                failures.append("%s overlaps its neighbour by %.3f um" % (name, -gap))
    array_y = min(tile["y"] for tile in tiles)
    gap = array_y - strip_top(top)
    rows.append(("tiles to strip", 1, "%.3f" % gap, "%.3f" % gap, "<= %.0f um" % CHANNEL_LIMIT))
    if gap > CHANNEL_LIMIT + 1e-6:
        failures.append("channel of %.3f um between the tiles and the strip is wider than %.0f um" % (gap, CHANNEL_LIMIT))
    table("channels", ("channel", "count", "min um", "max um", "target"), rows)
    return failures


def overlap(first, second, axis):
    size = "height" if axis == "y" else "width"
    return min(first[axis] + first[size], second[axis] + second[size]) - max(first[axis], second[axis]) > 1e-6


CHECKS = {"hold": check_hold, "vt": check_vt, "utilization": check_utilization}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--tile", default="build/gre_tile/finish.def", help="tile DEF or database")
    parser.add_argument("--top", default="build/gre_top/finish.def", help="top DEF or database")
    parser.add_argument("--level", choices=("both", "gre_tile", "gre_top"), default="both")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the tile macro, default " + TILE_LEF)
    args = parser.parse_args()

    try:
        sites, masters = read_lefs(KIT_LEFS + ((args.lef or [TILE_LEF]) if args.level != "gre_tile" else args.lef))
        layouts = {}
        if args.level in ("both", "gre_tile"):
            layouts["gre_tile"] = read_layout(args.tile, sites, masters)
        if args.level in ("both", "gre_top"):
            layouts["gre_top"] = read_layout(args.top, sites, masters)
        for level, layout in layouts.items():
            print("%s: %s" % (level, layout["path"]))
        failures = CHECKS[args.check](layouts)
    except Unusable as error:
        print("ERROR: %s" % error)
        return 2
    except Exception:
        traceback.print_exc()
        print("ERROR: %s check crashed" % args.check)
        return 2

    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("%s check passed" % args.check)
    return 0


if __name__ == "__main__":
    sys.exit(main())
