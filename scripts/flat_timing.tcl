# ============================================================================
# flat_timing.tcl : one mode and corner of flat timing
# ============================================================================

# Libraries
# Only the corner's own libraries are read. The bank links to its netlist,
# never to its timing view, so that its paths are timed cell by cell.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Netlists
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design zrop

set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach bank $banks {
  set cell [get_cells $bank]
  if {[get_property $cell ref_name] ne "zrop_bank" || [get_property $cell is_hierarchical] ne "1"} {
    error "$bank is not linked to the bank netlist"
  }
}

# Parasitics
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}
report_parasitic_annotation -report_unannotated > $::env(RESULT_DIR)/annotation.txt

# Constraints
# A routed top has its clock tree, so the clocks are propagated and the
# port budgets count from the mean arrival at the registers. A placed top
# has none, and its clocks stay ideal.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Reports
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(RESULT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(RESULT_DIR)/hold.rpt
check_setup -verbose > $::env(RESULT_DIR)/check_setup.txt

# Summary
# One line of the form: check WNS TNS startpoint endpoint, in ps.
set summary [open $::env(RESULT_DIR)/summary.txt w]
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends] || $worst eq "INF"} {
    error "no $check path was timed"
  }
  set end [lindex $ends 0]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  puts $summary [format "%s %.1f %.1f %s %s" $check $worst $total $from $to]
}

# Clock latency
# The mean arrival of the clock at the registers of each bank and of the
# spine, midway between early and late.
if {$::clock_tree_built} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set level spine
    regexp {^(u_bank[0-3])/} $name -> level
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    dict lappend arrivals $level [expr {($early + $late) / 2.0}]
  }
  foreach level [concat $banks spine] {
    if {![dict exists $arrivals $level]} {
      error "no clock arrives at the registers of $level"
    }
    set times [dict get $arrivals $level]
    puts $summary [format "latency %s %.1f" $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}
close $summary
