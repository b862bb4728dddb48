# =============================================================================
# settings.tcl : quezon_hdec implementation settings by flow stage
# =============================================================================

set design            quezon_hdec
set lane_master       hdec_lane
set lane_instances    {u_lane0 u_lane1 u_lane2 u_lane3}
set list_master       fakeram_256x128

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
set vt_flavours       {L R SL}
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG* SDF*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The die is built around the lane outline read from its LEF. With a lane of
# 122 x 90 um the die comes to about 265 x 285 um.
set band_height       90.0
set lane_channel      10.0
set lane_channel_max  12.0
set edge_margin_x     5.5
set edge_margin_y     7.5
# The core stands 2.16 um inside the die, so that the M5 and M6 straps end
# clear of the pins on every edge.
set core_inset        2.16
# Rows stop lane_halo from a lane's sides and lane_halo_y from its pin edge
# and outer edge. Over the band the M5 straps end strap_pin_clearance short of
# a lane's pin edge, so that the router reaches every lane pin from the band;
# the first row outside the halo still meets the straps.
set lane_halo         1.08
set lane_halo_y       1.62
set strap_pin_clearance 1.35

# Lanes 0 and 1 stand above the band, lanes 2 and 3 below it, mirrored so that
# every lane's pin edge faces the band.
set lane_orient       {u_lane0 R0 u_lane1 R0 u_lane2 MX u_lane3 MX}

# Master list SRAMs at the band centre, pins facing the extent engine between
# them. The gap leaves room for the engine and the SRAMs' hold buffers.
set list_gap          24.0
set list_halo         2.0
set list_strap_inset  4.0

# Lane origins, the lane step and the M7 strap pitch stay on a 0.192 um grid,
# common to the M5 (0.048 um) and M7 (0.064 um) tracks, so that every lane's
# M5 pins land on the top's M5 tracks. Off the grid, the router finds no
# access to some of them (DRT-0073).
set lane_grid         0.192

# Routing
set min_route_layer   M2
set max_route_layer   M7
set m7_track_pitch    0.064
set m4_track_pitch    0.048

# Pin layers by edge
set pin_layer_h       M4
set pin_layer_v       M5
set pin_spacing_um    0.384
set clock_pin_width   0.144
# No other pin within this distance of the wide core clock pin, whose M5
# spacing to a neighbour on the next track breaks the rule at the die edge
set clock_pin_keepout 1.0
# The lanes' scan ports stand sixteen on each side of the clock pin, the
# first this far beyond its keepout, at the pin spacing; pins as the placer
# draws them on M5
set lane_scan_gap      0.5
set lane_scan_pin_size {0.024 0.084}
# Buffers of the lane scan nets: across the channel's centre from the clock
# trunk, and this far above the band's southern edge at the channel's top
set lane_scan_buffer         BUFx4f_ASAP7_75t_R
set lane_scan_channel_offset 3.0
set lane_scan_band_step      2.5

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# The M7 pitch per net divides the lane step, so that both lanes of a row see
# their landings at the same place. A VDD strap sits m7_lane_phase inside
# each lane.
set m7_pitch_max      20.0
set m7_width          0.544
set m7_lane_phase     2.0
set m8_width          1.6
set m8_pitch          10.0
set m9_width          1.6
set m9_pitch          10.0
# M5 and M6 straps over the top's own cells, as in the lane: the band's rails
# tap an M5 strap of each net every band_m5_pitch um, and the M6 straps carry
# the M5 straps' current to the M7 straps.
set band_m5_width     0.216
set band_m5_pitch     5.4
set band_m5_offset    1.0
set band_m6_width     0.288
set band_m6_pitch     10.8
set band_m6_offset    1.0

# V6 and V8 arrays need wider cut pitches than pdngen's default, which breaks
# the via spacing rules of the kit.
set cut_pitch_m6_m7   {0.078 0.078}
set cut_pitch_m7_m8   {0.078 0.078}
set cut_pitch_m8_m9   {0.114 0.114}

# Bumps at (25 + 50i, 25 + 50j) um, VDD where i + j is even
set bump_origin       25.0
set bump_pitch        50.0
set bump_pad          20.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chains by clock port: scan_in and scan_out bits, one list per chain
set scan_chains {
  core_clk   {16 17 18 19}
  fabric_clk {20}
}
set scan_enable_port  scan_en

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density     0.55
# Every legalization keeps a one-site gap on each side of a cell, so that the
# router reaches the M1 pins without end-of-line and spacing conflicts on M2.
# The band has room for it at about 30% cell utilization.
set place_padding     1
# Setup is repaired 8 ps over its limit: on the first routed top, an output
# that the flow's extraction read at +5.6 ps missed by 1.4 ps at sign-off.
set setup_margin      8.0
set repair_max_util   85

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Tree wires are estimated on M5, whose resistance is under half the
# platform's mean, and the tree is routed on M4 and above.
set clock_wire_layer       M5
set min_clock_layer        M4
set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_buffers          {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_feed_buffer      BUFx12f_ASAP7_75t_L
set clock_cluster_size     20
# A leaf of 40 um gave 85 to 94 ps of slew at TT on the fourth build (13
# flops behind a BUFx16f), against 60 ps.
set clock_cluster_diameter 20
set clock_max_wire         150

# Lane latency by corner, assumed while the lane database has no clock tree
# of its own: the register mean of a trial lane tree
set lane_latency_estimate  {slow 300.0 typical 230.0 fast 180.0}

# Each master list SRAM clock pin and unit gate is fed from the tree net whose
# arrival best meets its target, in at most this many trials, from within the
# reach (um) wherever a net lies there.
set clock_feed_candidates  5
set clock_feed_reach       50.0

# The lane registers' mean is brought within the tolerance of the top's in
# at most this many delay buffers after the root.
set clock_align_tolerance  10.0
set clock_align_steps      12

# Leaves more than the tolerance ahead of the target percentile of all leaf
# arrivals get a delay buffer, for at most the given number of rounds.
set clock_delay_buffer       BUFx6f_ASAP7_75t_L
set clock_balance_percentile 0.97
set clock_balance_tolerance  12.0
# With the gates' tree built without delay buffers, gated leaves start up
# to 110 ps early, about five rounds of delay.
set clock_balance_rounds     8

# Hold is repaired to 10 ps over the 8 ps uncertainty at both corners, since
# parasitics from routing move it by a few ps.
set hold_margin            10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustment        0.25
# Short horizontal hops crowd M2 around the pins, so global route leaves more
# of M2 and M3 free and lifts longer wires to M4 and above.
set route_layer_adjustments {M2 0.45 M3 0.35}
# Markers left after the first guides iterations have not cleared in the
# stubborn iterations that follow, each of which takes a quarter of an hour
# here on four threads, so the router stops after eight.
set route_end_iteration     8

# -----------------------------------------------------------------------------
# Routed repair
# -----------------------------------------------------------------------------
# The routed database is repaired when setup fails or hold falls under this
# floor on extracted parasitics. With a floor of 2 ps the eleventh top build
# signed off at +0.8 ps of hold at FF, on a scan hop inside the core
# registers whose capture clock comes 61 ps after its launch, so the floor
# leaves a rebuild 5 ps.
set eco_hold_floor    5

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------
# Each threshold flavour needs fill of its own implant.
set fill_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
