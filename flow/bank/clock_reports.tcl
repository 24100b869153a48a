# ============================================================================
# clock_reports.tcl : clock latency, skew and port register spread
# ============================================================================

set reports $::env(RESULTS)/reports
set stage   [file rootname [file tail $::env(STAGE_OUT)]]

# Register latencies
# A register's latency is taken midway between its late and early clock
# arrival, as the port budgets take it. Macros and clock gates are no
# registers here.
proc register_latencies {scene} {
  set arrivals {}
  foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 \
                        -endpoint_path_count 1 -scenes $scene] {
      if {![$path_end is_check]} {
        continue
      }
      set cell [get_cells -of_objects [$path_end pin]]
      set master [[ord::get_db] findMaster [get_property $cell ref_name]]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set name [get_full_name $cell]
      if {![dict exists $arrivals $name $side]} {
        dict set arrivals $name $side [sta::time_sta_ui [$path_end target_clk_delay]]
      }
    }
  }
  set latencies {}
  dict for {name sides} $arrivals {
    if {[dict size $sides] == 2} {
      dict set latencies $name [expr {([dict get $sides max] + [dict get $sides min]) / 2}]
    }
  }
  return $latencies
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
# Spread by corner
# ----------------------------------------------------------------------------
# Sign-off holds the port registers within 30 ps of the mean latency of all
# registers (5% of the period is the looser bound), at every corner.
set out [open $reports/${stage}_clock.txt w]
puts $out [format "%-8s %9s %9s %9s %9s %9s %9s %s" corner registers "mean ps" "min ps" "max ps" \
  "ports" "spread" verdict]
foreach scene [sta::scenes] {
  set name [$scene name]
  set latencies [register_latencies $name]
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread 0.0
  set count 0
  dict for {register latency} $latencies {
    if {[dict exists $port_registers $register]} {
      set spread [expr {max($spread, abs($latency - $mean))}]
      incr count
    }
  }
  puts $out [format "%-8s %9d %9.1f %9.1f %9.1f %9d %9.1f %s" $name [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count $spread \
    [expr {$spread <= 30.0 ? "within" : "over"}]]
}
close $out

report_clock_skew -digits 1 > $reports/${stage}_skew.txt
report_clock_skew -hold -digits 1 >> $reports/${stage}_skew.txt
