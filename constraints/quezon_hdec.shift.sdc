# =============================================================================
# quezon_hdec.shift.sdc : scan shift mode constraints for sign-off
# =============================================================================

# Both clocks shift at 100 MHz. Scan enable and test mode are left free and
# timed from their input delays at the shift clocks, so that every SE pin and
# every clock gate's test pin is checked for the switch between shift and
# capture. The flow's bound of ten core cycles on both rests on this mode.
set core_period   10000
set fabric_period 10000
set test_state    ""
source [file join [file dirname [info script]] quezon_hdec.common.sdc]
