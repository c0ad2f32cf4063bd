#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

# 3 x 5 glyphs for the scale's labels, one string of rows each
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    "m": "000110111101101", "V": "101101101101010", " ": "000000000000000", "(": "001010010010001",
    ")": "100010010010100", "-": "000000111000000",
}
BACKGROUND = (235, 235, 235)
TEXT = (20, 20, 20)


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0.0, (40, 40, 160)), (0.25, (30, 150, 220)), (0.5, (60, 180, 80)), (0.75, (240, 210, 40)),
             (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_text(pixels, width, x, y, text, scale=3):
    for character in text:
        glyph = GLYPHS[character]
        for row in range(5):
            for column in range(3):
                if glyph[row * 3 + column] == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            pixels[(y + row * scale + dy) * width + x + column * scale + dx] = TEXT
        x += 4 * scale
    return x


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("output")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--bins", type=int, default=200, help="bins across the width")
    parser.add_argument("--zoom", type=int, default=4, help="pixels a bin")
    arguments = parser.parse_args()

    points = []
    try:
        with open(arguments.voltage_csv) as stream:
            for row in csv.DictReader(stream):
                volts = float(row["Voltage"])
                drop = arguments.supply - volts if arguments.net.startswith("VDD") else volts
                points.append((float(row["X location"]), float(row["Y location"]), drop))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL IR map: cannot read {arguments.voltage_csv}: {error}")
        return 1
    if not points:
        print(f"FAIL IR map: no voltages in {arguments.voltage_csv}")
        return 1

    # MAP
    # Each bin shows the largest drop of the pins inside it, on a scale from the net's smallest drop to its largest.
    # Bins without pins (macros, blockages) stay grey.
    x_span = max(point[0] for point in points) + 10.0
    y_span = max(point[1] for point in points) + 10.0
    columns = arguments.bins
    rows = round(columns * y_span / x_span)
    worst = [None] * (columns * rows)
    for x, y, drop in points:
        column = min(int(x / x_span * columns), columns - 1)
        row = min(int((1.0 - y / y_span) * rows), rows - 1)
        index = row * columns + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop
    largest = max(point[2] for point in points)
    smallest = min(point[2] for point in points)
    peak = max(points, key=lambda point: point[2])

    # PICTURE
    zoom = arguments.zoom
    map_width = columns * zoom
    map_height = rows * zoom
    height = map_height + 40
    pixels = [BACKGROUND] * (map_width * height)
    for index, drop in enumerate(worst):
        if drop is None:
            continue
        shade = colour((drop - smallest) / (largest - smallest) if largest > smallest else 0.0)
        top = (index // columns) * zoom
        left = (index % columns) * zoom
        for y in range(top, top + zoom):
            pixels[y * map_width + left:y * map_width + left + zoom] = [shade] * zoom
    percent = 100.0 * largest / arguments.supply
    label = f"{1000 * largest:.1f} mV ({percent:.2f}%)"
    low_label = f"{1000 * smallest:.1f} mV"
    bar_left = 20 + 4 * 3 * (len(low_label) + 1)
    bar_right = map_width - 20 - 4 * 3 * (len(label) + 1)
    for x in range(bar_left, bar_right):
        for y in range(map_height + 12, map_height + 27):
            pixels[y * map_width + x] = colour((x - bar_left) / (bar_right - bar_left))
    draw_text(pixels, map_width, 20, map_height + 12, low_label)
    draw_text(pixels, map_width, bar_right + 12, map_height + 12, label)
    write_png(arguments.output, pixels, map_width, height)

    print(f"{arguments.net} pins               {len(points)}")
    print(f"{arguments.net} largest drop       {1000 * largest:.2f} mV, {percent:.3f}% at ({peak[0]:.0f}, {peak[1]:.0f}) um")
    print(f"{arguments.net} map                {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
