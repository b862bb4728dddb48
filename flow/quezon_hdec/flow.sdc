# =============================================================================
# flow.sdc : quezon_hdec constraints for placement and repair
# =============================================================================

# Scan enable and test mode stay free, so that shift paths are timed and
# repaired at the functional clocks.
set core_period   909
set fabric_period 2000
set test_state    ""
source [file join [file dirname [info script]] ../../constraints/quezon_hdec.common.sdc]

# Host and core scan inputs run from the band's edges into the lanes. The flat
# timing across the hierarchy counts their budget from a register inside a
# lane, timed late through that lane's tree, against a lane register timed
# early through another, where the sign-off counts it from the top's own
# registers and times the lane by its Liberty view: on the sixth build
# host1_req_hpa[41] met by +11.4 ps at sign-off and missed by 49.7 ps flat,
# and on the seventh build, which asked 70 ps more of the host inputs alone,
# scan_in[10] then missed by 16.9 ps flat. The flow repairs both groups against 70 ps
# more than their budget; the sign-off modes keep the budget.
set input_margin 70
set_input_delay {*}$core_outside -max [expr {360 + $input_margin}] $host_inputs
set_input_delay {*}$core_outside -max [expr {360 + $input_margin}] $core_scan_in

# Scan enable and test mode switch only between shift and capture, at the
# 100 MHz shift clock, so they get ten functional cycles here. Their hold
# check stays and is repaired: the shift mode at sign-off times both at the
# shift clock, and on the eleventh build, made without that check, two SE
# pins missed hold there at SS (by up to 14.5 ps) and three at FF.
set_max_delay [expr {10 * $core_period}] -from [get_ports {scan_en test_mode}]

# A fanout limit makes repair build trees, not chains, on scan_en and the
# resets.
set_max_fanout 20 [current_design]
