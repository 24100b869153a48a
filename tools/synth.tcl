# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================

set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# Libraries
# The first library sets the units, and the macros' views come last.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Registers
# Every register keeps its name and stored polarity, so that the scan swap
# and the register checks of sign-off find it. Constant and equal registers
# stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
# The inner stages guide the equivalence checker and leave the netlist as it is.
file delete -force $results/1_synth_stages
synthesize -effort high -stages $results/1_synth_stages

# Results
report_results > $results/reports/synth_results.txt
report_estimate -path_count 4 > $results/reports/synth_estimate.txt
report_cell_usage -flat > $results/reports/synth_cells.txt
write_netlist $results/1_synth.v
