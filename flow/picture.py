#!/usr/bin/env python3
"""Draw a placed DEF as a small PNG: cells grey, taps light, tiles blue, srams orange, blockages red, and
optionally the nets of the tile clock tree in green."""

import argparse
import os
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from check_floorplan import KIT_LEFS, read_def, read_lefs  # noqa: E402

BACKGROUND = (255, 255, 255)
CELL = (90, 90, 90)
TAP = (190, 190, 190)
TILE = (70, 110, 200)
SRAM = (230, 140, 40)
BLOCKAGE = (230, 70, 70)
OUTLINE = (0, 0, 0)
TRUNK = (20, 160, 60)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--clock", action="store_true", help="draw the nets named tile_*_clk")
    args = parser.parse_args()

    masters = read_lefs(KIT_LEFS + args.lef)
    design = read_def(args.def_file)
    x0, y0, x1, y1 = design["die"]
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    pixels = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    pixels[:, :] = BACKGROUND

    def corners(box):
        left = int((box[0] - x0) * scale)
        right = max(left + 1, int((box[2] - x0) * scale))
        bottom = height - int((box[1] - y0) * scale)
        top = max(0, min(height - max(1, int((box[3] - y0) * scale)), bottom - 1))
        return left, right, top, bottom

    def fill(box, colour):
        left, right, top, bottom = corners(box)
        pixels[top:bottom, left:right] = colour

    def frame(box, colour):
        left, right, top, bottom = corners(box)
        pixels[top:bottom, left:right] = OUTLINE
        pixels[top + 1:bottom - 1, left + 1:right - 1] = colour

    for box in design["blockages"]:
        fill(box, BLOCKAGE)
    macros = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or master not in masters:
            continue
        width, size_y, kind = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, size_y = size_y, width
        box = (x, y, x + width, y + size_y)
        if kind == "BLOCK":
            macros.append((box, SRAM if master.startswith("fakeram") else TILE))
        elif master.startswith(("FILLER", "DECAP")):
            continue
        else:
            fill(box, TAP if master.startswith("TAPCELL") else CELL)
    for box, colour in macros:
        frame(box, colour)
    if args.clock:
        centres = {}
        for name, (master, x, y, orient) in design["components"].items():
            if x is not None and master in masters:
                width, size_y, kind = masters[master]
                centres[name] = (x + width / 2, y if kind == "BLOCK" else y + size_y / 2)
        for driver, loads in trunk_nets(args.def_file).items():
            if driver not in centres:
                continue
            start = centres[driver]
            for load in loads:
                if load in centres:
                    line(pixels, corners, start, centres[load])
    write_png(args.png, pixels)


def trunk_nets(path):
    """Driver and load components of the tile tree's nets (tile_*_clk, and the delay buffers in front of a tile),
    the driver being the net's name without _clk."""
    nets = {}
    text = open(path).read()
    start = text.find("\nNETS ")
    for statement in text[start:text.find("END NETS", start)].split(";"):
        words = statement.replace("\\", "").split()
        if len(words) < 2 or words[0] != "-" or not words[1].endswith("_clk"):
            continue
        driver = words[1][:-len("_clk")]
        loads = [words[index + 1] for index, word in enumerate(words[:-1]) if word == "(" and words[index + 1] != driver]
        loads = [load for load in loads if load != "PIN"]
        if driver.startswith("tile_") or (driver.startswith("clock_pad_") and any("u_tile" in load for load in loads)):
            nets[driver] = loads
    return nets


def line(pixels, corners, start, end):
    """An L from start to end, across first and then up, three pixels wide."""
    for a, b in ((start, (end[0], start[1])), ((end[0], start[1]), end)):
        left, right, top, bottom = corners((min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])))
        pixels[max(0, top - 1):bottom + 1, max(0, left - 1):right + 1] = TRUNK


if __name__ == "__main__":
    sys.exit(main())
