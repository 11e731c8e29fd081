#!/usr/bin/env python3
"""Picture of the region that an ECO changed, from the start and final DEF.

usage: picture.py START.def FINAL.def OUT.png PATTERN WIDTH LEF...

Cells of the start layout are grey, the ECO's cells (names that match PATTERN, a regular
expression, or cells that the start lacks) red and at least five pixels wide, the places of
removed cells blue and macros dark.
The region is the box of the changed cells with a margin.
"""

import re
import struct
import sys
import zlib

GREY = (150, 150, 150)
RED = (220, 30, 30)
BLUE = (40, 90, 230)
DARK = (60, 60, 70)
BACK = (255, 255, 255)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    units = 1000
    cells = {}
    inside = False
    pattern = re.compile(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    start_path, final_path, out, pattern, width = sys.argv[1:6]
    width = int(width)
    sizes = read_sizes(sys.argv[6:])
    start = read_components(start_path)
    final = read_components(final_path)
    ours = re.compile(pattern)
    added = {name for name in final if (name not in start or ours.match(name))
             and not final[name][0].startswith(("FILLER", "TAPCELL"))}
    removed = {name for name in start if name not in final and not start[name][0].startswith("FILLER")}
    changed = [final[name] for name in added] + [start[name] for name in removed]
    changed = [cell for cell in changed if cell[0] in sizes]
    if not changed:
        raise SystemExit("picture: no changed cell")
    margin = 10.0
    x0 = min(cell[1] for cell in changed) - margin
    y0 = min(cell[2] for cell in changed) - margin
    x1 = max(cell[1] + sizes[cell[0]][0] for cell in changed) + margin
    y1 = max(cell[2] + sizes[cell[0]][1] for cell in changed) + margin
    scale = width / (x1 - x0)
    height = max(1, int((y1 - y0) * scale))
    pixels = bytearray(BACK * (width * height))

    def box(cell, colour, outline=False, least=1):
        master, x, y, orient = cell
        if master not in sizes:
            return
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        left = int((x - x0) * scale)
        right = max(left + least, int((x + w - x0) * scale))
        top = int((y1 - y - h) * scale)
        bottom = max(top + least, int((y1 - y) * scale))
        for row in range(max(0, top), min(height, bottom)):
            for column in range(max(0, left), min(width, right)):
                if outline and top < row < bottom - 1 and left < column < right - 1:
                    continue
                index = (row * width + column) * 3
                pixels[index:index + 3] = bytes(colour)

    for name, cell in final.items():
        if name in added or cell[0].startswith(("FILLER", "TAPCELL")):
            continue
        big = sizes.get(cell[0], (0, 0))[1] > 1.0
        box(cell, DARK if big else GREY, outline=big)
    for name in removed:
        box(start[name], BLUE)
    # The ECO's cells are drawn at least five pixels wide, so that single cells show on a whole die.
    for name in added:
        box(final[name], RED, least=5)
    write_png(out, width, height, pixels)
    print(f"picture: {len(added)} cells of the change, {len(removed)} removed, region "
          f"({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um")


if __name__ == "__main__":
    main()
