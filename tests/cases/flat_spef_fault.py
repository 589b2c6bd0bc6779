#!/usr/bin/env python3
"""Bad parasitics for the flat timing check, made from good ones.

resistance: in a joined SPEF, every resistor at the node where the given tile pin was joined is set to 1 Mohm.
drop-top: in the top's SPEF, the net on the given tile pin is left out, so that only the tiles' parts remain.
"""

import argparse
import re
import shutil
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def name_map(path):
    names = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                break
            match = re.fullmatch(r"\*(\d+) (\S+)\n", line)
            if match:
                names[unescape(match.group(2))] = "*" + match.group(1)
    return names


def raise_resistance(pin, source, target):
    joins = source.rsplit(".", 1)[0] + ".joins"
    node = None
    with open(joins) as stream:
        for line in stream:
            fields = line.split()
            if fields[:2] == ["join", pin]:
                node = fields[3]
    if node is None:
        sys.exit(f"{joins}: {pin} was not joined")
    net, subnode = node.rsplit(":", 1)
    names = name_map(source)
    if net not in names:
        sys.exit(f"{source}: no net {net}")
    mapped = f"{names[net]}:{subnode}"
    current = None
    section = None
    changed = 0
    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            fields = line.split()
            if line.startswith("*D_NET"):
                current = fields[1]
            elif line.startswith("*"):
                section = fields[0] if fields else None
            elif current == names[net] and section == "*RES" and mapped in fields[1:3]:
                line = f"{fields[0]} {fields[1]} {fields[2]} 1e6\n"
                changed += 1
            output.write(line)
    if not changed:
        sys.exit(f"{source}: no resistor at {node}")
    shutil.copyfile(joins, target.rsplit(".", 1)[0] + ".joins")
    print(f"{changed} resistors at {node} ({pin}) set to 1 Mohm in {target}")


def drop_top_part(pin, source, target):
    instance, port = pin.rsplit("/", 1)
    names = name_map(source)
    if instance not in names:
        sys.exit(f"{source}: no instance {instance}")
    node = f"{names[instance]}:{port}"
    dropped = None
    with open(source) as stream, open(target, "w") as output:
        block = []
        for line in stream:
            if line.startswith("*D_NET"):
                block = [line]
                continue
            if block:
                block.append(line)
                if line.startswith("*END"):
                    if any(entry.split()[:2] == ["*I", node] for entry in block):
                        dropped = block[0].split()[1]
                    else:
                        output.writelines(block)
                    block = []
                continue
            output.write(line)
    if dropped is None:
        sys.exit(f"{source}: no net on {pin}")
    print(f"net {dropped} on {pin} left out of {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("fault", choices=("resistance", "drop-top"))
    parser.add_argument("pin", help="tile pin, as instance/port")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    if arguments.fault == "resistance":
        raise_resistance(arguments.pin, arguments.source, arguments.target)
    else:
        drop_top_part(arguments.pin, arguments.source, arguments.target)


if __name__ == "__main__":
    main()
