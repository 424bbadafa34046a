# ==========================================================================
# heatmap_png.py: picture of a dumped OpenROAD heat map
# ==========================================================================
"""Usage: python3 heatmap_png.py MAP.csv PICTURE.png [FULL_SCALE_PERCENT]"""

import csv
import struct
import sys
import zlib


def colour(value, full_scale):
    # Blue through green and yellow to red; past full scale stays red.
    share = max(0.0, min(1.0, value / full_scale))
    stops = [(0.0, (20, 20, 90)), (0.35, (30, 160, 60)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(arguments):
    source, picture = arguments[:2]
    full_scale = float(arguments[2]) if len(arguments) > 2 else 100.0
    bins = []
    with open(source) as handle:
        for record in csv.DictReader(handle):
            bins.append(tuple(float(record[key]) for key in ("x0", "y0", "x1", "y1", "value (%)")))
    if not bins:
        sys.exit(f"heatmap_png: {source} holds no bins")

    step_x = min(b[2] - b[0] for b in bins)
    step_y = min(b[3] - b[1] for b in bins)
    width = round(max(b[2] for b in bins) / step_x)
    height = round(max(b[3] for b in bins) / step_y)
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for x0, y0, x1, y1, value in bins:
        rgb = colour(value, full_scale)
        for row in range(round(y0 / step_y), round(y1 / step_y)):
            for column in range(round(x0 / step_x), round(x1 / step_x)):
                pixels[height - 1 - row][column] = rgb

    write_png(picture, width, height, [[channel for rgb in row for channel in rgb] for row in pixels])
    worst = max(b[4] for b in bins)
    print(f"heatmap_png: {len(bins)} bins, {width} x {height} pixels, highest {worst:.1f}%")


if __name__ == "__main__":
    main(sys.argv[1:])
