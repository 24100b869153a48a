# ============================================================================
# readback.tcl : time a level from its hand-off views alone
# ============================================================================

set stem [file rootname $::env(STAGE_OUT)]

# Views
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Worst paths
# Timing is brought up to date first, so that its messages stay out of the
# constraint report below.
report_checks -path_delay max -format full_clock_expanded -digits 1 > ${stem}_setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 > ${stem}_hold.txt

# Constraints
# A port without a delay or an endpoint without a clock would go untimed.
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
  > ${stem}_constraints.txt
if {[file size ${stem}_constraints.txt]} {
  error "the hand-off constraints leave paths untimed, see ${stem}_constraints.txt"
}

# Summary
set out [open $::env(STAGE_OUT) w]
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    error "no $check path to report"
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $out [join [list $check [format %.2f $slack] $start $end] "\t"]
}
close $out
