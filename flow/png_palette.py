"""Turns the RGB picture that the layout viewer saves (binary PPM) into a small palette PNG."""

import argparse
import collections
import struct
import sys
import zlib


def read_ppm(path):
    with open(path, "rb") as file:
        data = file.read()
    magic, width, height, depth, pixels = data.split(maxsplit=4)
    if magic != b"P6" or int(depth) != 255:
        raise SystemExit(f"{path}: not an 8-bit binary PPM")
    width, height = int(width), int(height)
    if len(pixels) != 3 * width * height:
        raise SystemExit(f"{path}: {len(pixels)} bytes of pixels, expected {3 * width * height}")
    return width, height, pixels


def distance(first, second):
    return sum((a - b) ** 2 for a, b in zip(first, second))


def choose_palette(counts, size, spread):
    """The commonest colors, each at least spread away from those already taken. A rare but
    distinct color, such as a highlight of a few cells, keeps its own entry this way."""
    palette = []
    for color, _ in counts.most_common():
        if all(distance(color, taken) >= spread * spread for taken in palette):
            palette.append(color)
            if len(palette) == size:
                break
    return palette


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ppm")
    parser.add_argument("png")
    parser.add_argument("--colors", type=int, default=48)
    parser.add_argument("--spread", type=int, default=12, help="least distance between two palette colors")
    arguments = parser.parse_args()

    width, height, pixels = read_ppm(arguments.ppm)
    colors = [pixels[index:index + 3] for index in range(0, len(pixels), 3)]
    counts = collections.Counter(colors)
    palette = choose_palette(counts, arguments.colors, arguments.spread)
    nearest = {color: min(range(len(palette)), key=lambda entry: distance(color, palette[entry])) for color in counts}

    rows = bytearray()
    for row in range(height):
        rows.append(0)
        rows.extend(nearest[color] for color in colors[row * width:(row + 1) * width])
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(arguments.png, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"PLTE", b"".join(palette)))
        file.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        file.write(chunk(b"IEND", b""))
    print(f"{arguments.png}: {width} x {height}, {len(counts)} colors into {len(palette)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
