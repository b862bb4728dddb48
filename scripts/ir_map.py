#!/usr/bin/env python3
# =============================================================================
# ir_map.py : IR drop map of one rail as a PNG
# =============================================================================
"""ir_map.py VOLTAGE_CSV RAIL_V SUPPLY_V SCALE OUT.png [BIN_UM]

Reads the node voltages that the sign-off IR run writes (ir/RAIL.voltage.csv)
and draws the worst drop in each bin, blue at no drop and red at the rail's
worst. A colour bar on the right runs from 0 at the bottom to the worst drop
at the top. Static drop is linear in the load current, so the drop at SCALE
times the run's power is the run's drop times SCALE, and both are printed.
"""

import csv
import os
import subprocess
import sys
import tempfile


def colour(fraction):
    stops = [(0.0, (20, 40, 160)), (0.33, (0, 170, 200)), (0.66, (240, 220, 40)), (1.0, (210, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    path, nominal, supply, scale, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    bin_um = float(sys.argv[6]) if len(sys.argv) == 7 else 1.0

    # Drop per node
    nodes = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            x = float(row["X location"])
            y = float(row["Y location"])
            voltage = float(row["Voltage"])
            drop = abs(nominal - voltage)
            nodes.append((x, y, drop))
    if not nodes:
        sys.exit(f"FAIL ir_map: no nodes in {path}")

    # Worst drop per bin
    width = int(max(x for x, _, _ in nodes) / bin_um) + 1
    height = int(max(y for _, y, _ in nodes) / bin_um) + 1
    worst = max(drop for _, _, drop in nodes)
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in nodes:
        column, row = int(x / bin_um), int(y / bin_um)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Image with a colour bar
    bar = max(4, width // 20)
    pixels = bytearray()
    for row in range(height - 1, -1, -1):
        for column in range(width):
            drop = grid[row][column]
            pixels += bytes((235, 235, 235)) if drop is None else bytes(colour(drop / worst if worst > 0 else 0))
        pixels += bytes((255, 255, 255)) * 2
        pixels += bytes(colour(row / max(height - 1, 1))) * bar
    with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as image:
        image.write(f"P6 {width + 2 + bar} {height} 255\n".encode() + pixels)
    zoom = max(1, int(600 / max(width, height)))
    subprocess.run(["convert", image.name, "-scale", f"{zoom * 100}%", out], check=True)
    os.unlink(image.name)

    x, y, drop = max(nodes, key=lambda node: node[2])
    print(f"{path}: {len(nodes)} nodes, worst drop {drop * 1000:.2f} mV "
          f"({100 * drop / supply:.3f}%) at ({x:.1f}, {y:.1f}) um, "
          f"{100 * scale * drop / supply:.3f}% at {scale} times the power, "
          f"bins of {bin_um} um, {out}")


if __name__ == "__main__":
    main()
