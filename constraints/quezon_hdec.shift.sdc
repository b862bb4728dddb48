# =============================================================================
# quezon_hdec.shift.sdc : scan shift mode constraints for sign-off
# =============================================================================

# Both clocks shift at 100 MHz.
set core_period   10000
set fabric_period 10000
set test_state    1
source [file join [file dirname [info script]] quezon_hdec.common.sdc]
