import argparse
import os
import re
import sys

import klayout.db as db


def run_time_tech(template, lefs, path):
    # the platform's .lyt names its LEF relative to the DEF's folder, and a DEF read from
    # anywhere else then loses its vias with warnings only, so the copy names them by full path
    with open(template) as source:
        text = source.read()
    entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", entries, text)
    if count != 1:
        sys.exit(f"{template}: expected one lef-files entry, found {count}")
    with open(path, "w") as target:
        target.write(text)
    tech = db.Technology()
    tech.load(path)
    return tech


def merge_cells(layout, source_path):
    # a block's stream carries the standard cells too: cells that already have a layout keep it,
    # and only placeholders from the DEF and new cells are filled
    source = db.Layout()
    source.read(source_path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"{source_path}: database unit {source.dbu}, expected {layout.dbu}")
    existing = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        existing[(info.layer, info.datatype)] = index
    layers = {}
    for index in source.layer_indexes():
        info = source.get_info(index)
        key = (info.layer, info.datatype)
        layers[index] = existing[key] if key in existing else layout.layer(db.LayerInfo(*key))
    mapping = {}
    for index in source.each_cell_bottom_up():
        cell = source.cell(index)
        target = layout.cell(cell.name)
        if target is not None and not target.is_empty():
            mapping[index] = target.cell_index()
            if not cell.is_empty() and target.bbox() != cell.bbox():
                sys.exit(f"{source_path}: cell {cell.name} differs from the one already read")
            continue
        if target is None:
            target = layout.create_cell(cell.name)
        mapping[index] = target.cell_index()
        for source_layer, target_layer in layers.items():
            target.shapes(target_layer).insert(cell.shapes(source_layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            properties = source.properties(instance.prop_id) if instance.prop_id else None
            if properties:
                target.insert(array, layout.properties_id(properties))
            else:
                target.insert(array)


def used_vias(def_file):
    keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "TAPER",
                "TAPERRULE", "STYLE", "SHAPE"}
    names = set()
    section = None
    with open(def_file) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
            elif section and words[:2] == ["END", section]:
                section = None
            elif section:
                names.update(name for name in re.findall(r"\)\s+([A-Za-z_][\w]*)", line) if name not in keywords)
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell libraries")
    parser.add_argument("--block", action="append", default=[], help="streams of hardened blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds + args.block:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")

    tech = run_time_tech(args.tech, args.lef, os.path.splitext(args.out)[0] + ".lyt")
    layout = db.Layout()
    layout.read(args.def_file, tech.load_layout_options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"{args.def_file}: no design {args.design}")

    # the DEF reader's cells stand in for the libraries' layouts; its vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
    for path in args.block:
        merge_cells(layout, path)

    # only the design's own tree is written
    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(args.design).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in stream.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout and is streamed as an empty cell")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.design and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1

    # a via whose LEF was not found is dropped with a warning only
    missing = sorted(name for name in used_vias(args.def_file)
                     if layout.cell(f"VIA_{name}") is None or layout.cell(f"VIA_{name}").is_empty())
    for name in missing:
        print(f"error: via {name} has no layout")
    errors += len(missing)

    if errors:
        sys.exit(f"{args.out}: {errors} errors, not written")
    stream.write(args.out)
    print(f"{args.out}: {len(list(stream.each_cell()))} cells")


if __name__ == "__main__":
    main()
