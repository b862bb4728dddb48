# =============================================================================
# canonicalize.tcl : lane black box without parameters
# =============================================================================

# The slang frontend gives the black-boxed lane a parameter p that its RTL
# does not declare, and OpenROAD's netlist reader rejects the override, so
# every lane instance drops it.
setparam -unset p t:hdec_lane

# Register arrays become one register per word here, before generic
# synthesis can merge neighbouring words into wide ones. The merged words
# took the name of their first element, so hundreds of registers no longer
# matched the RTL's by name.
yosys proc -norom
memory_collect
memory_map
