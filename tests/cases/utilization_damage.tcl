# =============================================================================
# utilization_damage.tcl : lane with one SRAM taken out
# =============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    break
  }
}
