#!/usr/bin/env python3
"""ECO picture: a block's logic cells in grey, an ECO's cells and wires in colour."""

import argparse
import re

import numpy

from layout_picture import read_def, read_sizes, write_png

LAYER_COLOURS = {
    "met1": (60, 110, 220), "met2": (220, 60, 60), "met3": (40, 160, 60), "met4": (200, 140, 20),
    "li1": (150, 60, 190),
}


def routed_segments(path, nets):
    """Yield (net, layer, x0, y0, x1, y1) in um for the named nets' wires."""
    text = open(path, errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in nets:
            continue
        layer = None
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+)(?: \d+)?((?: \( [^)]* \))+)", block):
            layer = match.group(1)
            points = []
            previous = None
            for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(2)):
                x, y = point.groups()
                x = float(previous[0] if x == "*" else x)
                y = float(previous[1] if y == "*" else y)
                previous = (x, y)
                points.append((x / units, y / units))
            for start, end in zip(points, points[1:]):
                yield name, layer, start[0], start[1], end[0], end[1]


def nets_on_cells(path, cells):
    text = open(path, errors="replace").read()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    found = set()
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        pins = re.findall(r"\( (\S+) \S+ \)", block.split("+ ")[0])
        if any(pin.replace("\\", "") in cells for pin in pins):
            found.add(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", required=True, help="file with one highlighted cell name a line")
    parser.add_argument("--nets", help="file with one highlighted net name a line; default: every net on a highlighted cell")
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per um")
    args = parser.parse_args()

    cells = {line.split()[0].replace("\\", "") for line in open(args.cells) if line.strip()}
    if args.nets:
        nets = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    else:
        nets = nets_on_cells(args.def_file, cells)
    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = numpy.full((height, width, 3), 250, dtype=numpy.uint8)

    # Draw every cell in grey, then the ECO's cells on top
    def box(x, y, w, h, colour):
        left = int((x - die[0]) * args.scale)
        right = max(left + 1, int((x + w - die[0]) * args.scale))
        top = height - int((y + h - die[1]) * args.scale)
        bottom = max(top + 1, height - int((y - die[1]) * args.scale))
        pixels[max(top, 0):min(bottom, height), max(left, 0):min(right, width)] = colour

    # Fill and tap cells cover every free site, so only logic cells are drawn
    highlighted = []
    for name, master, x, y, _ in components:
        w, h = sizes.get(master, (0.46, 2.72))
        if name.replace("\\", "") in cells:
            highlighted.append((x, y, w, h))
        elif not re.search(r"__(fill|tap|decap)", master):
            box(x, y, w, h, (185, 185, 185))

    # Draw the rerouted wires, three pixels wide so that they show at this scale
    drawn = 0
    for _, layer, x0, y0, x1, y1 in routed_segments(args.def_file, nets):
        colour = LAYER_COLOURS.get(layer, (0, 0, 0))
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * args.scale) + 1
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            column = int((x - die[0]) * args.scale)
            row = height - 1 - int((y - die[1]) * args.scale)
            pixels[max(row - 1, 0):min(row + 2, height), max(column - 1, 0):min(column + 2, width)] = colour
        drawn += 1
    for x, y, w, h in highlighted:
        box(x - 4 / args.scale, y - 4 / args.scale, w + 8 / args.scale, h + 8 / args.scale, (0, 0, 0))
        box(x, y, w, h, (250, 220, 0))
    write_png(args.png, pixels)
    print(f"eco_picture: {len(highlighted)} cells and {drawn} wire segments of {len(nets)} nets in {args.png} "
          f"({width} x {height})")


if __name__ == "__main__":
    main()
