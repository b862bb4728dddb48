# =============================================================================
# ir_image.py : IR drop map of one rail as a small PNG
# =============================================================================
# python3 ir_image.py NET.voltage.csv SUPPLY_V OUT.png [WIDTH_UM HEIGHT_UM]

import csv
import struct
import sys
import zlib

path, supply, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]

# -----------------------------------------------------------------------------
# Drop at every node
# -----------------------------------------------------------------------------
# The rail's drop is the distance of each node voltage from its own supply,
# so VDD falls and VSS rises alike.
points = []
with open(path) as stream:
    reader = csv.DictReader(stream)
    columns = {name.strip().lower(): name for name in reader.fieldnames}
    x_key = next(columns[k] for k in columns if k.startswith("x"))
    y_key = next(columns[k] for k in columns if k.startswith("y"))
    v_key = next(columns[k] for k in columns if k.startswith("voltage"))
    for row in reader:
        try:
            points.append((float(row[x_key]), float(row[y_key]), float(row[v_key])))
        except ValueError:
            continue
if not points:
    sys.exit(f"no nodes in {path}")

reference = supply if max(v for _, _, v in points) > supply / 2 else 0.0
drops = [(x, y, abs(v - reference)) for x, y, v in points]
worst = max(d for _, _, d in drops) or 1e-9

# -----------------------------------------------------------------------------
# Raster
# -----------------------------------------------------------------------------
# Each pixel takes the worst drop of the nodes in it. Nodes come in microns or
# in database units; the extent of the nodes sets the scale.
width_um = float(sys.argv[4]) if len(sys.argv) > 4 else max(x for x, _, _ in drops)
height_um = float(sys.argv[5]) if len(sys.argv) > 5 else max(y for _, y, _ in drops)
span = max(max(x for x, _, _ in drops) / width_um, max(y for _, y, _ in drops) / height_um)
scale = 1.0 if span < 2.0 else 1000.0
pixels = 2
columns_px = int(width_um / pixels) + 1
rows_px = int(height_um / pixels) + 1
grid = [[-1.0] * columns_px for _ in range(rows_px)]
for x, y, drop in drops:
    col = min(columns_px - 1, int(x / scale / pixels))
    row = min(rows_px - 1, rows_px - 1 - int(y / scale / pixels))
    grid[row][col] = max(grid[row][col], drop)


def colour(drop):
    """Blue at no drop, through green and yellow, to red at the worst."""
    if drop < 0:
        return (32, 32, 32)
    t = drop / worst
    stops = [(0.0, (0, 0, 160)), (0.35, (0, 170, 80)), (0.7, (230, 210, 0)), (1.0, (220, 20, 20))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + f * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


raw = b"".join(b"\x00" + b"".join(bytes(colour(d)) for d in row) for row in grid)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(output, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns_px, rows_px, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{output}: {len(drops)} nodes, worst drop {1000 * worst:.2f} mV ({100 * worst / supply:.2f}%)")
