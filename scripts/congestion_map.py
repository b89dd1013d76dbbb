#!/usr/bin/env python3

import argparse
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routing_demand import PITCH, read_def, read_sizes

# Usable tracks per um after the global-route reserve (pitch, reserve)
HORIZONTAL = {"Metal3": (PITCH["Metal3"], 0.50), "Metal5": (PITCH["Metal5"], 0.05)}
VERTICAL = {"Metal2": (PITCH["Metal2"], 0.35), "Metal4": (PITCH["Metal4"], 0.05), "TopMetal1": (PITCH["TopMetal1"], 0.05)}
RAMP = [
    (0.05, (20, 20, 110)),
    (0.30, (0, 150, 60)),
    (0.55, (230, 220, 0)),
    (0.80, (255, 140, 0)),
    (1.00, (255, 225, 190)),
]
OUTLINE = (180, 180, 180)
MARK = (255, 0, 0)


def colour(use):
    if use < RAMP[0][0]:
        return (0, 0, 0)
    if use > RAMP[-1][0]:
        return (255, 255, 255)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if use <= high:
            fraction = (use - low) / (high - low)
            return tuple(int(a + (b - a) * fraction) for a, b in zip(low_colour, high_colour))


def read_congestion(path):
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer")
    cells = set()
    usage = None
    try:
        report = open(path)
    except OSError as error:
        sys.exit("cannot read congestion report: %s" % error)
    with report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or line.startswith(("violation type:", "srcs:")):
                continue
            comment = re.match(r"comment: capacity:(\d+) usage:(\d+)", line)
            box = pattern.match(line)
            if comment:
                usage = (int(comment.group(1)), int(comment.group(2)))
            elif box and usage:
                if usage[1] > usage[0]:
                    cells.add(tuple(float(value) for value in box.groups()))
                usage = None
            else:
                sys.exit("%s:%d: cannot parse: %s" % (path, number, line))
    if usage:
        sys.exit("%s: last entry has no bbox" % path)
    return cells


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--bin", type=float, default=14.4)
    parser.add_argument("--scale", type=int)
    arguments = parser.parse_args()

    # READ INPUTS
    sizes = read_sizes(arguments.lef)
    try:
        with open(arguments.def_file, "rb") as stream:
            stream.seek(0, os.SEEK_END)
            stream.seek(max(0, stream.tell() - 200))
            tail = stream.read().decode(errors="replace")
    except OSError as error:
        sys.exit("cannot read DEF: %s" % error)
    # A DEF cut short still parses into a partial map, so the last statement must be END DESIGN.
    if not re.search(r"END DESIGN\s*$", tail):
        sys.exit("%s does not end with END DESIGN (empty or truncated)" % arguments.def_file)
    try:
        die, components, nets = read_def(arguments.def_file)
    except (ValueError, IndexError) as error:
        sys.exit("cannot parse %s: %s" % (arguments.def_file, error))
    segments = [segment for terminals, net_segments in nets.values() for segment in net_segments]
    if die is None or not segments:
        sys.exit("no die area or no routed nets in " + arguments.def_file)
    marked = read_congestion(arguments.congestion) if arguments.congestion else set()

    # BIN WIRE LENGTH
    x0, y0, x1, y1 = die
    size = arguments.bin
    columns = int((x1 - x0) / size - 1e-9) + 1
    rows = int((y1 - y0) / size - 1e-9) + 1
    horizontal = [0.0] * (columns * rows)
    vertical = [0.0] * (columns * rows)
    for layer, (xa, ya), (xb, yb) in segments:
        if layer in HORIZONTAL and ya == yb and xa != xb:
            row = min(rows - 1, max(0, int((ya - y0) / size)))
            low, high = sorted((xa - x0, xb - x0))
            for column in range(max(0, int(low / size)), min(columns - 1, int(high / size)) + 1):
                length = min(high, (column + 1) * size) - max(low, column * size)
                horizontal[row * columns + column] += max(0.0, length)
        elif layer in VERTICAL and xa == xb and ya != yb:
            column = min(columns - 1, max(0, int((xa - x0) / size)))
            low, high = sorted((ya - y0, yb - y0))
            for row in range(max(0, int(low / size)), min(rows - 1, int(high / size)) + 1):
                length = min(high, (row + 1) * size) - max(low, row * size)
                vertical[row * columns + column] += max(0.0, length)

    # USE PER BIN
    horizontal_density = sum((1 - reserve) / pitch for pitch, reserve in HORIZONTAL.values())
    vertical_density = sum((1 - reserve) / pitch for pitch, reserve in VERTICAL.values())
    use = [0.0] * (columns * rows)
    for row in range(rows):
        height = min(size, (y1 - y0) - row * size)
        for column in range(columns):
            width = min(size, (x1 - x0) - column * size)
            index = row * columns + column
            use[index] = max(horizontal[index] / (width * height * horizontal_density),
                             vertical[index] / (width * height * vertical_density))

    # DRAW
    scale = arguments.scale or max(1, round(1000 / columns))
    image_width = columns * scale
    image_height = rows * scale
    pixels = bytearray(image_width * image_height * 3)

    def fill(left, bottom, right, top, rgb):
        left, right = max(0, left), min(image_width - 1, right)
        bottom, top = max(0, bottom), min(image_height - 1, top)
        for y in range(bottom, top + 1):
            start = ((image_height - 1 - y) * image_width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(rgb) * (right - left + 1)

    def pixel(value, origin):
        return int((value - origin) / size * scale)

    def outline(left, bottom, right, top):
        left, bottom = pixel(left, x0), pixel(bottom, y0)
        right, top = min(image_width - 1, pixel(right, x0)), min(image_height - 1, pixel(top, y0))
        fill(left, bottom, right, bottom, OUTLINE)
        fill(left, top, right, top, OUTLINE)
        fill(left, bottom, left, top, OUTLINE)
        fill(right, bottom, right, top, OUTLINE)

    for row in range(rows):
        for column in range(columns):
            left, bottom = column * scale, row * scale
            fill(left, bottom, left + scale - 1, bottom + scale - 1, colour(use[row * columns + column]))

    macros = 0
    for master, where in components.values():
        if where and (master == "lrc_slice" or master.startswith("RM_IHP")):
            if master not in sizes:
                sys.exit("no LEF size for " + master)
            width, height = sizes[master]
            if where[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            outline(where[0], where[1], where[0] + width, where[1] + height)
            macros += 1
    outline(x0, y0, x1, y1)

    # Gcells are half a bin wide, so each mark is grown on every side to stay visible.
    margin = max(2, scale // 2)
    for left, bottom, right, top in marked:
        fill(pixel(left, x0) - margin, pixel(bottom, y0) - margin, pixel(right, x0) + margin, pixel(top, y0) + margin, MARK)

    write_png(arguments.png_file, pixels, image_width, image_height)

    # SUMMARY
    peak = max(range(len(use)), key=use.__getitem__)
    print("die %.2f x %.2f um, %d x %d bins of %.1f um, %d x %d px, %d macros outlined"
          % (x1 - x0, y1 - y0, columns, rows, size, image_width, image_height, macros))
    print("bins over 80%%: %.2f%%, over 100%%: %.2f%%, peak %.0f%% at (%.0f, %.0f) um"
          % (100 * sum(value > 0.8 for value in use) / len(use), 100 * sum(value > 1.0 for value in use) / len(use),
             100 * use[peak], x0 + (peak % columns + 0.5) * size, y0 + (peak // columns + 0.5) * size))
    if arguments.congestion:
        print("gcells over capacity in %s: %d" % (arguments.congestion, len(marked)))


if __name__ == "__main__":
    main()
