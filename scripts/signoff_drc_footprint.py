# =============================================================================
# signoff_drc_footprint.py : DRC markers of one rule inside the lanes' SRAMs
# =============================================================================
"""Usage: signoff_drc_footprint.py VIOLATIONS RULE TOP_DEF LANE_DEF LANE_MASTER SRAM_LEF...

Every marker of RULE in the sign-off's violations list must lie inside the
footprint of an SRAM of a placed lane. Passes with the marker count; fails on
a marker outside, on no marker of the rule, or on an unread input."""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")


def fail(text):
    print(f"FAIL drc_footprint: {text}")
    sys.exit(1)


def read_def(path):
    units = None
    die = None
    components = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    return units, die, components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^MACRO (\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and master:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        fail("no macro size in " + " ".join(paths))
    return sizes


# A point of the lane in the top, for the lane's orientation
def place(point, origin, size, orient):
    x, y = point
    width, height = size
    ox, oy = origin
    if orient == "N":
        return ox + x, oy + y
    if orient == "FS":
        return ox + x, oy + height - y
    if orient == "FN":
        return ox + width - x, oy + y
    if orient == "S":
        return ox + width - x, oy + height - y
    fail(f"lane orientation {orient} is not handled")


def main():
    if len(sys.argv) < 7:
        fail(__doc__.splitlines()[0])
    violations, rule, top_def, lane_def, lane_master = sys.argv[1:6]
    sizes = read_sizes(sys.argv[6:])

    top_units, _, top_components = read_def(top_def)
    lane_units, lane_die, lane_components = read_def(lane_def)
    lane_size = ((lane_die[2] - lane_die[0]) / lane_units, (lane_die[3] - lane_die[1]) / lane_units)

    srams = []
    for name, master, x, y, _ in lane_components:
        if master in sizes:
            width, height = sizes[master]
            srams.append((name, x / lane_units, y / lane_units, width, height))
    if not srams:
        fail(f"no SRAM of {', '.join(sizes)} in {lane_def}")

    footprints = []
    for name, master, x, y, orient in top_components:
        if master != lane_master:
            continue
        origin = (x / top_units, y / top_units)
        for sram, sx, sy, width, height in srams:
            corners = [place(point, origin, lane_size, orient) for point in ((sx, sy), (sx + width, sy + height))]
            xs = sorted(corner[0] for corner in corners)
            ys = sorted(corner[1] for corner in corners)
            footprints.append((f"{name}/{sram}", xs[0], ys[0], xs[1], ys[1]))
    if not footprints:
        fail(f"no {lane_master} in {top_def}")

    markers = []
    with open(violations) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                fail(f"unread line '{line.rstrip()}' in {violations}")
            if fields[0] == rule:
                markers.append([float(value) for value in fields[1:]])
    if not markers:
        fail(f"no {rule} marker in {violations}")

    outside = []
    for x1, y1, x2, y2 in markers:
        if not any(left <= x1 and x2 <= right and bottom <= y1 and y2 <= top
                   for _, left, bottom, right, top in footprints):
            outside.append((x1, y1))
    if outside:
        fail(f"{len(outside)} of {len(markers)} {rule} markers outside the lanes' SRAMs, "
             f"the first at ({outside[0][0]:.3f}, {outside[0][1]:.3f})")
    print(f"PASS drc_footprint: all {len(markers)} {rule} markers inside the {len(footprints)} lane SRAM footprints")


if __name__ == "__main__":
    main()
