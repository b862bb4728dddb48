# =============================================================================
# routed_image.tcl : small picture of a routed database
# =============================================================================

read_db $::env(STAGE_IN)

# Signal wires, cells and macros. The supply nets and fill would cover them.
save_image -resolution 0.3 \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(STAGE_OUT)
