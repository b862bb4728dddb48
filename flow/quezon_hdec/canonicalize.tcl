# =============================================================================
# canonicalize.tcl : lane black box without parameters
# =============================================================================

# The slang frontend gives the black-boxed lane a parameter p that its RTL
# does not declare, and OpenROAD's netlist reader rejects the override, so
# every lane instance drops it.
setparam -unset p t:hdec_lane
