#!/usr/bin/env python3
# =============================================================================
# ir_map.py : IR drop map of one rail at scaled power
# =============================================================================

import argparse
import csv
import os
import subprocess
import sys
import tempfile
import time
import tomllib
from pathlib import Path

ZOOM_TARGET = 600
MARGIN      = 12
LINE        = 19
CHARACTER   = 8
BAR_GAP     = 14
BAR_WIDTH   = 18
BAR_LABELS  = 64
FONT        = "DejaVu-Sans"


def fail(text):
    print(f"FAIL {Path(sys.argv[0]).stem}: {text}")
    sys.exit(1)


def colour(fraction):
    stops = [(0.0, (20, 40, 160)), (0.33, (0, 170, 200)), (0.66, (240, 220, 40)), (1.0, (210, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return bytes(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])


def read_drops(path, nominal, supply, scale):
    """Node drops of one rail as (instance, x, y, percent of supply at scale)."""
    if not Path(path).is_file():
        fail(f"{path} does not exist; run the level's sign-off first")
    nodes = []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, [])
        try:
            name, x, y, voltage = (header.index(key) for key in ("Instance", "X location", "Y location", "Voltage"))
        except ValueError:
            fail(f"{path} has no Instance, X location, Y location and Voltage columns")
        for row in rows:
            # Static drop is linear in the load currents for a fixed grid, so
            # scale times the run's power at the same supply voltage gives
            # scale times every node's drop.
            drop = scale * abs(nominal - float(row[voltage]))
            nodes.append((row[name], float(row[x]), float(row[y]), 100 * drop / supply))
    if not nodes:
        fail(f"no nodes in {path}")
    return nodes


def limit_pct(path):
    try:
        return float(tomllib.loads(Path(path).read_text())["limits"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path} gives no [limits] ir_drop_pct ({error})")


def run_label(run_dir, text):
    if text:
        return text
    report = Path(run_dir) / "report.json"
    if not report.is_file():
        fail(f"{report} does not exist, so the run behind the map is unknown")
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(report.stat().st_mtime))
    return f"whole sign-off run in {run_dir}, report of {stamp}"


def draw(nodes, width_um, height_um, bin_um, top_pct, lines, out):
    """Worst drop per bin, blue at 0 and red at top_pct, with a colour bar in percent."""
    columns = int(width_um / bin_um) + 1
    rows = int(height_um / bin_um) + 1
    grid = [[None] * columns for _ in range(rows)]
    for _, x, y, drop in nodes:
        column, row = int(x / bin_um), int(y / bin_um)
        if 0 <= column < columns and 0 <= row < rows and (grid[row][column] is None or drop > grid[row][column]):
            grid[row][column] = drop

    # Canvas
    zoom = max(1, ZOOM_TARGET // max(columns, rows))
    map_width, map_height = columns * zoom, rows * zoom
    bar_left = MARGIN + map_width + BAR_GAP
    width = max(bar_left + BAR_WIDTH + BAR_LABELS, 2 * MARGIN + CHARACTER * max(len(line) for line in lines))
    title = 8 + LINE * len(lines)
    height = title + map_height + MARGIN
    white, empty = bytes((255, 255, 255)), bytes((235, 235, 235))
    canvas = bytearray(white * width * title)
    for row in range(rows - 1, -1, -1):
        line = bytearray(white * MARGIN)
        for column in range(columns):
            drop = grid[row][column]
            line += (empty if drop is None else colour(drop / top_pct)) * zoom
        line += white * BAR_GAP
        for step in range(zoom):
            fraction = (row * zoom + zoom - 1 - step) / max(map_height - 1, 1)
            canvas += line + colour(fraction) * BAR_WIDTH + white * (width - bar_left - BAR_WIDTH)
    canvas += white * width * MARGIN

    # Title and scale
    text = []
    for number, line in enumerate(lines):
        text += ["-pointsize", "14" if number == 0 else "12", "-annotate", f"+{MARGIN}+{6 + LINE * number}", line]
    for quarter in range(5):
        y = title + map_height - 1 - quarter * (map_height - 1) // 4
        text += ["-pointsize", "11", "-annotate", f"+{bar_left + BAR_WIDTH + 4}+{max(title, y - 6)}",
                 f"{top_pct * quarter / 4:.2f}%"]
    with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as image:
        image.write(f"P6 {width} {height} 255\n".encode() + canvas)
    try:
        subprocess.run(["convert", image.name, "-font", FONT, "-fill", "black", "-gravity", "NorthWest", *text,
                        "+dither", "-colors", "64", out], check=True)
    finally:
        os.unlink(image.name)


def main():
    parser = argparse.ArgumentParser(description="IR drop map of one rail of one level")
    parser.add_argument("run_dir", help="the level's sign-off folder, holding ir/RAIL.voltage.csv")
    parser.add_argument("rail")
    parser.add_argument("nominal", type=float, help="rail voltage (V)")
    parser.add_argument("supply", type=float, help="supply voltage that percentages refer to (V)")
    parser.add_argument("scale", type=float, help="power relative to the run's")
    parser.add_argument("limits", help="the level's limits file, for the colour scale")
    parser.add_argument("out")
    parser.add_argument("--run", default="", help="name of the run for the title")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size (um)")
    args = parser.parse_args()

    level = Path(args.run_dir).name
    path = Path(args.run_dir) / "ir" / f"{args.rail}.voltage.csv"
    nodes = read_drops(path, args.nominal, args.supply, args.scale)
    limit = args.scale * limit_pct(args.limits)
    worst = max(nodes, key=lambda node: node[3])

    # The colour scale ends at the level's share of the limit, or at the worst node if that is higher
    draw(nodes, max(node[1] for node in nodes), max(node[2] for node in nodes), args.bin, max(limit, worst[3]),
         [f"{level} {args.rail}, {args.scale:g} x peak power: worst {worst[3]:.3f}% of {args.supply:g} V "
          f"(level share {limit:.2f}%)",
          run_label(args.run_dir, args.run)],
         args.out)
    print(f"{path}: {len(nodes)} nodes, worst drop at {args.scale:g} times the power "
          f"{worst[3]:.3f}% ({worst[3] * args.supply * 10:.2f} mV) at {worst[0]} ({worst[1]:.1f}, {worst[2]:.1f}) um, "
          f"{worst[3] / args.scale:.3f}% at the run's power, level share {limit:.2f}%, {args.out}")


if __name__ == "__main__":
    main()
