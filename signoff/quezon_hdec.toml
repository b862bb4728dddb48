# =============================================================================
# quezon_hdec.toml : top level sign-off configuration
# =============================================================================

include = "signoff/quezon_hdec.limits.toml"
design = "design.json"
patience = 8

# The power window is the peak phase of the workload run; the idle-power
# check runs the same power check over the idle window with -D.
[vars]
power_run  = "test=workload"
power_from = "peak_start_ns"
power_to   = "peak_end_ns"

[files]
synth = "build/quezon_hdec/1_synth.v"
odb   = "build/quezon_hdec/6_final.odb"
gds   = "build/quezon_hdec/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/quezon_hdec.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/quezon_hdec.shift.sdc"]

# -----------------------------------------------------------------------------
# Lane views
# -----------------------------------------------------------------------------
# The lanes take no derate at the top (quezon_hdec.common.sdc): each arc of
# their views already holds the lane's own 5%.
[timing]
depth_derates = "the lane's timing views are written with the lane's 5% early and late derates on every cell and wire inside it, so the top sets 1.0 on the hdec_lane cells to count them once"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The specification's budgets hold in both modes, and the budgets that the
# project adds (credit inputs, host and AHB outputs, scan and test ports) are
# held here alike.
[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "host*"
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "chan*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "ahb_*"
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 0.36]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The lane's views are written one corner per openroad session from its final
# database, and its GDS is the one merged into the top's.
[[macro]]
name   = "hdec_lane"
lef    = "build/hdec_lane/views/hdec_lane.lef"
gds    = "build/hdec_lane/12_finish.gds"
lib    = { slow = "build/hdec_lane/views/hdec_lane_slow.lib", typical = "build/hdec_lane/views/hdec_lane_typical.lib", fast = "build/hdec_lane/views/hdec_lane_fast.lib" }
report = "build/signoff/hdec_lane/report.json"

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

[[macro]]
name = "fakeram_256x128"
model = "tb/models/fakeram_256x128.v"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]",
          "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]"]
stage  = "layout"
reason = "the top's flops become scan flops and are stitched into five chains after placement; inferred clock gates take test_mode at the same step"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are taken as single transfers and HPROT is ignored; HTRANS bit 1 alone tells a transfer from IDLE or BUSY, which both get a zero-wait OKAY"

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func", "shift"]
reason = "each raw reset enters only its own domain's two-flop synchronizer; in shift mode, where scan enable is free, its data input is the same"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request", "u_bridge.acknowledge"]
reason = "four-phase request and acknowledge levels of the register bridge"

[[crossing]]
scheme = "reset"
from   = ["u_core_rst_sync.q", "u_fabric_rst_sync.q"]
modes  = ["func", "shift"]
reason = "each synchronized reset also enters the other domain's two-flop synchronizer, so that the bridge halves are reset as a pair"

# Shift mode leaves test_mode free and times it on the core clock, so it
# reaches the test enables of the fabric clock's gates as a crossing.
[[crossing]]
scheme = "static"
from   = ["test_mode"]
modes  = ["shift"]
reason = "test_mode changes only when the block enters or leaves test, with both clocks at the shift period; it is 0 in the functional mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.core_ready", "u_core_regs.irq"]
reason = "core status levels read by the AHB slave through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_write", "u_bridge.held_addr", "u_bridge.held_wdata"]
reason = "request held from start until the acknowledge falls; the core captures it only on a new synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_error", "u_bridge.held_rdata"]
reason = "answer held from the acknowledge until the next request; the fabric half takes it only on the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Feed points on the M9 straps under each bump's 20 um pad, three per strap.
# The power stage writes the same list from the built grid into
# build/quezon_hdec/power_sources.toml and stops when they differ.
[power]
mode = "func"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [
  ["M9", 22.500, 20.000],
  ["M9", 22.500, 25.000],
  ["M9", 22.500, 30.000],
  ["M9", 32.500, 20.000],
  ["M9", 32.500, 25.000],
  ["M9", 32.500, 30.000],
  ["M9", 22.500, 120.000],
  ["M9", 22.500, 125.000],
  ["M9", 22.500, 130.000],
  ["M9", 32.500, 120.000],
  ["M9", 32.500, 125.000],
  ["M9", 32.500, 130.000],
  ["M9", 22.500, 220.000],
  ["M9", 22.500, 225.000],
  ["M9", 22.500, 230.000],
  ["M9", 32.500, 220.000],
  ["M9", 32.500, 225.000],
  ["M9", 32.500, 230.000],
  ["M9", 72.500, 70.000],
  ["M9", 72.500, 75.000],
  ["M9", 72.500, 80.000],
  ["M9", 82.500, 70.000],
  ["M9", 82.500, 75.000],
  ["M9", 82.500, 80.000],
  ["M9", 72.500, 170.000],
  ["M9", 72.500, 175.000],
  ["M9", 72.500, 180.000],
  ["M9", 82.500, 170.000],
  ["M9", 82.500, 175.000],
  ["M9", 82.500, 180.000],
  ["M9", 72.500, 270.000],
  ["M9", 72.500, 275.000],
  ["M9", 72.500, 280.000],
  ["M9", 82.500, 270.000],
  ["M9", 82.500, 275.000],
  ["M9", 82.500, 280.000],
  ["M9", 122.500, 20.000],
  ["M9", 122.500, 25.000],
  ["M9", 122.500, 30.000],
  ["M9", 132.500, 20.000],
  ["M9", 132.500, 25.000],
  ["M9", 132.500, 30.000],
  ["M9", 122.500, 120.000],
  ["M9", 122.500, 125.000],
  ["M9", 122.500, 130.000],
  ["M9", 132.500, 120.000],
  ["M9", 132.500, 125.000],
  ["M9", 132.500, 130.000],
  ["M9", 122.500, 220.000],
  ["M9", 122.500, 225.000],
  ["M9", 122.500, 230.000],
  ["M9", 132.500, 220.000],
  ["M9", 132.500, 225.000],
  ["M9", 132.500, 230.000],
  ["M9", 172.500, 70.000],
  ["M9", 172.500, 75.000],
  ["M9", 172.500, 80.000],
  ["M9", 182.500, 70.000],
  ["M9", 182.500, 75.000],
  ["M9", 182.500, 80.000],
  ["M9", 172.500, 170.000],
  ["M9", 172.500, 175.000],
  ["M9", 172.500, 180.000],
  ["M9", 182.500, 170.000],
  ["M9", 182.500, 175.000],
  ["M9", 182.500, 180.000],
  ["M9", 172.500, 270.000],
  ["M9", 172.500, 275.000],
  ["M9", 172.500, 280.000],
  ["M9", 182.500, 270.000],
  ["M9", 182.500, 275.000],
  ["M9", 182.500, 280.000],
  ["M9", 222.500, 20.000],
  ["M9", 222.500, 25.000],
  ["M9", 222.500, 30.000],
  ["M9", 232.500, 20.000],
  ["M9", 232.500, 25.000],
  ["M9", 232.500, 30.000],
  ["M9", 222.500, 120.000],
  ["M9", 222.500, 125.000],
  ["M9", 222.500, 130.000],
  ["M9", 232.500, 120.000],
  ["M9", 232.500, 125.000],
  ["M9", 232.500, 130.000],
  ["M9", 222.500, 220.000],
  ["M9", 222.500, 225.000],
  ["M9", 222.500, 230.000],
  ["M9", 232.500, 220.000],
  ["M9", 232.500, 225.000],
  ["M9", 232.500, 230.000],
  ["M9", 272.500, 70.000],
  ["M9", 272.500, 75.000],
  ["M9", 272.500, 80.000],
  ["M9", 282.500, 70.000],
  ["M9", 282.500, 75.000],
  ["M9", 282.500, 80.000],
  ["M9", 272.500, 170.000],
  ["M9", 272.500, 175.000],
  ["M9", 272.500, 180.000],
  ["M9", 282.500, 170.000],
  ["M9", 282.500, 175.000],
  ["M9", 282.500, 180.000],
  ["M9", 272.500, 270.000],
  ["M9", 272.500, 275.000],
  ["M9", 272.500, 280.000],
  ["M9", 282.500, 270.000],
  ["M9", 282.500, 275.000],
  ["M9", 282.500, 280.000],
]
sources.VSS = [
  ["M9", 17.500, 70.000],
  ["M9", 17.500, 75.000],
  ["M9", 17.500, 80.000],
  ["M9", 27.500, 70.000],
  ["M9", 27.500, 75.000],
  ["M9", 27.500, 80.000],
  ["M9", 17.500, 170.000],
  ["M9", 17.500, 175.000],
  ["M9", 17.500, 180.000],
  ["M9", 27.500, 170.000],
  ["M9", 27.500, 175.000],
  ["M9", 27.500, 180.000],
  ["M9", 17.500, 270.000],
  ["M9", 17.500, 275.000],
  ["M9", 17.500, 280.000],
  ["M9", 27.500, 270.000],
  ["M9", 27.500, 275.000],
  ["M9", 27.500, 280.000],
  ["M9", 67.500, 20.000],
  ["M9", 67.500, 25.000],
  ["M9", 67.500, 30.000],
  ["M9", 77.500, 20.000],
  ["M9", 77.500, 25.000],
  ["M9", 77.500, 30.000],
  ["M9", 67.500, 120.000],
  ["M9", 67.500, 125.000],
  ["M9", 67.500, 130.000],
  ["M9", 77.500, 120.000],
  ["M9", 77.500, 125.000],
  ["M9", 77.500, 130.000],
  ["M9", 67.500, 220.000],
  ["M9", 67.500, 225.000],
  ["M9", 67.500, 230.000],
  ["M9", 77.500, 220.000],
  ["M9", 77.500, 225.000],
  ["M9", 77.500, 230.000],
  ["M9", 117.500, 70.000],
  ["M9", 117.500, 75.000],
  ["M9", 117.500, 80.000],
  ["M9", 127.500, 70.000],
  ["M9", 127.500, 75.000],
  ["M9", 127.500, 80.000],
  ["M9", 117.500, 170.000],
  ["M9", 117.500, 175.000],
  ["M9", 117.500, 180.000],
  ["M9", 127.500, 170.000],
  ["M9", 127.500, 175.000],
  ["M9", 127.500, 180.000],
  ["M9", 117.500, 270.000],
  ["M9", 117.500, 275.000],
  ["M9", 117.500, 280.000],
  ["M9", 127.500, 270.000],
  ["M9", 127.500, 275.000],
  ["M9", 127.500, 280.000],
  ["M9", 167.500, 20.000],
  ["M9", 167.500, 25.000],
  ["M9", 167.500, 30.000],
  ["M9", 177.500, 20.000],
  ["M9", 177.500, 25.000],
  ["M9", 177.500, 30.000],
  ["M9", 167.500, 120.000],
  ["M9", 167.500, 125.000],
  ["M9", 167.500, 130.000],
  ["M9", 177.500, 120.000],
  ["M9", 177.500, 125.000],
  ["M9", 177.500, 130.000],
  ["M9", 167.500, 220.000],
  ["M9", 167.500, 225.000],
  ["M9", 167.500, 230.000],
  ["M9", 177.500, 220.000],
  ["M9", 177.500, 225.000],
  ["M9", 177.500, 230.000],
  ["M9", 217.500, 70.000],
  ["M9", 217.500, 75.000],
  ["M9", 217.500, 80.000],
  ["M9", 227.500, 70.000],
  ["M9", 227.500, 75.000],
  ["M9", 227.500, 80.000],
  ["M9", 217.500, 170.000],
  ["M9", 217.500, 175.000],
  ["M9", 217.500, 180.000],
  ["M9", 227.500, 170.000],
  ["M9", 227.500, 175.000],
  ["M9", 227.500, 180.000],
  ["M9", 217.500, 270.000],
  ["M9", 217.500, 275.000],
  ["M9", 217.500, 280.000],
  ["M9", 227.500, 270.000],
  ["M9", 227.500, 275.000],
  ["M9", 227.500, 280.000],
  ["M9", 267.500, 20.000],
  ["M9", 267.500, 25.000],
  ["M9", 267.500, 30.000],
  ["M9", 277.500, 20.000],
  ["M9", 277.500, 25.000],
  ["M9", 277.500, 30.000],
  ["M9", 267.500, 120.000],
  ["M9", 267.500, 125.000],
  ["M9", 267.500, 130.000],
  ["M9", 277.500, 120.000],
  ["M9", 277.500, 125.000],
  ["M9", 277.500, 130.000],
  ["M9", 267.500, 220.000],
  ["M9", 267.500, 225.000],
  ["M9", 267.500, 230.000],
  ["M9", 277.500, 220.000],
  ["M9", 277.500, 225.000],
  ["M9", 277.500, 230.000],
]
