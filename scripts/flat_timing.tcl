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
    dict set means $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $summary [format "latency %s %.1f" $level [dict get $means $level]]
  }
}

# Time outside each bank
# The bank's constraints give every bus port a share of the period outside
# the bank, counted from the mean clock arrival at the bank's registers. In
# func at the slow corner, the time that the spine takes on the worst path
# through each bank input (the request bus, and apart from it the settings
# and the reset, which have a share of their own) is the late arrival at the
# pin's loads inside the bank less that mean, and on the worst path through each output it is the
# mean plus the period, less the setup uncertainty and the required time of
# the pin's driver inside the bank. A block pin itself carries no arrival,
# so the port buffer on the bank's own net of the pin stands for it.
if {$::clock_tree_built && $::env(SIGNOFF_MODE) eq "func" && [info exists ::env(BUS_UNCERTAINTY)]} {
  set period [get_property [get_clocks clk] period]
  puts $summary [format "period %.1f" $period]
  foreach bank $banks {
    set mean [dict get $means $bank]
    foreach {direction pattern} {inputs {req_*} fanout {cfg_* rst_n} outputs {rsp_*}} {
      set worst -1e9
      set worst_pin ""
      foreach port_pin [get_pins -quiet [lmap name $pattern {string cat $bank/ $name}]] {
        set wanted [expr {$direction eq "outputs" ? "output" : "input"}]
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port_pin]]] {
          if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $wanted} {
            continue
          }
          set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
          if {![string is double -strict $arrival] || $arrival < -1e6} {
            continue
          }
          if {$direction ne "outputs"} {
            set outside [expr {$arrival - $mean}]
          } else {
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || $slack > 1e6} {
              continue
            }
            set outside [expr {$mean + $period - $::env(BUS_UNCERTAINTY) - ($arrival + $slack)}]
          }
          if {$outside > $worst} {
            set worst $outside
            set worst_pin [get_full_name $port_pin]
          }
        }
      }
      if {$worst_pin eq ""} {
        error "no $direction of $bank were timed"
      }
      puts $summary [format "bus %s %s %.1f %s" $bank $direction $worst $worst_pin]
    }
  }
}
close $summary
