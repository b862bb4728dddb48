# =============================================================================
# hdec_lane.common.sdc : lane budgets, drivers, loads and derates
# =============================================================================

# -----------------------------------------------------------------------------
# core_clk
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it carries 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The lane's budgets come from the top's. Host requests, completion ready and
# the test ports reach the lane from the top's west and south ports with no
# register in between: 360 ps outside the block and about 140 ps of band
# wiring and repeaters make 500 ps. The host outputs leave the same way, with
# 360 ps outside and about 100 ps in the band, so 460 ps. Every other input
# leaves a top register, about 60 ps of clock to output and 240 ps of wire, so
# 300 ps. Every other output ends at a top register, whose wire, repeaters and
# setup take 450 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set host_inputs [get_ports {req_valid req_hpa* req_tag* req_opcode* req_host_id* req_poison cpl_ready}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set band_inputs [get_ports {core_rst_n xbar_credit* hold epoch cfg_* tw_* act_* bist_start}]

set host_outputs [get_ports {req_ready cpl_valid cpl_tag* cpl_host_id* cpl_status*}]
set test_outputs [get_ports {scan_out*}]
set band_outputs [get_ports {xbar_valid xbar_port* xbar_dpa* xbar_tag* xbar_opcode* xbar_host_id* xbar_poison xbar_epoch
                             pass_* idle ecc_* bist_busy bist_done bist_fail*}]

set_input_delay {*}$outside -max 500 $host_inputs
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -max 300 $band_inputs
set_input_delay {*}$outside -min 0 [concat $host_inputs $test_inputs $band_inputs]

set_output_delay {*}$outside -max 460 $host_outputs
set_output_delay {*}$outside -max 460 $test_outputs
set_output_delay {*}$outside -max 450 $band_outputs
set_output_delay {*}$outside -min 0 [concat $host_outputs $test_outputs $band_outputs]
