# Layout picture

import re
import struct
import sys
import zlib

import numpy

PALETTE = [
    (70, 110, 200), (220, 120, 40), (60, 160, 80), (190, 60, 70), (140, 90, 190),
    (40, 170, 180), (200, 170, 40), (120, 120, 120), (230, 110, 170), (110, 70, 40),
]


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path, errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section):
        name, master, x, y, orientation = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orientation))
    return die, components


def group_of(name, master):
    if "sram" in master or master == "edt_lane":
        return "macro"
    if "tap" in master or "fill" in master or "decap" in master or "diode" in master:
        return "physical"
    if "clkbuf" in master or "clkinv" in master:
        return "clock tree"
    parts = re.split(r"[./]", name.replace("\\", ""))
    return parts[0] if len(parts) > 1 else "top"


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    definition, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lef_files = sys.argv[4:]
    print(f"reading {definition}")
    sizes = read_sizes(lef_files)
    die, components = read_def(definition)
    scale = width / (die[2] - die[0])
    height = max(1, int((die[3] - die[1]) * scale))
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    # draw cells coloured by their top-level instance
    groups = {}
    missing = set()
    for name, master, x, y, orientation in components:
        if master not in sizes:
            missing.add(master)
            continue
        group = group_of(name, master)
        if group == "physical":
            continue
        if group not in groups:
            groups[group] = (40, 40, 40) if group == "macro" else PALETTE[len(groups) % len(PALETTE)]
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + cell_width - die[0]) * scale))
        top = height - max(1, int((y + cell_height - die[1]) * scale))
        bottom = height - int((y - die[1]) * scale)
        if group == "macro":
            pixels[max(top, 0):bottom, left:right] = (225, 225, 225)
            pixels[max(top, 0):bottom, left:left + 2] = groups[group]
            pixels[max(top, 0):bottom, max(right - 2, 0):right] = groups[group]
            pixels[max(top, 0):max(top, 0) + 2, left:right] = groups[group]
            pixels[max(bottom - 2, 0):bottom, left:right] = groups[group]
        else:
            pixels[max(top, 0):bottom, left:right] = groups[group]
    if missing:
        print(f"no size for {len(missing)} masters, for example {sorted(missing)[:3]}")
        sys.exit(1)

    # frame the die
    pixels[0:2, :] = 0
    pixels[-2:, :] = 0
    pixels[:, 0:2] = 0
    pixels[:, -2:] = 0
    write_png(picture, pixels)
    print(f"wrote {picture} ({width} x {height}), groups: {', '.join(sorted(groups))}")


if __name__ == "__main__":
    main()
