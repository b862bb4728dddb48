# =============================================================================
# flow.sdc : quezon_hdec constraints for placement and repair
# =============================================================================

# Scan enable and test mode stay free, so that shift paths are timed and
# repaired at the functional clocks.
set core_period   909
set fabric_period 2000
set test_state    ""
source [file join [file dirname [info script]] ../../constraints/quezon_hdec.common.sdc]

# Scan enable and test mode switch only between shift and capture, at the
# 100 MHz shift clock, so they get ten functional cycles here and no hold
# check. No sign-off mode times them at the functional period.
set_max_delay [expr {10 * $core_period}] -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# A fanout limit makes repair build trees, not chains, on scan_en and the
# resets.
set_max_fanout 20 [current_design]
