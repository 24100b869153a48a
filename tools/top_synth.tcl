# ============================================================================
# top_synth.tcl : synthesis of the top with the bank as a box
# ============================================================================

set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# Libraries
# The first library sets the units. The bank's timing view comes last, after
# the kit's macros, and stands for every bank instance.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {$::env(BANK_LIB) ne ""} {
  read_liberty $::env(BANK_LIB)
}
set_dont_use $::env(DONT_USE)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
if {$::env(BANK_LEF) ne ""} {
  read_lef $::env(BANK_LEF)
}

# Registers
# Every register keeps its name and stored polarity, so that the scan swap
# and the register checks of sign-off find it. Constant and equal registers
# stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# The bank is hardened on its own and stays an instance of its cell.
read_rtl -top $::env(TOP) -blackbox zrop_bank {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
synthesize -effort high

# Results
report_results > $results/reports/synth_results.txt
report_estimate -path_count 10 > $results/reports/synth_estimate.txt
report_cell_usage -flat > $results/reports/synth_cells.txt
write_netlist $results/1_synth.v
