# ============================================================================
# final.tcl : final database, netlist, abstract, parasitics and reports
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

# Abstract for the top
# Every layer in use is blocked over the whole bank, so the top crosses it
# on M7 alone.
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/zrop_bank.lef

# Extraction
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# Reports
source flow/bank/reports.tcl
source flow/bank/clock_reports.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $results/reports/6_final_limits.txt
