# =============================================================================
# layout_image.tcl : small picture of a placed database
# =============================================================================

read_db $::env(STAGE_IN)

# Cells, macros and pins only, since the grid would cover them
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.25 {*}$hidden $::env(STAGE_OUT)
