# ============================================================================
# signoff_corner.tcl : final timing of one mode at one corner
# ============================================================================

# One session times one mode at one corner, with that corner's libraries
# alone and the extracted parasitics read before the constraints, as
# sign-off times the final layout. The port budgets then take the register
# nearest that corner's mean clock arrival for their reference.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set out [open $::env(STAGE_OUT) w]
puts $out [format "%-6s %-6s %-6s %12.1f %12.1f %12.1f %12.1f" $::env(CORE_PERIOD) $::env(SIGNOFF_MODE) $::env(CORNER) \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $out
