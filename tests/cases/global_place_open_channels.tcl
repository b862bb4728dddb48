# =============================================================================
# global_place_open_channels.tcl : top placement without channel blockages
# =============================================================================

foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
