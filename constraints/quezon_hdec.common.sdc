# =============================================================================
# quezon_hdec.common.sdc : clocks, port budgets and crossings of the top
# =============================================================================
# Units are ps and fF. The mode file sets core_period, fabric_period and
# test_state before sourcing this one.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The master list SRAMs have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# The lane's timing views are written with the lane's own derates, so every
# arc already holds 5% for the cells and wires inside the lane, and a second
# 5% at the top would count it twice (23.9 ps on the clock to xbar_valid arc
# at SS). A view keeps one arc for each pin, its late one, so hold reads the
# lane's outputs late as well: 233.3 ps from the clock to xbar_dpa[23] in the
# fast view against 208.8 ps flat, and -28.7 ps flat at FF into lane 3's
# queues where the views read +3.7 ps. Early arcs are therefore scaled from
# the late 1.05 to the early 0.95 (0.95 / 1.05). Flat timing has no such
# cell.
set lane_views [get_lib_cells -quiet */hdec_lane]
if { [llength $lane_views] } {
  set_timing_derate -early 0.9048 -cell_delay $lane_views
  set_timing_derate -late  1.0 -cell_delay $lane_views
}

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
if { $test_state ne "" } {
  # Functional mode holds scan enable and the clock gates' test enable at 0.
  # Shift mode and the flow leave both free.
  set_case_analysis $test_state [get_ports {scan_en test_mode}]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# -----------------------------------------------------------------------------
# Host ports (core_clk)
# -----------------------------------------------------------------------------
set host_inputs [get_ports {host*_req_valid host*_req_hpa[*] host*_req_tag[*]
  host*_req_opcode[*] host*_req_host_id[*] host*_req_poison host*_cpl_ready}]
set host_outputs [get_ports {host*_req_ready host*_cpl_valid host*_cpl_tag[*]
  host*_cpl_host_id[*] host*_cpl_status[*]}]
set_input_delay  {*}$core_outside -max 360 $host_inputs
set_input_delay  {*}$core_outside -min 0   $host_inputs
set_output_delay {*}$core_outside -max 360 $host_outputs
set_output_delay {*}$core_outside -min 0   $host_outputs

# -----------------------------------------------------------------------------
# Channel ports (core_clk)
# -----------------------------------------------------------------------------
set channel_outputs [get_ports {chan*_req_valid chan*_req_dpa[*] chan*_req_tag[*]
  chan*_req_opcode[*] chan*_req_host_id[*] chan*_req_poison chan*_req_lane[*]}]
set channel_inputs [get_ports {chan*_credit}]
set_output_delay {*}$core_outside -max 450 $channel_outputs
set_output_delay {*}$core_outside -min 0   $channel_outputs
set_input_delay  {*}$core_outside -max 450 $channel_inputs
set_input_delay  {*}$core_outside -min 0   $channel_inputs

# -----------------------------------------------------------------------------
# AHB-Lite slave (fabric_clk)
# -----------------------------------------------------------------------------
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
  ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay  {*}$fabric_outside -max 900 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0   $ahb_inputs
set_output_delay {*}$fabric_outside -max 900 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0   $ahb_outputs

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------
# Scan bits 0 to 19 are core_clk chains (lanes and top), bit 20 is the
# fabric_clk chain. Both enables reach registers of both clocks, and both are
# timed from the core clock alone, the clock of all but 150 of their loads.
# A second delay on the fabric clock, whose registers are clocked about
# 350 ps before the core registers at SS, timed every core register's SE
# pin against that early edge in shift mode (hold -293 ps at SS on the
# eleventh build).
set test_enables  [get_ports {scan_en test_mode}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
  scan_in[18] scan_in[19]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay  {*}$core_outside   -max 360 $test_enables
set_input_delay  {*}$core_outside   -min 0   $test_enables
set_input_delay  {*}$core_outside   -max 360 $core_scan_in
set_input_delay  {*}$core_outside   -min 0   $core_scan_in
set_output_delay {*}$core_outside   -max 360 $core_scan_out
set_output_delay {*}$core_outside   -min 0   $core_scan_out
set_input_delay  {*}$fabric_outside -max 360 [get_ports {scan_in[20]}]
set_input_delay  {*}$fabric_outside -min 0   [get_ports {scan_in[20]}]
set_output_delay {*}$fabric_outside -max 360 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric_outside -min 0   [get_ports {scan_out[20]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Both resets are asynchronous and reach only their own domain's
# synchronizer. The input delays only give the timer a start point, and the
# bound replaces them, keeping the arrival within one core cycle.
set_input_delay {*}$core_outside   0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# The synchronizers absorb any arrival, so hold is not checked.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------
# Register access crosses by a four-phase request and acknowledge with held
# address, data and read data, and the synchronized resets cross as pairs.
# Held data must settle before its request leaves the two-flop synchronizer,
# so every crossing is bounded by one core cycle, the shorter period. The
# bound starts at registers, so that ports timed against both clocks keep
# their own budgets.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock fabric_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks fabric_clk]
# The receiving synchronizer or the held enable absorbs early arrival.
set_false_path -hold -from [all_registers -clock fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks fabric_clk]
