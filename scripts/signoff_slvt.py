#!/usr/bin/env python3
# =============================================================================
# signoff_slvt.py : SLVT share of standard cells
# =============================================================================

import re
import sys
from pathlib import Path

LIMIT_PCT = 32.0
CELL = re.compile(r"^\s*\w+_ASAP7_75t_(L|R|SL)\s+\S", re.M)
LANE = re.compile(r"^\s*hdec_lane\s+\S", re.M)


def fail(text):
    print(f"FAIL slvt: {text}")
    sys.exit(1)


def flavours(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    text = Path(path).read_text()
    counts = {"L": 0, "R": 0, "SL": 0}
    for match in CELL.finditer(text):
        counts[match[1]] += 1
    if not sum(counts.values()):
        fail(f"{path} holds no ASAP7 standard cell")
    return counts, len(LANE.findall(text))


def row(name, counts):
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total
    print(f"{name:<22}{counts['L']:>9}{counts['R']:>9}{counts['SL']:>9}{total:>9}{share:>9.1f}")
    if share > LIMIT_PCT:
        over.append(f"{name} {share:.1f}%")


if len(sys.argv) != 3:
    fail("usage: signoff_slvt.py LANE_NETLIST TOP_NETLIST")

# The lane's row comes first, so that it is printed even without a top.
over = []
print(f"{'level':<22}{'LVT':>9}{'RVT':>9}{'SLVT':>9}{'cells':>9}{'SLVT %':>9}")
lane, _ = flavours(sys.argv[1])
row("hdec_lane", lane)

top, copies = flavours(sys.argv[2])
if copies == 0:
    fail(f"{sys.argv[2]} instantiates no hdec_lane")
row("quezon_hdec (own)", top)
row(f"whole ({copies} lanes)", {flavour: top[flavour] + copies * lane[flavour] for flavour in top})

if over:
    fail(f"over {LIMIT_PCT:g}% SLVT: {', '.join(over)}")
print(f"PASS slvt: at most {LIMIT_PCT:g}% SLVT at every level")
