"""Reads the hand-off GDS back in KLayout and holds its top cell to the LEF abstract: outline and pin labels."""

import argparse
import re
import sys

import klayout.db as db

# the SRAM layouts hold empty placeholder cells of the bit-cell kit
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_.*")


def lef_outline(path):
    size = None
    pins = set()
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["SIZE"] and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pins.add(words[1])
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    size, pins = lef_outline(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if tops != [args.top]:
        problems.append(f"top cells {tops}, expected {args.top}")
    if size is None or not pins:
        problems.append(f"{args.lef} gives no size or no pins")
    if problems:
        print("gds: FAIL " + "; ".join(problems))
        return 1

    top = layout.cell(args.top)
    box = top.dbbox()
    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name)]

    # the layout may reach past the outline by a fraction of a wire, never fall short of it
    if box.left > 0.0 or box.bottom > 0.0 or box.right < size[0] or box.top < size[1] \
            or box.right - box.left > size[0] + 1.0 or box.top - box.bottom > size[1] + 1.0:
        problems.append(f"top cell spans {box}, outline {size[0]} x {size[1]}")
    unlabelled = sorted(pins - labels)
    if unlabelled:
        problems.append(f"{len(unlabelled)} pins without a label, such as {unlabelled[:5]}")
    if empty:
        problems.append(f"{len(empty)} empty cells, such as {empty[:5]}")
    cells = sum(1 for _ in layout.each_cell())
    print(f"gds: {'FAIL ' + '; '.join(problems) if problems else 'pass'} top {args.top}, "
          f"{box.width():.2f} x {box.height():.2f} um, {len(pins) - len(unlabelled)} of {len(pins)} LEF pins labelled, "
          f"{cells} cells")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
