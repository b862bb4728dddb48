# =============================================================================
# settings.tcl : hdec_lane implementation settings by flow stage
# =============================================================================

set design            hdec_lane
set sdc_file          flow/hdec_lane/flow.sdc

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
set vt_flavours       {L R SL}
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# The kit's hold buffers fall under the weak cells above. Hold repair alone
# may use them, since they give the most delay for their area: they took
# 1,329 hold buffers after the tree where BUFx2 took 3,056.
set hold_cells        {HB*xp67_ASAP7_75t_*}
set macro_lefs        [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef]

# The SRAM has a typical view only, which serves both corners.
set macro_libs [dict create \
  slow [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib] \
  fast [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib]]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Outline from the frozen RTL's scan-swapped database: 3,345 um2 of cells,
# about 35 um2 of taps and 2,809 um2 of SRAM fill 54% of an 11,475 um2 core.
# The width stays a multiple of the M7 pitch that fixes the top's lane step,
# so the height gives: 166 rail pairs of 0.54 um make a core 89.64 um high.
# The first outline, 96.12 um high, was sized on an earlier netlist and left
# the frozen RTL at 51.5%.
set target_utilization 54.0
set die_width         130.176
set die_height        91.8
set core_margin       1.08

# SRAM stacks against the west and east core edges, flush with the north edge.
# The west stack is mirrored so that both stacks turn their pins to the logic.
# SRAM origins sit on a 48 nm grid, which puts every SRAM pin on an M4 track.
set sram_master       fakeram_256x64
set sram_columns      {west MY east R0}
set sram_stack_gap    0.48
set sram_track_grid   0.048
set sram_halo         1.08

# Pin groups on the south edge, as x ranges in um
set pin_layer_v       M5
set pin_groups {
  {20.0  52.0} {req_* cpl_*}
  {52.0  94.0} {core_clk core_rst_n hold idle epoch cfg_* tw_* act_* ecc_* bist_* scan_* test_mode}
  {94.0 110.0} {xbar_* pass_*}
}

# Routing
set min_route_layer   M2
set max_route_layer   M6

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps. The M6 straps are the lane's supply pins.
# With straps of 0.12 and 0.288 um, VSS dropped 0.685% at the east SRAMs,
# 9 um from the nearest M7 crossing, against the lane's 0.6%. The straps are
# about twice as wide, which still leaves M5 and M6 three quarters of their
# tracks. pdngen takes M5 widths in steps of 0.096 um from 0.024 um.
set rail_width        0.018
set row_pitch         0.54
set m5_width          0.216
set m5_spacing        0.072
set m5_pitch          5.4
set m5_offset         0.9
set m6_width          0.576
set m6_spacing        0.096
set m6_pitch          5.4
set m6_offset         0.513
set supply_pin_layer  M6

# The lane's IR run is fed where the top's M7 straps cross its M6 pins. The
# top's power stage writes their centres in lane coordinates
# (build/quezon_hdec/m7_over_lane.tcl) and stops when the lane's sign-off
# sources do not lie under them.

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chains by clock port: scan_in and scan_out bits, one list per chain
set scan_chains {
  core_clk {0 1 2 3}
}
set scan_enable_port  scan_en
set test_mode_port    test_mode
set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_row_band     5.4
set scan_never_last   {}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density     0.60
set max_fanout        20
set setup_margin      0.0
set repair_max_util   75

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set clock_port        core_clk
set root_clock_gate   u_root_gate/u_icg
set root_gate_master  ICGx4_ASAP7_75t_L
set sram_clock_pin    clk
set sram_clock_buffer BUFx4f_ASAP7_75t_L
set sram_buffer_delay 30
set sram_clock_ps_per_um 0.5
set sram_clock_candidates 6
set clock_wire_layer  M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40
set clock_chain_offset -10
set clock_chain_step  15
set clock_chain_rounds 8

# Hold is repaired to 8 ps over the 8 ps uncertainty at both corners, since
# the top reads hold inside the lane 4 to 6 ps worse than the lane alone.
set hold_margin       8

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The clock stays on M4 and above, where the tree's wire estimate holds.
set min_clock_layer   M4
set route_adjustment  0.25
set route_layer_adjustments {}
set route_end_iteration 64

# -----------------------------------------------------------------------------
# Routed repair
# -----------------------------------------------------------------------------
# The routed database is repaired when setup fails or hold falls under the
# margin that the top's own reading of the lane needs. A flavour swap keeps
# the other check eco_guard ps clear.
set eco_hold_floor    6
set eco_guard         5
set eco_passes        4

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------
# A gap takes fill of its neighbours' implant, so every flavour is offered.
set fill_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
