import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--map", required=True, help="layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layout of every cell and macro")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF and map by absolute path: the technology's own paths count from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: {args.def_file} holds no cell {args.top}")

    # cells from LEF give way to their GDS; vias stay as the DEF drew them
    lef_cells = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            lef_cells.add(cell.name)
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = []
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            errors.append(f"cell {cell.name} has no layout")
        if cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")
    missing = sorted(name for name in lef_cells if result.cell(name) is None and layout.cell(name).parent_cells())
    errors += [f"cell {name} was lost in the copy" for name in missing]

    # every port needs its label on the top cell for LVS
    labels = set()
    for layer in result.layer_indexes():
        if result.get_info(layer).datatype == 25:
            for shape in result.cell(args.top).shapes(layer).each(db.Shapes.STexts):
                labels.add(shape.text_string)
    ports = set()
    with open(args.def_file) as def_text:
        in_pins = False
        for line in def_text:
            if line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins and line.lstrip().startswith("- "):
                ports.add(line.split()[1].replace("\\", ""))
    unlabelled = sorted(ports - labels)
    if unlabelled:
        errors.append(f"{len(unlabelled)} ports have no label, such as {unlabelled[:5]}")

    for error in errors:
        print(f"stream: {error}")
    if errors:
        sys.exit(1)
    result.write(args.out)
    print(f"stream: {args.out}, {len(ports)} ports labelled, {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
