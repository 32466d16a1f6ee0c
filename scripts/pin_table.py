"""Writes the pin table of the integration notes from the block's LEF abstract."""

import argparse
import re
import sys
import textwrap
from collections import defaultdict

BIT = re.compile(r"^(.*)\[(\d+)\]$")
EDGE_ORDER = {"west": 0, "north": 1, "east": 2, "south": 3}
CLUSTER_GAP_UM = 50.0


class LefError(Exception):
    pass


def read_lef(path):
    """Size of the macro, and each pin's direction, use and shapes (layer, x0, y0, x1, y1)."""
    size = None
    pins = {}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(open(path), 1):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif key == "OBS":
            section = "obs"
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and key == "USE":
            pin["use"] = words[1].lower()
        elif key == "LAYER" and section != "obs":
            layer = words[1]
        elif key == "RECT" and pin is not None and section != "obs":
            if layer is None:
                raise LefError(f"{path}:{number}: RECT before a LAYER")
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif key == "END" and len(words) > 1 and words[1] in pins:
            pin = None
            layer = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
    if size is None or not pins:
        raise LefError(f"{path}: no macro size or no pins")
    for name, pin in pins.items():
        if not pin["shapes"] or pin["direction"] is None:
            raise LefError(f"{path}: pin {name} has no shape or no direction")
    return size, pins


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    touches = [name for name, hit in (("west", x0 <= 0.0), ("east", x1 >= width), ("south", y0 <= 0.0),
                                      ("north", y1 >= height)) if hit]
    if len(touches) != 1:
        raise LefError(f"pin shape {shape} touches {len(touches)} edges")
    return touches[0]


def index_ranges(indices):
    """Bit indices as ranges, highest first: [15:0], or [9:8,3:0] where they are not contiguous."""
    ranges = []
    for index in sorted(indices, reverse=True):
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)


def signal_rows(size, pins):
    """One row for each cluster of a bus's bits on one edge and layer, split where bits lie far apart."""
    groups = defaultdict(list)
    shapes = set()
    for name, pin in pins.items():
        if pin["use"] in ("power", "ground"):
            continue
        if len(pin["shapes"]) != 1:
            raise LefError(f"signal pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, size)
        _, x0, y0, x1, y1 = shape
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        match = BIT.match(name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups[(bus, pin["direction"], edge, shape[0])].append((along, bit))
        shapes.add((round(x1 - x0, 3), round(y1 - y0, 3)))

    clusters = []
    for key, bits in groups.items():
        bits.sort()
        cluster = [bits[0]]
        for entry in bits[1:]:
            if entry[0] - cluster[-1][0] > CLUSTER_GAP_UM:
                clusters.append((key, cluster))
                cluster = [entry]
            else:
                cluster.append(entry)
        clusters.append((key, cluster))

    table = []
    clusters.sort(key=lambda item: (EDGE_ORDER[item[0][2]], item[1][0][0]))
    for (bus, direction, edge, layer), cluster in clusters:
        axis = "y" if edge in ("west", "east") else "x"
        low, high = cluster[0][0], cluster[-1][0]
        if cluster[0][1] is None:
            table.append((f"``{bus}``", direction, edge, layer, f"{axis} {low:.2f}", "", ""))
            continue
        indices = [bit for _, bit in cluster]
        name = f"``{bus}[{index_ranges(indices)}]``"
        if len(cluster) == 1:
            table.append((name, direction, edge, layer, f"{axis} {low:.2f}", "", ""))
            continue
        steps = sorted({round(b - a, 2) for (a, _), (b, _) in zip(cluster, cluster[1:])})
        pitch = f"{steps[0]:.2f}" if len(steps) == 1 else f"{steps[0]:.2f} to {steps[-1]:.2f}"
        if indices == sorted(indices):
            order = "ascending"
        elif indices == sorted(indices, reverse=True):
            order = "descending"
        else:
            order, pitch = "mixed", ""
        table.append((name, direction, edge, layer, f"{axis} {low:.2f} to {high:.2f}", order, pitch))
    return table, shapes


def supply_rows(size, pins):
    table = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("power", "ground"):
            continue
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            shapes.sort(key=lambda shape: shape[1])
            centres = [(shape[1] + shape[3]) / 2 for shape in shapes]
            widths = {round(shape[3] - shape[1], 3) for shape in shapes}
            spans = {(shape[2], shape[4]) for shape in shapes}
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            if len(widths) != 1 or len(steps) > 1:
                raise LefError(f"supply pin {name} on {layer}: straps of unequal width or pitch")
            pitch = f"{steps.pop():.2f}" if steps else ""
            low = min(span[0] for span in spans)
            high = max(span[1] for span in spans)
            table.append((f"``{name}``", pin["use"], layer, len(shapes), f"{widths.pop():.2f}",
                          f"x {centres[0]:.2f} to {centres[-1]:.2f}", pitch, f"y {low:.2f} to {high:.2f}"))
    if not table:
        raise LefError("the abstract has no supply pins")
    return table


def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        size, pins = read_lef(args.lef)
        signals, shapes = signal_rows(size, pins)
        supplies = supply_rows(size, pins)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"pin table: {error}")
        return 1

    sizes = [f"{width:.2f} x {depth:.2f}" for width, depth in sorted(shapes)]
    shape_text = sizes[0] if len(sizes) == 1 else ", ".join(sizes[:-1]) + " or " + sizes[-1]
    lines = [f".. generated by scripts/pin_table.py from the block's LEF abstract ({args.lef}), do not edit", ""]
    text = (f"The block is {size[0]:.2f} x {size[1]:.2f} um with its origin at the lower left corner. The signal "
            f"pins are rectangles of {shape_text} um (x by y) at the die edge. A row gives the span of the pin "
            "centres along the edge, whether the bit index rises or falls along it, and the spacing of neighbouring "
            "pins. Where the order is mixed, the LEF gives each bit's place.")
    lines += [textwrap.fill(text, width=115), ""]
    lines += rst_table(("pins", "direction", "edge", "layer", "span (um)", "bit order", "pitch (um)"), signals)
    lines += [""]
    lines += rst_table(("pin", "use", "layer", "straps", "width (um)", "centres (um)", "pitch (um)", "extent (um)"),
                       supplies)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin table: {len(signals)} signal rows, {len(supplies)} supply rows, {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
