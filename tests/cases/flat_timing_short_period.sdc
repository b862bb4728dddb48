# =============================================================================
# flat_timing_short_period.sdc : functional mode at half the core period
# =============================================================================

set core_period   450
set fabric_period 2000
set test_state    0
source constraints/quezon_hdec.common.sdc
