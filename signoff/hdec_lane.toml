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
# flow/scripts/ir_sources.tcl lists them from the lane's power stage database
# and the strap centres that the top's power stage writes; the top's power
# stage stops when these points do not lie under its straps.
[power]
mode = "func"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [
  ["M6", 2.000, 88.665],
  ["M6", 19.664, 88.665],
  ["M6", 37.328, 88.665],
  ["M6", 54.992, 88.665],
  ["M6", 72.656, 88.665],
  ["M6", 90.320, 88.665],
  ["M6", 107.984, 88.665],
  ["M6", 125.648, 88.665],
  ["M6", 2.000, 83.265],
  ["M6", 19.664, 83.265],
  ["M6", 37.328, 83.265],
  ["M6", 54.992, 83.265],
  ["M6", 72.656, 83.265],
  ["M6", 90.320, 83.265],
  ["M6", 107.984, 83.265],
  ["M6", 125.648, 83.265],
  ["M6", 2.000, 77.865],
  ["M6", 19.664, 77.865],
  ["M6", 37.328, 77.865],
  ["M6", 54.992, 77.865],
  ["M6", 72.656, 77.865],
  ["M6", 90.320, 77.865],
  ["M6", 107.984, 77.865],
  ["M6", 125.648, 77.865],
  ["M6", 2.000, 72.465],
  ["M6", 19.664, 72.465],
  ["M6", 37.328, 72.465],
  ["M6", 54.992, 72.465],
  ["M6", 72.656, 72.465],
  ["M6", 90.320, 72.465],
  ["M6", 107.984, 72.465],
  ["M6", 125.648, 72.465],
  ["M6", 2.000, 67.065],
  ["M6", 19.664, 67.065],
  ["M6", 37.328, 67.065],
  ["M6", 54.992, 67.065],
  ["M6", 72.656, 67.065],
  ["M6", 90.320, 67.065],
  ["M6", 107.984, 67.065],
  ["M6", 125.648, 67.065],
  ["M6", 2.000, 61.665],
  ["M6", 19.664, 61.665],
  ["M6", 37.328, 61.665],
  ["M6", 54.992, 61.665],
  ["M6", 72.656, 61.665],
  ["M6", 90.320, 61.665],
  ["M6", 107.984, 61.665],
  ["M6", 125.648, 61.665],
  ["M6", 2.000, 56.265],
  ["M6", 19.664, 56.265],
  ["M6", 37.328, 56.265],
  ["M6", 54.992, 56.265],
  ["M6", 72.656, 56.265],
  ["M6", 90.320, 56.265],
  ["M6", 107.984, 56.265],
  ["M6", 125.648, 56.265],
  ["M6", 2.000, 50.865],
  ["M6", 19.664, 50.865],
  ["M6", 37.328, 50.865],
  ["M6", 54.992, 50.865],
  ["M6", 72.656, 50.865],
  ["M6", 90.320, 50.865],
  ["M6", 107.984, 50.865],
  ["M6", 125.648, 50.865],
  ["M6", 2.000, 45.465],
  ["M6", 19.664, 45.465],
  ["M6", 37.328, 45.465],
  ["M6", 54.992, 45.465],
  ["M6", 72.656, 45.465],
  ["M6", 90.320, 45.465],
  ["M6", 107.984, 45.465],
  ["M6", 125.648, 45.465],
  ["M6", 2.000, 40.065],
  ["M6", 19.664, 40.065],
  ["M6", 37.328, 40.065],
  ["M6", 54.992, 40.065],
  ["M6", 72.656, 40.065],
  ["M6", 90.320, 40.065],
  ["M6", 107.984, 40.065],
  ["M6", 125.648, 40.065],
  ["M6", 2.000, 34.665],
  ["M6", 19.664, 34.665],
  ["M6", 37.328, 34.665],
  ["M6", 54.992, 34.665],
  ["M6", 72.656, 34.665],
  ["M6", 90.320, 34.665],
  ["M6", 107.984, 34.665],
  ["M6", 125.648, 34.665],
  ["M6", 2.000, 29.265],
  ["M6", 19.664, 29.265],
  ["M6", 37.328, 29.265],
  ["M6", 54.992, 29.265],
  ["M6", 72.656, 29.265],
  ["M6", 90.320, 29.265],
  ["M6", 107.984, 29.265],
  ["M6", 125.648, 29.265],
  ["M6", 2.000, 23.865],
  ["M6", 19.664, 23.865],
  ["M6", 37.328, 23.865],
  ["M6", 54.992, 23.865],
  ["M6", 72.656, 23.865],
  ["M6", 90.320, 23.865],
  ["M6", 107.984, 23.865],
  ["M6", 125.648, 23.865],
  ["M6", 2.000, 18.465],
  ["M6", 19.664, 18.465],
  ["M6", 37.328, 18.465],
  ["M6", 54.992, 18.465],
  ["M6", 72.656, 18.465],
  ["M6", 90.320, 18.465],
  ["M6", 107.984, 18.465],
  ["M6", 125.648, 18.465],
  ["M6", 2.000, 13.065],
  ["M6", 19.664, 13.065],
  ["M6", 37.328, 13.065],
  ["M6", 54.992, 13.065],
  ["M6", 72.656, 13.065],
  ["M6", 90.320, 13.065],
  ["M6", 107.984, 13.065],
  ["M6", 125.648, 13.065],
  ["M6", 2.000, 7.665],
  ["M6", 19.664, 7.665],
  ["M6", 37.328, 7.665],
  ["M6", 54.992, 7.665],
  ["M6", 72.656, 7.665],
  ["M6", 90.320, 7.665],
  ["M6", 107.984, 7.665],
  ["M6", 125.648, 7.665],
  ["M6", 2.000, 2.265],
  ["M6", 19.664, 2.265],
  ["M6", 37.328, 2.265],
  ["M6", 54.992, 2.265],
  ["M6", 72.656, 2.265],
  ["M6", 90.320, 2.265],
  ["M6", 107.984, 2.265],
  ["M6", 125.648, 2.265],
]
sources.VSS = [
  ["M6", 10.832, 87.993],
  ["M6", 28.496, 87.993],
  ["M6", 46.160, 87.993],
  ["M6", 63.824, 87.993],
  ["M6", 81.488, 87.993],
  ["M6", 99.152, 87.993],
  ["M6", 116.816, 87.993],
  ["M6", 10.832, 82.593],
  ["M6", 28.496, 82.593],
  ["M6", 46.160, 82.593],
  ["M6", 63.824, 82.593],
  ["M6", 81.488, 82.593],
  ["M6", 99.152, 82.593],
  ["M6", 116.816, 82.593],
  ["M6", 10.832, 77.193],
  ["M6", 28.496, 77.193],
  ["M6", 46.160, 77.193],
  ["M6", 63.824, 77.193],
  ["M6", 81.488, 77.193],
  ["M6", 99.152, 77.193],
  ["M6", 116.816, 77.193],
  ["M6", 10.832, 71.793],
  ["M6", 28.496, 71.793],
  ["M6", 46.160, 71.793],
  ["M6", 63.824, 71.793],
  ["M6", 81.488, 71.793],
  ["M6", 99.152, 71.793],
  ["M6", 116.816, 71.793],
  ["M6", 10.832, 66.393],
  ["M6", 28.496, 66.393],
  ["M6", 46.160, 66.393],
  ["M6", 63.824, 66.393],
  ["M6", 81.488, 66.393],
  ["M6", 99.152, 66.393],
  ["M6", 116.816, 66.393],
  ["M6", 10.832, 60.993],
  ["M6", 28.496, 60.993],
  ["M6", 46.160, 60.993],
  ["M6", 63.824, 60.993],
  ["M6", 81.488, 60.993],
  ["M6", 99.152, 60.993],
  ["M6", 116.816, 60.993],
  ["M6", 10.832, 55.593],
  ["M6", 28.496, 55.593],
  ["M6", 46.160, 55.593],
  ["M6", 63.824, 55.593],
  ["M6", 81.488, 55.593],
  ["M6", 99.152, 55.593],
  ["M6", 116.816, 55.593],
  ["M6", 10.832, 50.193],
  ["M6", 28.496, 50.193],
  ["M6", 46.160, 50.193],
  ["M6", 63.824, 50.193],
  ["M6", 81.488, 50.193],
  ["M6", 99.152, 50.193],
  ["M6", 116.816, 50.193],
  ["M6", 10.832, 44.793],
  ["M6", 28.496, 44.793],
  ["M6", 46.160, 44.793],
  ["M6", 63.824, 44.793],
  ["M6", 81.488, 44.793],
  ["M6", 99.152, 44.793],
  ["M6", 116.816, 44.793],
  ["M6", 10.832, 39.393],
  ["M6", 28.496, 39.393],
  ["M6", 46.160, 39.393],
  ["M6", 63.824, 39.393],
  ["M6", 81.488, 39.393],
  ["M6", 99.152, 39.393],
  ["M6", 116.816, 39.393],
  ["M6", 10.832, 33.993],
  ["M6", 28.496, 33.993],
  ["M6", 46.160, 33.993],
  ["M6", 63.824, 33.993],
  ["M6", 81.488, 33.993],
  ["M6", 99.152, 33.993],
  ["M6", 116.816, 33.993],
  ["M6", 10.832, 28.593],
  ["M6", 28.496, 28.593],
  ["M6", 46.160, 28.593],
  ["M6", 63.824, 28.593],
  ["M6", 81.488, 28.593],
  ["M6", 99.152, 28.593],
  ["M6", 116.816, 28.593],
  ["M6", 10.832, 23.193],
  ["M6", 28.496, 23.193],
  ["M6", 46.160, 23.193],
  ["M6", 63.824, 23.193],
  ["M6", 81.488, 23.193],
  ["M6", 99.152, 23.193],
  ["M6", 116.816, 23.193],
  ["M6", 10.832, 17.793],
  ["M6", 28.496, 17.793],
  ["M6", 46.160, 17.793],
  ["M6", 63.824, 17.793],
  ["M6", 81.488, 17.793],
  ["M6", 99.152, 17.793],
  ["M6", 116.816, 17.793],
  ["M6", 10.832, 12.393],
  ["M6", 28.496, 12.393],
  ["M6", 46.160, 12.393],
  ["M6", 63.824, 12.393],
  ["M6", 81.488, 12.393],
  ["M6", 99.152, 12.393],
  ["M6", 116.816, 12.393],
  ["M6", 10.832, 6.993],
  ["M6", 28.496, 6.993],
  ["M6", 46.160, 6.993],
  ["M6", 63.824, 6.993],
  ["M6", 81.488, 6.993],
  ["M6", 99.152, 6.993],
  ["M6", 116.816, 6.993],
  ["M6", 10.832, 1.593],
  ["M6", 28.496, 1.593],
  ["M6", 46.160, 1.593],
  ["M6", 63.824, 1.593],
  ["M6", 81.488, 1.593],
  ["M6", 99.152, 1.593],
  ["M6", 116.816, 1.593],
]
