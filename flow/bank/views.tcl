# ============================================================================
# views.tcl : timing view and parasitics of the bank at one corner
# ============================================================================

# The session loads one corner alone, because with several loaded every view
# takes the slow clock-to-output. Its constraints lack the driving cells,
# which the model would otherwise count into every arc.
set ::clock_tree_built 1
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

# Parasitics
# The final extraction, which sign-off's agrees with, and not the router's
# own, which gave 7.6% more capacitance.
read_spef $::env(SPEF_FILE)

# Timing view
write_timing_model -library_name zrop_bank_$::env(CORNER) -cell_name zrop_bank $::env(STAGE_OUT)
