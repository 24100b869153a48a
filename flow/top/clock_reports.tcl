# ============================================================================
# clock_reports.tcl : spine latency, bank insertion and port register spread
# ============================================================================

set reports $::env(RESULTS)/reports
set stage   [file rootname [file tail $::env(STAGE_OUT)]]

# Register latencies
# A register's latency is taken midway between its late and early clock
# arrival, as the port budgets take it, and kept by clock. Banks and clock
# gates are no registers here.
proc register_latencies {scene} {
  set arrivals {}
  foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 \
                        -endpoint_path_count 1 -scenes $scene] {
      if {![$path_end is_check] || [$path_end target_clk] eq "NULL"} {
        continue
      }
      set cell [get_cells -of_objects [$path_end pin]]
      set master [[ord::get_db] findMaster [get_property $cell ref_name]]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set clock [get_name [$path_end target_clk]]
      set name [get_full_name $cell]
      if {![dict exists $arrivals $clock $name $side]} {
        dict set arrivals $clock $name $side [sta::time_sta_ui [$path_end target_clk_delay]]
      }
    }
  }
  set latencies {}
  dict for {clock registers} $arrivals {
    dict for {name sides} $registers {
      if {[dict size $sides] == 2} {
        dict set latencies $clock $name [expr {([dict get $sides max] + [dict get $sides min]) / 2}]
      }
    }
  }
  return $latencies
}

# Bank insertion delay
# The timer reads the bank's own tree only inside its arcs, so the delay
# from the bank's clock pin to its registers is read from the view itself:
# the clock tree path tables of the clk pin, midway between the early and
# the late table, at the slew that the pin sees.
proc quoted_after {text key start} {
  set at [string first $key $text $start]
  if {$at < 0} {
    error "the bank's view has no $key after offset $start"
  }
  set first [expr {$at + [string length $key]}]
  return [string range $text $first [expr {[string first "\"" $text $first] - 1}]]
}

proc table_value {text type slew} {
  set at [string first "timing_type : $type;" $text]
  if {$at < 0} {
    error "the bank's view has no $type table on its clk pin"
  }
  set open [string first "cell_rise(" $text $at]
  set template [string range $text [expr {$open + 10}] [expr {[string first ")" $text $open] - 1}]]
  set delays [split [quoted_after $text "values(\"" $open] ,]
  set slews [split [quoted_after $text "index_1(\"" [string first "lu_table_template($template)" $text]] ,]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set low [lindex $slews [expr {$i - 1}]]
  set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
  set before [lindex $delays [expr {$i - 1}]]
  return [expr {$before + $share * ([lindex $delays $i] - $before)}]
}

set bank_views [dict create]
foreach {scene variable} {slow LIB_FILES fast FAST_LIB_FILES} {
  if {[info exists ::env($variable)]} {
    set view [lsearch -inline -glob $::env($variable) *zrop_bank_*.lib]
    set source [open $view]
    dict set bank_views $scene [read $source]
    close $source
  }
}

# Port registers
# Registers that an input reaches or that drive an output at the core
# clock. scan_en is timed only in shift, against the 10 ns shift clock, and
# reaches every scan flip-flop, so its paths count for none here.
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
foreach path_end [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [$path_end pin]]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [$path_end startpoint]]] 1
}

# ----------------------------------------------------------------------------
# Spread by corner and clock
# ----------------------------------------------------------------------------
# Sign-off holds the port registers within 30 ps of the mean latency of the
# spine's registers of their clock (5% of the period is the looser bound),
# at every corner. The registers inside the banks are the bank's to judge.
set out [open $reports/${stage}_clock.txt w]
puts $out [format "%-8s %-6s %9s %9s %9s %9s %9s %9s %s" corner clock registers "mean ps" "min ps" "max ps" \
  "ports" "spread" verdict]
set means {}
foreach scene [sta::scenes] {
  set name [$scene name]
  dict for {clock latencies} [register_latencies $name] {
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $name $clock $mean
    set spread 0.0
    set count 0
    dict for {register latency} $latencies {
      if {[dict exists $port_registers $register]} {
        set spread [expr {max($spread, abs($latency - $mean))}]
        incr count
      }
    }
    puts $out [format "%-8s %-6s %9d %9.1f %9.1f %9.1f %9d %9.1f %s" $name $clock [llength $values] $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count $spread \
      [expr {$spread <= 30.0 ? "within" : "over"}]]
  }
}

# ----------------------------------------------------------------------------
# Banks against the spine
# ----------------------------------------------------------------------------
# The bank's registers lie behind its clock pin by the insertion delay of its
# view. Their arrival is compared with the mean of the spine's registers.
puts $out ""
puts $out [format "%-8s %-8s %9s %9s %9s %9s %9s" corner bank "pin ps" "slew ps" "inside ps" "regs ps" "to mean"]
foreach scene [sta::scenes] {
  set name [$scene name]
  if {![dict exists $bank_views $name]} {
    continue
  }
  set text [dict get $bank_views $name]
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set pin [get_pins $bank/clk]
    set late [lindex [find_timing_paths -path_delay max -to [get_pins $bank/req_ctrl*] -scenes $name] 0]
    set early [lindex [find_timing_paths -path_delay min -to [get_pins $bank/req_ctrl*] -scenes $name] 0]
    set arrival [expr {([sta::time_sta_ui [$late target_clk_delay]] + [sta::time_sta_ui [$early target_clk_delay]]) / 2}]
    set slew [get_property $pin slew_max]
    set inside [expr {([table_value $text max_clock_tree_path $slew] + [table_value $text min_clock_tree_path $slew]) / 2}]
    set registers [expr {$arrival + $inside}]
    puts $out [format "%-8s %-8s %9.1f %9.1f %9.1f %9.1f %9.1f" $name $bank $arrival $slew $inside $registers \
      [expr {$registers - [dict get $means $name clk]}]]
  }
}
close $out

report_clock_skew -digits 1 > $reports/${stage}_skew.txt
report_clock_skew -hold -digits 1 >> $reports/${stage}_skew.txt
