# ============================================================================
# grade_paths.tcl : failing setup paths of one level
# ============================================================================

# Design, parasitics and constraints
# The flat level is loaded by the flat timing session itself, so that both
# read the two netlists and the four bank parasitics alike. The bank and the
# top alone follow the sign-off corner session, from the final netlist.
set result $::env(RESULT_DIR)
if {$::env(GRADE_LEVEL) eq "flat"} {
  source $::env(FLAT_SESSION)
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  read_spef $::env(SPEF_FILE)
  report_parasitic_annotation -report_unannotated > $result/annotation.txt

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Failing endpoints
# One path for each endpoint, its worst, with no limit on the count.
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
  -sort_by_slack -format full -fields {input_pins} -digits 2 > $result/failing.rpt

# Minimum period
# A bank timing view carries the bank's own period as a limit on its clock
# pin, which is how the top alone sees the bank's inner paths.
report_check_types -violators -min_period -digits 2 > $result/min_period.rpt

# Summary
set summary [open $result/grade_summary.txt w]
puts $summary [format "period %.2f" [get_property [get_clocks clk] period]]
puts $summary [format "wns %.4f" [worst_slack -max]]
puts $summary [format "tns %.4f" [total_negative_slack -max]]
puts $summary [format "failing %d" [sta::endpoint_violation_count max]]

# Port budget reference
# The port delays count from the register nearest the mean clock arrival.
set reference [at_mean_arrival clk]
set index [lsearch -exact $reference -reference_pin]
if {$index < 0} {
  error "the port budgets of clk have no reference register"
}
set pin [lindex $reference [expr {$index + 1}]]
set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
puts $summary [format "reference %s %.2f" [get_full_name $pin] $arrival]
puts $summary "end"
close $summary
