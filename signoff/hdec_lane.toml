# =============================================================================
# hdec_lane.toml : lane sign-off configuration
# =============================================================================

include = "signoff/hdec_lane.limits.toml"
design = "designs/hdec_lane.json"

# The power window is the peak phase of the workload run; the idle-power
# check runs the same power check over the idle window with -D.
[vars]
power_run  = "test=workload"
power_from = "peak_start_ns"
power_to   = "peak_end_ns"

[files]
synth = "build/hdec_lane/1_synth.v"
odb   = "build/hdec_lane/12_finish.odb"
gds   = "build/hdec_lane/12_finish.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hdec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hdec_lane.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The lane's own budgets, derived from the top's in the lane SDC: 300 and
# 450 ps at the band's registers, 500 and 460 ps where a host or test port of
# the top reaches the lane through the band without a register.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "req_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.46]

[[timing.port]]
name      = "cpl_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.46]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.46]

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 0.5]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

# Master list memory of the top, which the lane's bench simulates around it
[[macro]]
name = "fakeram_256x128"
model = "tb/models/fakeram_256x128.v"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the lane's flops become scan flops before placement and are stitched into four chains after it; inferred clock gates take test_mode at the swap"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The lane is fed where the top's M7 straps cross its M6 supply pins, as
# flow/scripts/ir_sources.tcl lists them from the power stage's database.
[power]
mode = "func"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [
  ["M6", 2.000, 93.777],
  ["M6", 21.968, 93.777],
  ["M6", 41.936, 93.777],
  ["M6", 61.904, 93.777],
  ["M6", 81.872, 93.777],
  ["M6", 101.840, 93.777],
  ["M6", 121.808, 93.777],
  ["M6", 2.000, 88.377],
  ["M6", 21.968, 88.377],
  ["M6", 41.936, 88.377],
  ["M6", 61.904, 88.377],
  ["M6", 81.872, 88.377],
  ["M6", 101.840, 88.377],
  ["M6", 121.808, 88.377],
  ["M6", 2.000, 82.977],
  ["M6", 21.968, 82.977],
  ["M6", 41.936, 82.977],
  ["M6", 61.904, 82.977],
  ["M6", 81.872, 82.977],
  ["M6", 101.840, 82.977],
  ["M6", 121.808, 82.977],
  ["M6", 2.000, 77.577],
  ["M6", 21.968, 77.577],
  ["M6", 41.936, 77.577],
  ["M6", 61.904, 77.577],
  ["M6", 81.872, 77.577],
  ["M6", 101.840, 77.577],
  ["M6", 121.808, 77.577],
  ["M6", 2.000, 72.177],
  ["M6", 21.968, 72.177],
  ["M6", 41.936, 72.177],
  ["M6", 61.904, 72.177],
  ["M6", 81.872, 72.177],
  ["M6", 101.840, 72.177],
  ["M6", 121.808, 72.177],
  ["M6", 2.000, 66.777],
  ["M6", 21.968, 66.777],
  ["M6", 41.936, 66.777],
  ["M6", 61.904, 66.777],
  ["M6", 81.872, 66.777],
  ["M6", 101.840, 66.777],
  ["M6", 121.808, 66.777],
  ["M6", 2.000, 61.377],
  ["M6", 21.968, 61.377],
  ["M6", 41.936, 61.377],
  ["M6", 61.904, 61.377],
  ["M6", 81.872, 61.377],
  ["M6", 101.840, 61.377],
  ["M6", 121.808, 61.377],
  ["M6", 2.000, 55.977],
  ["M6", 21.968, 55.977],
  ["M6", 41.936, 55.977],
  ["M6", 61.904, 55.977],
  ["M6", 81.872, 55.977],
  ["M6", 101.840, 55.977],
  ["M6", 121.808, 55.977],
  ["M6", 2.000, 50.577],
  ["M6", 21.968, 50.577],
  ["M6", 41.936, 50.577],
  ["M6", 61.904, 50.577],
  ["M6", 81.872, 50.577],
  ["M6", 101.840, 50.577],
  ["M6", 121.808, 50.577],
  ["M6", 2.000, 45.177],
  ["M6", 21.968, 45.177],
  ["M6", 41.936, 45.177],
  ["M6", 61.904, 45.177],
  ["M6", 81.872, 45.177],
  ["M6", 101.840, 45.177],
  ["M6", 121.808, 45.177],
  ["M6", 2.000, 39.777],
  ["M6", 21.968, 39.777],
  ["M6", 41.936, 39.777],
  ["M6", 61.904, 39.777],
  ["M6", 81.872, 39.777],
  ["M6", 101.840, 39.777],
  ["M6", 121.808, 39.777],
  ["M6", 2.000, 34.377],
  ["M6", 21.968, 34.377],
  ["M6", 41.936, 34.377],
  ["M6", 61.904, 34.377],
  ["M6", 81.872, 34.377],
  ["M6", 101.840, 34.377],
  ["M6", 121.808, 34.377],
  ["M6", 2.000, 28.977],
  ["M6", 21.968, 28.977],
  ["M6", 41.936, 28.977],
  ["M6", 61.904, 28.977],
  ["M6", 81.872, 28.977],
  ["M6", 101.840, 28.977],
  ["M6", 121.808, 28.977],
  ["M6", 2.000, 23.577],
  ["M6", 21.968, 23.577],
  ["M6", 41.936, 23.577],
  ["M6", 61.904, 23.577],
  ["M6", 81.872, 23.577],
  ["M6", 101.840, 23.577],
  ["M6", 121.808, 23.577],
  ["M6", 2.000, 18.177],
  ["M6", 21.968, 18.177],
  ["M6", 41.936, 18.177],
  ["M6", 61.904, 18.177],
  ["M6", 81.872, 18.177],
  ["M6", 101.840, 18.177],
  ["M6", 121.808, 18.177],
  ["M6", 2.000, 12.777],
  ["M6", 21.968, 12.777],
  ["M6", 41.936, 12.777],
  ["M6", 61.904, 12.777],
  ["M6", 81.872, 12.777],
  ["M6", 101.840, 12.777],
  ["M6", 121.808, 12.777],
  ["M6", 2.000, 7.377],
  ["M6", 21.968, 7.377],
  ["M6", 41.936, 7.377],
  ["M6", 61.904, 7.377],
  ["M6", 81.872, 7.377],
  ["M6", 101.840, 7.377],
  ["M6", 121.808, 7.377],
  ["M6", 2.000, 1.977],
  ["M6", 21.968, 1.977],
  ["M6", 41.936, 1.977],
  ["M6", 61.904, 1.977],
  ["M6", 81.872, 1.977],
  ["M6", 101.840, 1.977],
  ["M6", 121.808, 1.977],
]
sources.VSS = [
  ["M6", 11.984, 93.393],
  ["M6", 31.952, 93.393],
  ["M6", 51.920, 93.393],
  ["M6", 71.888, 93.393],
  ["M6", 91.856, 93.393],
  ["M6", 111.824, 93.393],
  ["M6", 11.984, 87.993],
  ["M6", 31.952, 87.993],
  ["M6", 51.920, 87.993],
  ["M6", 71.888, 87.993],
  ["M6", 91.856, 87.993],
  ["M6", 111.824, 87.993],
  ["M6", 11.984, 82.593],
  ["M6", 31.952, 82.593],
  ["M6", 51.920, 82.593],
  ["M6", 71.888, 82.593],
  ["M6", 91.856, 82.593],
  ["M6", 111.824, 82.593],
  ["M6", 11.984, 77.193],
  ["M6", 31.952, 77.193],
  ["M6", 51.920, 77.193],
  ["M6", 71.888, 77.193],
  ["M6", 91.856, 77.193],
  ["M6", 111.824, 77.193],
  ["M6", 11.984, 71.793],
  ["M6", 31.952, 71.793],
  ["M6", 51.920, 71.793],
  ["M6", 71.888, 71.793],
  ["M6", 91.856, 71.793],
  ["M6", 111.824, 71.793],
  ["M6", 11.984, 66.393],
  ["M6", 31.952, 66.393],
  ["M6", 51.920, 66.393],
  ["M6", 71.888, 66.393],
  ["M6", 91.856, 66.393],
  ["M6", 111.824, 66.393],
  ["M6", 11.984, 60.993],
  ["M6", 31.952, 60.993],
  ["M6", 51.920, 60.993],
  ["M6", 71.888, 60.993],
  ["M6", 91.856, 60.993],
  ["M6", 111.824, 60.993],
  ["M6", 11.984, 55.593],
  ["M6", 31.952, 55.593],
  ["M6", 51.920, 55.593],
  ["M6", 71.888, 55.593],
  ["M6", 91.856, 55.593],
  ["M6", 111.824, 55.593],
  ["M6", 11.984, 50.193],
  ["M6", 31.952, 50.193],
  ["M6", 51.920, 50.193],
  ["M6", 71.888, 50.193],
  ["M6", 91.856, 50.193],
  ["M6", 111.824, 50.193],
  ["M6", 11.984, 44.793],
  ["M6", 31.952, 44.793],
  ["M6", 51.920, 44.793],
  ["M6", 71.888, 44.793],
  ["M6", 91.856, 44.793],
  ["M6", 111.824, 44.793],
  ["M6", 11.984, 39.393],
  ["M6", 31.952, 39.393],
  ["M6", 51.920, 39.393],
  ["M6", 71.888, 39.393],
  ["M6", 91.856, 39.393],
  ["M6", 111.824, 39.393],
  ["M6", 11.984, 33.993],
  ["M6", 31.952, 33.993],
  ["M6", 51.920, 33.993],
  ["M6", 71.888, 33.993],
  ["M6", 91.856, 33.993],
  ["M6", 111.824, 33.993],
  ["M6", 11.984, 28.593],
  ["M6", 31.952, 28.593],
  ["M6", 51.920, 28.593],
  ["M6", 71.888, 28.593],
  ["M6", 91.856, 28.593],
  ["M6", 111.824, 28.593],
  ["M6", 11.984, 23.193],
  ["M6", 31.952, 23.193],
  ["M6", 51.920, 23.193],
  ["M6", 71.888, 23.193],
  ["M6", 91.856, 23.193],
  ["M6", 111.824, 23.193],
  ["M6", 11.984, 17.793],
  ["M6", 31.952, 17.793],
  ["M6", 51.920, 17.793],
  ["M6", 71.888, 17.793],
  ["M6", 91.856, 17.793],
  ["M6", 111.824, 17.793],
  ["M6", 11.984, 12.393],
  ["M6", 31.952, 12.393],
  ["M6", 51.920, 12.393],
  ["M6", 71.888, 12.393],
  ["M6", 91.856, 12.393],
  ["M6", 111.824, 12.393],
  ["M6", 11.984, 6.993],
  ["M6", 31.952, 6.993],
  ["M6", 51.920, 6.993],
  ["M6", 71.888, 6.993],
  ["M6", 91.856, 6.993],
  ["M6", 111.824, 6.993],
  ["M6", 11.984, 1.593],
  ["M6", 31.952, 1.593],
  ["M6", 51.920, 1.593],
  ["M6", 71.888, 1.593],
  ["M6", 91.856, 1.593],
  ["M6", 111.824, 1.593],
]

