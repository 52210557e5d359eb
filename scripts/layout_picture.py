#!/usr/bin/env python3
"""Layout picture"""
import argparse
import re
import struct
import zlib

import numpy

BACKGROUND = (250, 250, 250)
CELLS_LOW = (200, 215, 240)
CELLS_HIGH = (20, 60, 140)
MACRO = (200, 90, 60)
BLOCK = (150, 150, 150)
REGION = (40, 150, 70)
OUTLINE = (40, 40, 40)
MARK = (230, 30, 160)


# Read the sizes of the masters in LEF files
def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS BLOCK", body):
                blocks.add(name)
    return sizes, blocks


# Read the die, the placed instances and the regions of a DEF
def read_def(path):
    with open(path) as layout:
        text = layout.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    instances = []
    for match in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", components):
        name, master, x, y, orient = match.groups()
        instances.append((name, master, int(x) / units, int(y) / units, orient))
    regions = []
    if "\nREGIONS" in text:
        section = text[text.index("\nREGIONS"):text.index("\nEND REGIONS")]
        for match in re.finditer(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", section):
            for box in re.finditer(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2)):
                regions.append([int(value) / units for value in box.groups()])
    return die, instances, regions


# Write an RGB array as a PNG file
def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark", help="cell list whose lines name an instance second, such as a repair's cell list")
    arguments = parser.parse_args()

    sizes, blocks = read_sizes(arguments.lef)
    die, instances, regions = read_def(arguments.layout)
    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    width = arguments.width
    print(f"picture: {arguments.layout}, {len(instances)} instances, {width} x {height} pixels")

    # Sum the standard cells' area in each pixel
    area = numpy.zeros((height, width))
    boxes = []
    skipped = set()
    for name, master, x, y, orient in instances:
        if master not in sizes:
            skipped.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master in blocks:
            boxes.append((master, x, y, x + cell_width, y + cell_height))
            continue
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        column = min(width - 1, int((x + cell_width / 2 - die[0]) * scale))
        row = min(height - 1, max(0, int((die[3] - y - cell_height / 2) * scale)))
        area[row, column] += cell_width * cell_height
    if skipped:
        raise SystemExit(f"picture: no LEF size for {sorted(skipped)}")

    # Shade the cell density over a few microns
    pixel_area = (1 / scale) ** 2
    radius = max(1, int(round(2.0 * scale)))
    kernel = numpy.ones(2 * radius + 1) / (2 * radius + 1)
    density = area / pixel_area
    for axis in (0, 1):
        density = numpy.apply_along_axis(lambda line: numpy.convolve(line, kernel, mode="same"), axis, density)
    shade = (numpy.clip(density / 0.8, 0, 1) ** 0.6)[..., None]
    image = numpy.array(CELLS_LOW) * (1 - shade) + numpy.array(CELLS_HIGH) * shade
    image[density < 0.02] = BACKGROUND

    # Draw a box, filled or as an outline
    def draw(box, colour, fill, thickness=2):
        left, bottom, right, top = box
        x1 = int((left - die[0]) * scale)
        x2 = max(x1 + 1, int((right - die[0]) * scale))
        y1 = int((die[3] - top) * scale)
        y2 = max(y1 + 1, int((die[3] - bottom) * scale))
        if fill:
            image[y1:y2, x1:x2] = colour
        else:
            image[y1:y1 + thickness, x1:x2] = colour
            image[y2 - thickness:y2, x1:x2] = colour
            image[y1:y2, x1:x1 + thickness] = colour
            image[y1:y2, x2 - thickness:x2] = colour

    # Draw the macros, the hardened blocks and the regions
    for master, left, bottom, right, top in boxes:
        if master.startswith("fakeram"):
            draw((left, bottom, right, top), MACRO, True)
            draw((left, bottom, right, top), OUTLINE, False, 1)
        else:
            draw((left, bottom, right, top), BLOCK, True)
            draw((left, bottom, right, top), OUTLINE, False)
    for region in regions:
        draw(region, REGION, False)

    # Mark the listed cells as dots
    if arguments.mark:
        with open(arguments.mark) as listing:
            marked = {line.split()[1] for line in listing if len(line.split()) > 1}
        found = 0
        for name, master, x, y, orient in instances:
            if name in marked:
                cell_width, cell_height = sizes[master]
                draw((x - 0.8, y - 0.8, x + cell_width + 0.8, y + cell_height + 0.8), MARK, True)
                found += 1
        if found != len(marked):
            raise SystemExit(f"picture: {len(marked) - found} of {len(marked)} marked cells are not in {arguments.layout}")
        print(f"picture: {found} cells marked")
    draw(die, OUTLINE, False)

    write_png(arguments.png, image)
    print(f"picture: wrote {arguments.png}")


if __name__ == "__main__":
    main()
