# ============================================================================
# final.tcl : top final database, netlist, parasitics and reports
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

set results $::env(RESULTS)

# Results
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

# Extraction
# The kit has one set of extraction rules, so both corners read one SPEF.
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics
write_spef $results/6_final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $results/6_final.spef
}

# Reports
source flow/top/notch_check.tcl
source flow/top/reports.tcl
source flow/top/clock_reports.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $results/reports/6_final_limits.txt
