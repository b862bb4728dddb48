# =============================================================================
# quezon_hdec.func.sdc : functional mode constraints for sign-off
# =============================================================================

set core_period   909
set fabric_period 2000
set test_state    0
source [file join [file dirname [info script]] quezon_hdec.common.sdc]

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------
# With scan_en at 0 the scan outputs still follow the last flop of each chain,
# which carries functional state that nothing outside reads. They are timed
# in shift mode only, where the lanes' chain ends cross the die in 10 ns.
set_false_path -to [get_ports {scan_out[*]}]
