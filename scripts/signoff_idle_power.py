#!/usr/bin/env python3
# =============================================================================
# signoff_idle_power.py : idle against peak standard-cell power
# =============================================================================

import json
import sys
from pathlib import Path

LIMIT_PCT = 15.0
LANES = 4

# Window of each report: bench figures that bound it
WINDOWS = {"peak": ("bench_peak_start_ns", "bench_peak_end_ns"),
           "idle": ("bench_idle_start_ns", "bench_idle_end_ns")}


def fail(text):
    print(f"FAIL idle_power: {text}")
    sys.exit(1)


def figures(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist; run the level's sign-off first")
    try:
        report = json.loads(Path(path).read_text())
    except ValueError as error:
        fail(f"{path} is not JSON ({error})")
    found = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw", "workload_ns") if name not in found]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}; its power check did not pass")
    return found


# A power run over the wrong window would pass unnoticed, so each report's
# workload length is held to the window that the bench printed.
def check_window(path, found, bench, window):
    start, end = (bench.get(name) for name in WINDOWS[window])
    if start is None or end is None:
        fail(f"the level's whole run lacks {WINDOWS[window][0]} and {WINDOWS[window][1]}")
    length = end - start
    if abs(found["workload_ns"] - length) > 0.02 * length:
        fail(f"{path} measured {found['workload_ns']:.1f} ns, not the {window} window of {length:.1f} ns")


# macro_power_mw holds the SRAMs and, at the top, each lane at its own run's
# power, so the difference is the level's own standard cells.
def standard(found):
    return found["power_mw"] - found["macro_power_mw"]


if len(sys.argv) != 5:
    fail("usage: signoff_idle_power.py LANE_PEAK LANE_IDLE TOP_PEAK TOP_IDLE")

def row(name, peak, idle):
    if peak <= 0:
        fail(f"{name} has no standard-cell power at peak ({peak:.4g} mW)")
    share = 100.0 * idle / peak
    print(f"{name:<22}{peak:>10.3f}{idle:>10.3f}{share:>9.1f}")
    if share > LIMIT_PCT:
        over.append(f"{name} {share:.1f}%")


# Each level's row is printed as soon as it is known, the lane's first.
over = []
levels = {}
print(f"{'level':<22}{'peak mW':>10}{'idle mW':>10}{'idle %':>9}")
for name, peak_path, idle_path in (("hdec_lane", *sys.argv[1:3]), ("quezon_hdec (own)", *sys.argv[3:5])):
    peak, idle = figures(peak_path), figures(idle_path)
    check_window(peak_path, peak, peak, "peak")
    check_window(idle_path, idle, peak, "idle")
    levels[name] = (standard(peak), standard(idle))
    row(name, *levels[name])

lane_peak, lane_idle = levels["hdec_lane"]
top_peak, top_idle = levels["quezon_hdec (own)"]
row(f"whole ({LANES} lanes)", top_peak + LANES * lane_peak, top_idle + LANES * lane_idle)

if over:
    fail(f"idle over {LIMIT_PCT:g}% of peak: {', '.join(over)}")
print(f"PASS idle_power: idle within {LIMIT_PCT:g}% of peak at every level")
