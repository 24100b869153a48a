# ============================================================================
# abstract.tcl : abstract LEF of the routed top
# ============================================================================

read_db $::env(STAGE_IN)

# Every layer in use is blocked over the whole die, since the top routes
# signals on M2 to M7 and carries its mesh on M8 and M9 over the outline.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
