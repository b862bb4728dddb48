# =============================================================================
# quezon_hdec.func.sdc : functional mode constraints for sign-off
# =============================================================================

set core_period   909
set fabric_period 2000
set test_state    0
source [file join [file dirname [info script]] quezon_hdec.common.sdc]
