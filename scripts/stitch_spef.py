#!/usr/bin/env python3
"""Join the top's SPEF and the tile's at the tile pins into parasitics for the flat array."""

import argparse
import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class SpefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Net:
    def __init__(self, name, total, number):
        self.name = name
        self.total = total
        self.line = number
        self.conns = []
        self.caps = []
        self.resistors = []


def read_header(lines, path):
    header = []
    names = {}
    ports = []
    section = "header"
    number = 0
    for number, line in lines:
        text = line.strip()
        if text.startswith("*D_NET"):
            return header, names, ports, (number, line)
        if not text:
            continue
        if text == "*NAME_MAP":
            section = "names"
        elif text == "*PORTS":
            section = "ports"
        elif section == "header":
            header.append(text)
        elif section == "names":
            match = re.fullmatch(r"\*(\d+)\s+(\S+)", text)
            if not match:
                raise SpefError(f"{path}:{number}: unparsed name map line '{text}'")
            names[match.group(1)] = match.group(2)
        else:
            fields = text.split()
            if len(fields) != 2 or fields[1] not in ("I", "O", "B"):
                raise SpefError(f"{path}:{number}: unparsed port line '{text}'")
            ports.append(fields)
    raise SpefError(f"{path}: no D_NET")


def read_nets(lines, first, path):
    number, line = first
    net = None
    section = None
    while True:
        text = line.strip()
        if text.startswith("*D_NET"):
            fields = text.split()
            if net is not None or len(fields) != 3:
                raise SpefError(f"{path}:{number}: unexpected '{text}'")
            net = Net(fields[1], float(fields[2]), number)
            section = None
        elif net is None:
            if text:
                raise SpefError(f"{path}:{number}: unparsed line outside a net '{text}'")
        elif text in ("*CONN", "*CAP", "*RES"):
            section = text
        elif text == "*END":
            yield net
            net = None
        elif not text:
            pass
        elif section == "*CONN":
            fields = text.split()
            if fields[0] not in ("*I", "*P") or len(fields) < 3:
                raise SpefError(f"{path}:{number}: unparsed connection '{text}'")
            net.conns.append(fields)
        elif section == "*CAP":
            fields = text.split()
            if len(fields) not in (3, 4):
                raise SpefError(f"{path}:{number}: unparsed capacitor '{text}'")
            net.caps.append(fields[1:])
        elif section == "*RES":
            fields = text.split()
            if len(fields) != 4:
                raise SpefError(f"{path}:{number}: unparsed resistor '{text}'")
            net.resistors.append(fields[1:])
        else:
            raise SpefError(f"{path}:{number}: unparsed line '{text}'")
        try:
            number, line = next(lines)
        except StopIteration:
            break
    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END")


def numbered(path):
    with open(path) as stream:
        yield from enumerate(stream, 1)


def node_parts(token):
    """('*12', 'A') for a mapped instance pin or subnode, ('port', '') for a port."""
    if token.startswith("*"):
        head, _, tail = token.partition(":")
        return head, tail
    return token, ""


def max_subnode(net):
    top = 0
    prefix = net.name + ":"
    for fields in net.caps + net.resistors:
        for token in fields[:-1]:
            if token.startswith(prefix) and token[len(prefix):].isdigit():
                top = max(top, int(token[len(prefix):]))
    return top


def check_header(header, other, path):
    for key in HEADER_KEYS:
        mine = [line for line in header if line.startswith(key)]
        theirs = [line for line in other if line.startswith(key)]
        if mine != theirs:
            raise SpefError(f"{path}: {key} differs from the top's ({mine} against {theirs})")


def stitch(top_path, tile_path, flat_path, inner_path, joins_path):
    # tile: nets inside go straight to the inner file, nets on a port are kept
    tile_lines = numbered(tile_path)
    tile_header, tile_names, tile_ports, first = read_header(tile_lines, tile_path)
    design = [line for line in tile_header if line.startswith("*DESIGN ")]
    if len(design) != 1:
        raise SpefError(f"{tile_path}: no *DESIGN line")
    tile_cell = design[0].split(None, 1)[1].strip('"')
    port_nets = {}
    inner_count = 0
    with open(inner_path, "w") as inner:
        inner.write("\n".join(tile_header) + "\n\n*NAME_MAP\n")
        for index, name in tile_names.items():
            inner.write(f"*{index} {name}\n")
        inner.write("\n*PORTS\n")
        for name, direction in tile_ports:
            inner.write(f"{name} {direction}\n")
        inner.write("\n")
        for net in read_nets(tile_lines, first, tile_path):
            ports = [fields[1] for fields in net.conns if fields[0] == "*P"]
            if len(ports) > 1:
                raise SpefError(f"{tile_path}:{net.line}: net {net.name} reaches {len(ports)} ports")
            if ports:
                if ports[0] in port_nets:
                    raise SpefError(f"{tile_path}:{net.line}: port {ports[0]} is on two nets")
                port_nets[ports[0]] = net
                continue
            inner.write(format_net(net.name, net.total, net.conns, net.caps, net.resistors))
            inner_count += 1
    port_net_names = {net.name for net in port_nets.values()}
    port_names = {name for name, _ in tile_ports}
    if set(port_nets) != port_names:
        raise SpefError(f"{tile_path}: ports without a net: {sorted(port_names - set(port_nets))[:5]}")

    # top: find the tile instances and the nets that reach their pins
    top_lines = numbered(top_path)
    top_header, top_names, top_ports, first = read_header(top_lines, top_path)
    check_header(tile_header, top_header, tile_path)
    top_nets = list(read_nets(top_lines, first, top_path))
    instances = {}
    for net in top_nets:
        for fields in net.conns:
            if fields[0] == "*I" and fields[-2:] == ["*D", tile_cell]:
                instance, pin = node_parts(fields[1])
                if pin not in port_nets:
                    raise SpefError(f"{top_path}:{net.line}: {fields[1]} is no port of {tile_cell}")
                instances.setdefault(instance, set())
    if not instances:
        raise SpefError(f"{top_path}: no instance of {tile_cell}")

    # nodes: the top's subnodes stay, each tile part follows them, the pin and the port become one new subnode
    next_index = max(int(index) for index in top_names) + 1
    added = {}

    def mapped(instance, index):
        nonlocal next_index
        key = (instance, index)
        if key not in added:
            added[key] = str(next_index)
            next_index += 1
        return "*" + added[key]

    joined = {}
    part_base = {}
    joins = []
    for net in top_nets:
        pins = [node_parts(fields[1]) for fields in net.conns if fields[0] == "*I" and fields[-2:] == ["*D", tile_cell]]
        if not pins:
            continue
        subnode = max_subnode(net)
        for instance, pin in pins:
            subnode += 1
            junction = f"{net.name}:{subnode}"
            joined[(instance, pin)] = junction
            instances[instance].add(pin)
            part = port_nets[pin]
            part_base[(instance, part.name)] = (net.name, subnode)
            subnode += max_subnode(part)
            joins.append((instance, pin, net.name, junction))

    # ports that no top net reaches keep their tile part under the instance
    loose = []
    for instance in sorted(instances, key=lambda name: int(name[1:])):
        for port in sorted(port_nets):
            if port not in instances[instance]:
                part = port_nets[port]
                name = mapped(instance, part.name[1:])
                joined[(instance, port)] = f"{name}:{max_subnode(part) + 1}"
                part_base[(instance, part.name)] = (name, 0)
                loose.append((instance, port))

    def tile_node(instance, token):
        head, tail = node_parts(token)
        if not token.startswith("*"):
            if head not in port_names:
                raise SpefError(f"{tile_path}: unknown node {token}")
            return joined[(instance, head)]
        if not tail:
            raise SpefError(f"{tile_path}: unexpected node {token}")
        if head in port_net_names and tail.isdigit():
            name, base = part_base[(instance, head)]
            return f"{name}:{base + int(tail)}"
        return f"{mapped(instance, head[1:])}:{tail}"

    def top_node(token):
        head, tail = node_parts(token)
        return joined.get((head, tail), token)

    body = []
    crossing = 0
    for net in top_nets:
        pins = [fields for fields in net.conns if fields[0] == "*I" and fields[-2:] == ["*D", tile_cell]]
        conns = [fields for fields in net.conns if fields not in pins]
        caps = [[top_node(token) for token in fields[:-1]] + fields[-1:] for fields in net.caps]
        resistors = [[top_node(token) for token in fields[:-1]] + fields[-1:] for fields in net.resistors]
        total = net.total
        for fields in pins:
            instance, pin = node_parts(fields[1])
            part = port_nets[pin]
            conns += [[kind, tile_node(instance, node)] + rest for kind, node, *rest in part.conns if kind == "*I"]
            caps += [[tile_node(instance, token) for token in fields[:-1]] + fields[-1:] for fields in part.caps]
            resistors += [[tile_node(instance, token) for token in fields[:-1]] + fields[-1:] for fields in part.resistors]
            total += part.total
        if pins:
            crossing += 1
            if not any(fields[2] == "O" for fields in conns) and not any(
                    fields[0] == "*P" and fields[2] == "I" for fields in conns):
                raise SpefError(f"{top_path}:{net.line}: joined net {net.name} has no driver")
        body.append(format_net(net.name, total, conns, caps, resistors))
    for instance, port in loose:
        part = port_nets[port]
        name = part_base[(instance, part.name)][0]
        conns = [[kind, tile_node(instance, node)] + rest for kind, node, *rest in part.conns if kind == "*I"]
        caps = [[tile_node(instance, token) for token in fields[:-1]] + fields[-1:] for fields in part.caps]
        resistors = [[tile_node(instance, token) for token in fields[:-1]] + fields[-1:] for fields in part.resistors]
        body.append(format_net(name, part.total, conns, caps, resistors))

    # flat file: the top's header and names, then the names reached inside the tiles
    with open(flat_path, "w") as flat:
        flat.write("\n".join(top_header) + "\n\n*NAME_MAP\n")
        for index, name in top_names.items():
            flat.write(f"*{index} {name}\n")
        for (instance, index), number in added.items():
            flat.write(f"*{number} {top_names[instance[1:]]}/{tile_names[index]}\n")
        flat.write("\n*PORTS\n")
        for name, direction in top_ports:
            flat.write(f"{name} {direction}\n")
        flat.write("\n")
        flat.writelines(body)

    with open(joins_path, "w") as listing:
        listing.write(f"top {top_path}\ntile {tile_path}\n")
        for instance, pin, net, junction in joins:
            head, tail = junction.split(":")
            listing.write(f"join {unescape(top_names[instance[1:]])}/{pin} {unescape(top_names[net[1:]])} "
                          f"{unescape(top_names[head[1:]])}:{tail}\n")
        for instance, port in loose:
            listing.write(f"open {unescape(top_names[instance[1:]])}/{port}\n")

    print(f"{len(instances)} instances of {tile_cell}, {crossing} nets joined across {len(joins)} tile pins, "
          f"{len(loose)} tile pins open at the top, {len(top_nets) - crossing} top nets, "
          f"{inner_count} nets inside the tile")


def format_net(name, total, conns, caps, resistors):
    lines = [f"*D_NET {name} {total:.6g}", "*CONN"]
    lines += [" ".join(fields) for fields in conns]
    if caps:
        lines.append("*CAP")
        lines += [f"{number} {' '.join(fields)}" for number, fields in enumerate(caps, 1)]
    if resistors:
        lines.append("*RES")
        lines += [f"{number} {' '.join(fields)}" for number, fields in enumerate(resistors, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top", help="the top's SPEF, with each tile as one instance")
    parser.add_argument("tile", help="the tile's SPEF")
    parser.add_argument("flat", help="output: the top's nets and the joined nets")
    parser.add_argument("inner", help="output: the tile's nets that stay inside it")
    parser.add_argument("joins", help="output: the tile pins that were joined or left open")
    arguments = parser.parse_args()
    try:
        stitch(arguments.top, arguments.tile, arguments.flat, arguments.inner, arguments.joins)
    except (SpefError, OSError, ValueError, KeyError) as error:
        sys.exit(f"stitch_spef: {error}")


if __name__ == "__main__":
    main()
