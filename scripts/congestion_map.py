"""Draw the global router's congestion report as a picture, and tabulate one strip of it by height."""

import argparse
import re
import struct
import sys
import zlib


def read_report(path):
    cells = []
    pattern = re.compile(
        r"violation type: (\w+) congestion\s+srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
        r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")
    with open(path) as report:
        text = report.read()
    entries = text.count("violation type:")
    for match in pattern.finditer(text):
        direction, capacity, usage, excess = match.group(1), *map(int, match.group(2, 3, 4))
        x1, y1, x2, y2 = map(float, match.group(5, 6, 7, 8))
        cells.append((direction, capacity, usage, excess, x1, y1, x2, y2))
    if len(cells) != entries:
        raise ValueError(f"{path}: parsed {len(cells)} of {entries} entries")
    return cells


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--boxes", action="append", default=[], metavar="X1,Y1,X2,Y2",
                        help="outlines to draw, such as the hard blocks")
    parser.add_argument("--strip", nargs=2, type=float, metavar=("X_FROM", "X_TO"),
                        help="tabulate the overflow between these x by bands of height")
    parser.add_argument("--band", type=float, default=25.0)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--png")
    parser.add_argument("--out")
    args = parser.parse_args()

    cells = read_report(args.report)
    lines = [f"{len(cells)} congested gcell edges, {sum(cell[3] for cell in cells)} tracks over capacity"]

    # STRIP TABLE
    if args.strip:
        x_from, x_to = args.strip
        bands = int(args.die[1] // args.band) + 1
        edges = [0] * bands
        excess = [0] * bands
        for _, _, _, over, x1, y1, x2, y2 in cells:
            middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
            if x_from <= middle_x <= x_to:
                band = int(middle_y // args.band)
                edges[band] += 1
                excess[band] += over
        lines.append(f"strip x {x_from:.1f} to {x_to:.1f} um: {sum(edges)} congested gcell edges, {sum(excess)} tracks over")
        lines.append(f"{'y from':>8} {'y to':>8} {'edges':>7} {'tracks over':>12}")
        for band in reversed(range(bands)):
            lines.append(f"{band * args.band:8.1f} {min((band + 1) * args.band, args.die[1]):8.1f} {edges[band]:7d} {excess[band]:12d}")

    # PICTURE
    # White is free, yellow to red is one to four tracks or more over capacity; outlines are grey.
    if args.png:
        width = int(args.die[0] * args.scale) + 1
        height = int(args.die[1] * args.scale) + 1
        pixels = bytearray(b"\xff" * (width * height * 3))

        def paint(x, y, colour):
            if 0 <= x < width and 0 <= y < height:
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

        for box in args.boxes:
            x1, y1, x2, y2 = (float(value) * args.scale for value in box.split(","))
            for x in range(int(x1), int(x2) + 1):
                for y in range(int(y1), int(y2) + 1):
                    paint(x, y, (225, 225, 225))
        for _, _, _, over, x1, y1, x2, y2 in sorted(cells, key=lambda cell: cell[3]):
            level = min(over, 4)
            colour = (255, int(230 - 57 * level), 0)
            for x in range(int(x1 * args.scale), int(x2 * args.scale) + 1):
                for y in range(int(y1 * args.scale), int(y2 * args.scale) + 1):
                    paint(x, y, colour)
        write_png(args.png, pixels, width, height)
        lines.append(f"picture {args.png}, {width} x {height} pixels")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
