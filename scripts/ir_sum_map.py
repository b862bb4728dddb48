#!/usr/bin/env python3
# =============================================================================
# ir_sum_map.py : IR drop map summed over lane and top
# =============================================================================

import argparse
import re
from pathlib import Path

from ir_map import draw, fail, limit_pct, read_drops, run_label

PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
DIEAREA   = re.compile(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path, macro=None):
    """Design name, die box (um) and the placements of one macro from a DEF."""
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    design, units, die, placements = None, None, None, {}
    statement, in_components = "", False
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not in_components:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in DIEAREA.match(line).groups()]
                elif line.startswith("COMPONENTS"):
                    if macro is None:
                        break
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line if statement else line
            if not line.endswith(";"):
                continue
            match = PLACEMENT.match(statement)
            statement = ""
            if match and match[2] == macro:
                placements[match[1]] = (int(match[3]), int(match[4]), match[5])
    if design is None or units is None or die is None:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA line")
    die = [value / units for value in die]
    placements = {name: (x / units, y / units, orient) for name, (x, y, orient) in placements.items()}
    return design, die, placements


def place(x, y, width, height, origin_x, origin_y, orient):
    """Lane coordinates to the top's, for the orientations without rotation."""
    if orient == "N":
        return origin_x + x, origin_y + y
    if orient == "FS":
        return origin_x + x, origin_y + height - y
    if orient == "S":
        return origin_x + width - x, origin_y + height - y
    if orient == "FN":
        return origin_x + width - x, origin_y + y
    fail(f"lane orientation {orient} is rotated, which the summed map does not handle")


def main():
    parser = argparse.ArgumentParser(description="IR drop of one rail summed over the lane and the top")
    parser.add_argument("lane_dir", help="the lane's sign-off folder")
    parser.add_argument("top_dir", help="the top's sign-off folder")
    parser.add_argument("rail")
    parser.add_argument("nominal", type=float, help="rail voltage (V)")
    parser.add_argument("supply", type=float, help="supply voltage that percentages refer to (V)")
    parser.add_argument("scale", type=float, help="power relative to the runs'")
    parser.add_argument("lane_limits")
    parser.add_argument("top_limits")
    parser.add_argument("out")
    parser.add_argument("--lane-run", default="", help="name of the lane's run for the title")
    parser.add_argument("--top-run", default="", help="name of the top's run for the title")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size (um)")
    args = parser.parse_args()

    # Lane outline and its instances in the top
    lane_design, lane_die, _ = read_def(Path(args.lane_dir) / "layout" / "final.def")
    _, top_die, lanes = read_def(Path(args.top_dir) / "layout" / "final.def", lane_design)
    if not lanes:
        fail(f"the top's DEF places no {lane_design}")
    lane_width, lane_height = lane_die[2] - lane_die[0], lane_die[3] - lane_die[1]

    # Drops of both levels
    lane_nodes = read_drops(Path(args.lane_dir) / "ir" / f"{args.rail}.voltage.csv", args.nominal, args.supply, args.scale)
    top_nodes = read_drops(Path(args.top_dir) / "ir" / f"{args.rail}.voltage.csv", args.nominal, args.supply, args.scale)

    # The top's grid over a lane is M7 and above, and its run reports each lane
    # as one node. That node's drop is taken as the top's drop at every one of
    # the lane's supply pins, and the worst is kept where a lane has several.
    under = {}
    for name, _, _, drop in top_nodes:
        if name in lanes:
            under[name] = max(drop, under.get(name, drop))
    missing = sorted(set(lanes) - set(under))
    if missing:
        fail(f"the top's {args.rail} run has no node for {', '.join(missing)}")

    # Top's own nodes, then each lane placed and oriented as its instance
    nodes = [node for node in top_nodes if node[0] not in lanes]
    worst = max(nodes, key=lambda node: node[3]) + (None, 0.0)
    for name, (origin_x, origin_y, orient) in sorted(lanes.items()):
        for instance, x, y, drop in lane_nodes:
            top_x, top_y = place(x - lane_die[0], y - lane_die[1], lane_width, lane_height, origin_x, origin_y, orient)
            nodes.append((f"{name}/{instance}", top_x - top_die[0], top_y - top_die[1], drop + under[name]))
            if drop + under[name] > worst[3]:
                worst = (f"{name}/{instance}", top_x, top_y, drop + under[name], name, drop)

    limit = args.scale * (limit_pct(args.lane_limits) + limit_pct(args.top_limits))
    draw(nodes, top_die[2] - top_die[0], top_die[3] - top_die[1], args.bin, max(limit, worst[3]),
         [f"quezon_hdec {args.rail}, lane plus top, {args.scale:g} x peak power: "
          f"worst {worst[3]:.3f}% of {args.supply:g} V (limit {limit:.2f}%)",
          f"lane: {run_label(args.lane_dir, args.lane_run)}",
          f"top: {run_label(args.top_dir, args.top_run)}"],
         args.out)

    name, x, y, total, lane, lane_drop = worst
    where = f"lane {lane_drop:.3f}% + top {under[lane]:.3f}% under {lane}" if lane else "top's own node"
    print(f"{args.rail} summed over {len(lanes)} lanes and the top at {args.scale:g} times the power: worst {total:.3f}% "
          f"({total * args.supply * 10:.2f} mV) at {name} ({x:.1f}, {y:.1f}) um, {where}; limit {limit:.2f}%, {args.out}")


if __name__ == "__main__":
    main()
