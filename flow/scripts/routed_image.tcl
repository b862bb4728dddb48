# =============================================================================
# routed_image.tcl : small picture of a routed database
# =============================================================================

read_db $::env(STAGE_IN)

# Signal wires, cells and macros. The supply nets and fill would cover them.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill cell false} \
  $::env(STAGE_OUT)
