#!/usr/bin/env python3
"""Heat map of boxes or points over a die, with block outlines, written as PNG through ImageMagick.

usage: heatmap.py VALUES.csv OUTLINES.csv OUT.png TITLE [--points | --fill] [--full-scale VALUE]
VALUES.csv has x0,y0,x1,y1,value (boxes, spread over their pixels and summed, or with --fill painted
with their value, the largest winning) or, with --points, x,y,value (points, the largest per pixel).
OUTLINES.csv has x0,y0,x1,y1,name. Coordinates are in um. --full-scale fixes the value drawn red, so
that two maps compare.
"""
import csv
import subprocess
import sys

PIXEL_UM = 1.0
SCALE = 2


def colour(fraction):
    # Dark blue through green and yellow to red
    stops = [(0.0, (16, 16, 64)), (0.35, (0, 160, 80)), (0.7, (240, 220, 0)), (1.0, (230, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    argv = sys.argv[1:]
    full_scale = None
    if "--full-scale" in argv:
        at = argv.index("--full-scale")
        full_scale = float(argv[at + 1])
        del argv[at:at + 2]
    args = [a for a in argv if not a.startswith("--")]
    points = "--points" in argv
    fill = "--fill" in argv
    if len(args) != 4:
        raise SystemExit(__doc__)
    values_path, outlines_path, out_path, title = args
    with open(outlines_path) as handle:
        outlines = [(float(r["x0"]), float(r["y0"]), float(r["x1"]), float(r["y1"]), r["name"]) for r in csv.DictReader(handle)]
    die = [o for o in outlines if o[4] == "die"]
    if len(die) != 1:
        raise SystemExit(f"heatmap: {outlines_path} gives no single die outline")
    width = int(die[0][2] / PIXEL_UM) + 1
    height = int(die[0][3] / PIXEL_UM) + 1
    grid = [[0.0] * width for _ in range(height)]
    count = 0
    with open(values_path) as handle:
        for row in csv.DictReader(handle):
            value = float(row["value"])
            count += 1
            if points:
                x, y = int(float(row["x"]) / PIXEL_UM), int(float(row["y"]) / PIXEL_UM)
                if 0 <= x < width and 0 <= y < height:
                    grid[y][x] = max(grid[y][x], value)
                continue
            x0, y0 = int(float(row["x0"]) / PIXEL_UM), int(float(row["y0"]) / PIXEL_UM)
            x1, y1 = int(float(row["x1"]) / PIXEL_UM), int(float(row["y1"]) / PIXEL_UM)
            area = max(1, (x1 - x0 + 1) * (y1 - y0 + 1))
            for y in range(max(0, y0), min(height, y1 + 1)):
                for x in range(max(0, x0), min(width, x1 + 1)):
                    if fill:
                        grid[y][x] = max(grid[y][x], value)
                    else:
                        grid[y][x] += value / area
    if count == 0:
        raise SystemExit(f"heatmap: no values in {values_path}")
    top = full_scale if full_scale else (max(max(row) for row in grid) or 1.0)
    pixels = [[colour(grid[y][x] / top) for x in range(width)] for y in range(height)]
    for x0, y0, x1, y1, name in outlines:
        for x in range(int(x0 / PIXEL_UM), min(width, int(x1 / PIXEL_UM) + 1)):
            for y in (int(y0 / PIXEL_UM), min(height - 1, int(y1 / PIXEL_UM))):
                pixels[y][x] = (255, 255, 255)
        for y in range(int(y0 / PIXEL_UM), min(height, int(y1 / PIXEL_UM) + 1)):
            for x in (int(x0 / PIXEL_UM), min(width - 1, int(x1 / PIXEL_UM))):
                pixels[y][x] = (255, 255, 255)
    ppm = bytearray(f"P6 {width} {height} 255\n".encode())
    for y in reversed(range(height)):
        for rgb in pixels[y]:
            ppm.extend(rgb)
    subprocess.run(["convert", "ppm:-", "-scale", f"{SCALE * 100}%", out_path], input=bytes(ppm), check=True)
    print(f"heatmap: {title}: {count} values drawn to {out_path}, full scale {top:.4g}")


if __name__ == "__main__":
    main()
