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

# ----------------------------------------------------------------------------
# SRAM clocks against their registers
# ----------------------------------------------------------------------------
# Each macro's clock arrival, and the mean clock arrival of the registers
# that launch its inputs and of those that capture its read data, by corner.
# Hold at the macro's inputs pays for launching registers that run ahead of
# its clock.
proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}
}

set out [open $reports/${stage}_sram_clock.txt w]
puts $out [format "%-48s %-6s %9s %9s %9s %9s %9s" macro corner "clock ps" "launch ps" "skew ps" \
  "capture ps" "skew ps"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getName]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock] ne "1"} {
      lappend inputs $pin
    }
  }
  foreach scene [sta::scenes] {
    set name [$scene name]
    # A pin's arrival is the latest over the corners, or the earliest
    set edge [expr {$name eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
    set arrivals {}
    set launch {}
    foreach path_end [find_timing_paths -to $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1 -scenes $name] {
      lappend arrivals [sta::time_sta_ui [$path_end target_clk_delay]]
      lappend launch [get_property [get_property $path_end startpoint] $edge]
    }
    set arrival [mean $arrivals]
    set capture {}
    foreach path_end [find_timing_paths -from [get_pins $macro/clk] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -scenes $name] {
      lappend capture [sta::time_sta_ui [$path_end target_clk_delay]]
    }
    puts $out [format "%-48s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f" $macro $name $arrival [mean $launch] \
      [expr {$arrival - [mean $launch]}] [mean $capture] [expr {[mean $capture] - $arrival}]]
  }
}
close $out
