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
# Unread inputs
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["req_hpa[0]", "req_hpa[1]", "req_hpa[2]", "req_hpa[3]", "req_hpa[4]", "req_hpa[5]"]
reason = "a request addresses a 64 B line, so the interface ignores HPA bits 5:0"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no configuration register that the lane copies has a field above bit 27 (REG_TAGS ends at TAG_HIGH, bits 27:16)"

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
  ["M6", 2.000, 94.065],
  ["M6", 21.968, 94.065],
  ["M6", 41.936, 94.065],
  ["M6", 61.904, 94.065],
  ["M6", 81.872, 94.065],
  ["M6", 101.840, 94.065],
  ["M6", 121.808, 94.065],
  ["M6", 2.000, 88.665],
  ["M6", 21.968, 88.665],
  ["M6", 41.936, 88.665],
  ["M6", 61.904, 88.665],
  ["M6", 81.872, 88.665],
  ["M6", 101.840, 88.665],
  ["M6", 121.808, 88.665],
  ["M6", 2.000, 83.265],
  ["M6", 21.968, 83.265],
  ["M6", 41.936, 83.265],
  ["M6", 61.904, 83.265],
  ["M6", 81.872, 83.265],
  ["M6", 101.840, 83.265],
  ["M6", 121.808, 83.265],
  ["M6", 2.000, 77.865],
  ["M6", 21.968, 77.865],
  ["M6", 41.936, 77.865],
  ["M6", 61.904, 77.865],
  ["M6", 81.872, 77.865],
  ["M6", 101.840, 77.865],
  ["M6", 121.808, 77.865],
  ["M6", 2.000, 72.465],
  ["M6", 21.968, 72.465],
  ["M6", 41.936, 72.465],
  ["M6", 61.904, 72.465],
  ["M6", 81.872, 72.465],
  ["M6", 101.840, 72.465],
  ["M6", 121.808, 72.465],
  ["M6", 2.000, 67.065],
  ["M6", 21.968, 67.065],
  ["M6", 41.936, 67.065],
  ["M6", 61.904, 67.065],
  ["M6", 81.872, 67.065],
  ["M6", 101.840, 67.065],
  ["M6", 121.808, 67.065],
  ["M6", 2.000, 61.665],
  ["M6", 21.968, 61.665],
  ["M6", 41.936, 61.665],
  ["M6", 61.904, 61.665],
  ["M6", 81.872, 61.665],
  ["M6", 101.840, 61.665],
  ["M6", 121.808, 61.665],
  ["M6", 2.000, 56.265],
  ["M6", 21.968, 56.265],
  ["M6", 41.936, 56.265],
  ["M6", 61.904, 56.265],
  ["M6", 81.872, 56.265],
  ["M6", 101.840, 56.265],
  ["M6", 121.808, 56.265],
  ["M6", 2.000, 50.865],
  ["M6", 21.968, 50.865],
  ["M6", 41.936, 50.865],
  ["M6", 61.904, 50.865],
  ["M6", 81.872, 50.865],
  ["M6", 101.840, 50.865],
  ["M6", 121.808, 50.865],
  ["M6", 2.000, 45.465],
  ["M6", 21.968, 45.465],
  ["M6", 41.936, 45.465],
  ["M6", 61.904, 45.465],
  ["M6", 81.872, 45.465],
  ["M6", 101.840, 45.465],
  ["M6", 121.808, 45.465],
  ["M6", 2.000, 40.065],
  ["M6", 21.968, 40.065],
  ["M6", 41.936, 40.065],
  ["M6", 61.904, 40.065],
  ["M6", 81.872, 40.065],
  ["M6", 101.840, 40.065],
  ["M6", 121.808, 40.065],
  ["M6", 2.000, 34.665],
  ["M6", 21.968, 34.665],
  ["M6", 41.936, 34.665],
  ["M6", 61.904, 34.665],
  ["M6", 81.872, 34.665],
  ["M6", 101.840, 34.665],
  ["M6", 121.808, 34.665],
  ["M6", 2.000, 29.265],
  ["M6", 21.968, 29.265],
  ["M6", 41.936, 29.265],
  ["M6", 61.904, 29.265],
  ["M6", 81.872, 29.265],
  ["M6", 101.840, 29.265],
  ["M6", 121.808, 29.265],
  ["M6", 2.000, 23.865],
  ["M6", 21.968, 23.865],
  ["M6", 41.936, 23.865],
  ["M6", 61.904, 23.865],
  ["M6", 81.872, 23.865],
  ["M6", 101.840, 23.865],
  ["M6", 121.808, 23.865],
  ["M6", 2.000, 18.465],
  ["M6", 21.968, 18.465],
  ["M6", 41.936, 18.465],
  ["M6", 61.904, 18.465],
  ["M6", 81.872, 18.465],
  ["M6", 101.840, 18.465],
  ["M6", 121.808, 18.465],
  ["M6", 2.000, 13.065],
  ["M6", 21.968, 13.065],
  ["M6", 41.936, 13.065],
  ["M6", 61.904, 13.065],
  ["M6", 81.872, 13.065],
  ["M6", 101.840, 13.065],
  ["M6", 121.808, 13.065],
  ["M6", 2.000, 7.665],
  ["M6", 21.968, 7.665],
  ["M6", 41.936, 7.665],
  ["M6", 61.904, 7.665],
  ["M6", 81.872, 7.665],
  ["M6", 101.840, 7.665],
  ["M6", 121.808, 7.665],
  ["M6", 2.000, 2.265],
  ["M6", 21.968, 2.265],
  ["M6", 41.936, 2.265],
  ["M6", 61.904, 2.265],
  ["M6", 81.872, 2.265],
  ["M6", 101.840, 2.265],
  ["M6", 121.808, 2.265],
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


