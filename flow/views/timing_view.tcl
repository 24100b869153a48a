# ============================================================================
# timing_view.tcl : timing view of the routed top at one corner
# ============================================================================

# The session loads one corner alone, because with several loaded every view
# takes the slow clock-to-output. Its constraints lack the driving cells,
# which the model would otherwise count into every arc.
set ::clock_tree_built 1
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

# Parasitics
# The kit has one set of extraction rules, so the final SPEF serves every
# corner.
read_spef $::env(SPEF_FILE)

# Timing view
write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) $::env(STAGE_OUT)
