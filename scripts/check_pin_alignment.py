#!/usr/bin/env python3
"""Check that every tile pin faces its partner, in the tile and across the channels of the array."""

import argparse
import csv
import sys

from check_floorplan import edge_of, expand, read_def, tile_position

# layer, track pitch and track offset from the die origin
TRACKS = {"M5": (0.048, 0.012), "M6": (0.064, 0.016)}
OPPOSITE = {"west": "east", "south": "north"}


def on_track(value, layer):
    pitch, offset = TRACKS[layer]
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-6


def read_order(path):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            pins = expand(row["pin"])
            partners = expand(row["partner"]) or [None] * len(pins)
            if len(pins) != len(partners):
                raise SystemExit("%s: %s and %s differ in width" % (path, row["pin"], row["partner"]))
            rows.extend((row["edge"], pin, partner) for pin, partner in zip(pins, partners))
    return rows


def offset(pin, edge):
    return pin["x"] if edge in ("south", "north") else pin["y"]


def check_tile(tile, order, failures):
    named = set()
    last = {"west": None, "south": None}
    for edge, name, partner in order:
        named.update((name, partner))
        pin = tile["pins"].get(name)
        if pin is None or pin["x"] is None:
            failures.append("pin %s is missing or not placed" % name)
            continue
        if edge_of(pin, tile["die"]) != edge:
            failures.append("pin %s is not on the %s edge" % (name, edge))
        if not on_track(offset(pin, edge), pin["layer"]):
            failures.append("pin %s at %.3f is off the %s tracks" % (name, offset(pin, edge), pin["layer"]))
        if last[edge] is not None and offset(pin, edge) <= last[edge]:
            failures.append("pin %s is out of order along the %s edge" % (name, edge))
        last[edge] = offset(pin, edge)
        if partner is None:
            continue
        other = tile["pins"].get(partner)
        if other is None or other["x"] is None:
            failures.append("partner %s of %s is missing or not placed" % (partner, name))
            continue
        if edge_of(other, tile["die"]) != OPPOSITE[edge]:
            failures.append("partner %s is not on the %s edge" % (partner, OPPOSITE[edge]))
        pitch = TRACKS[pin["layer"]][0]
        if abs(offset(pin, edge) - offset(other, edge)) > pitch + 1e-6 or other["layer"] != pin["layer"]:
            failures.append("%s at %.3f and %s at %.3f are more than one %s track apart" % (
                name, offset(pin, edge), partner, offset(other, edge), pin["layer"]))
    for name, pin in tile["pins"].items():
        if pin["use"] == "SIGNAL" and name not in named:
            failures.append("pin %s is not in the pin order file" % name)


def check_array(top, tile, order, failures):
    tiles = {}
    for name, (master, x, y, orient) in top["components"].items():
        if master == "gre_tile" and tile_position(name) is not None:
            tiles[tile_position(name)] = (name, x, y, orient)
    if not tiles:
        failures.append("no tiles in the top")
        return
    for name, x, y, orient in tiles.values():
        if orient != "N":
            failures.append("tile %s is not placed R0, so its pins cannot face their partners" % name)
            return

    def absolute(position, pin_name):
        name, x, y, _ = tiles[position]
        pin = tile["pins"][pin_name]
        return x + pin["x"], y + pin["y"]

    # neighbours across the channels
    for edge, name, partner in order:
        if partner is None:
            continue
        for (row, col) in tiles:
            if edge == "west":
                source, sink, axis = ((row, col), partner), ((row, col + 1), name), 1
            else:
                source, sink, axis = ((row, col), partner), ((row + 1, col), name), 0
            if sink[0] not in tiles:
                continue
            first = absolute(*source)
            second = absolute(*sink)
            layer = tile["pins"][name]["layer"]
            if abs(first[axis] - second[axis]) > TRACKS[layer][0] + 1e-6:
                failures.append("%s of %s and %s of %s are more than one track apart" % (
                    source[1], tiles[source[0]][0], sink[1], tiles[sink[0]][0]))
            if not on_track(first[axis], layer):
                failures.append("%s of %s is off the top's %s tracks" % (source[1], tiles[source[0]][0], layer))

    # top pass-through pins on the tracks of the first and last column's pins
    last_col = max(col for _, col in tiles)
    row_bits = sum(1 for name in tile["pins"] if name.startswith("pt_in["))
    for (row, col) in tiles:
        for bit in range(row_bits):
            for port, wanted in (("pt_in", 0), ("pt_out", last_col)):
                if col != wanted:
                    continue
                name = "%s[%d]" % (port, row_bits * row + bit)
                pin = top["pins"].get(name)
                if pin is None or pin["y"] is None:
                    failures.append("top pin %s is missing or not placed" % name)
                    continue
                _, y = absolute((row, col), "%s[%d]" % (port, bit))
                if abs(pin["y"] - y) > 1e-6 or pin["layer"] != "M6":
                    failures.append("top pin %s at %.3f in %s is not on the M6 track of its tile pin at %.3f" % (
                        name, pin["y"], pin["layer"], y))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="placed tile DEF")
    parser.add_argument("--order", required=True, help="tile pin order file")
    parser.add_argument("--top", help="placed top DEF")
    args = parser.parse_args()

    tile = read_def(args.tile)
    order = read_order(args.order)
    failures = []
    check_tile(tile, order, failures)
    if args.top:
        check_array(read_def(args.top), tile, order, failures)

    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("pin alignment checks passed: %d pins" % len(tile["pins"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
