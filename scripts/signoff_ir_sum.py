#!/usr/bin/env python3
# =============================================================================
# signoff_ir_sum.py : IR drop summed over lane and top
# =============================================================================

import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
SCALE = 1.25
VALUE = re.compile(r"^([-+0-9.eE]+) %")


def fail(text):
    print(f"FAIL ir_sum: {text}")
    sys.exit(1)


def drops(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist; run the level's sign-off first")
    try:
        report = json.loads(Path(path).read_text())
    except ValueError as error:
        fail(f"{path} is not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = VALUE.match(item.get("text", ""))
        if not match:
            fail(f"{path}: {item['name']} has no measured drop ({item.get('text', '')})")
        found[net] = float(match[1])
    if not found:
        fail(f"{path}: the ir check measured no supply net")
    return found


if len(sys.argv) != 3:
    fail("usage: signoff_ir_sum.py LANE_REPORT TOP_REPORT")

lane = drops(sys.argv[1])
print("hdec_lane alone: " + ", ".join(f"{net} {lane[net]:.3f}%" for net in sorted(lane)))
top = drops(sys.argv[2])
if lane.keys() != top.keys():
    fail(f"the levels measured different nets (lane {sorted(lane)}, top {sorted(top)})")

# Table
print(f"{'net':<8}{'lane %':>9}{'top %':>9}{'sum %':>9}{'x1.25 %':>10}")
over = []
for net in sorted(lane):
    total = lane[net] + top[net]
    scaled = SCALE * total
    print(f"{net:<8}{lane[net]:>9.3f}{top[net]:>9.3f}{total:>9.3f}{scaled:>10.3f}")
    if scaled > LIMIT_PCT:
        over.append(f"{net} {scaled:.3f}%")

if over:
    fail(f"over {LIMIT_PCT:g}% at 1.25 times peak power: {', '.join(over)}")
print(f"PASS ir_sum: every rail within {LIMIT_PCT:g}% at 1.25 times peak power")
