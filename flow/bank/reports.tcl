# ============================================================================
# reports.tcl : placed timing, area, cell counts and scan figures
# ============================================================================

set reports $::env(RESULTS)/reports
set stage   [file rootname [file tail $::env(STAGE_OUT)]]
set block   [ord::get_db_block]

# Timing by corner
set out [open $reports/${stage}_corners.txt w]
puts $out [format "%-8s %12s %12s %12s %12s" corner "setup ps" "setup tns" "hold ps" "hold tns"]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $out [format "%-8s %12.1f %12.1f %12.1f %12.1f" $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
    [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
close $out

# Worst setup paths
report_worst_slack -max -digits 1 > $reports/${stage}_timing.txt
report_tns -digits 1 >> $reports/${stage}_timing.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $reports/${stage}_timing.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $reports/${stage}_timing.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $reports/${stage}_timing.txt

# Worst paths
# Levels count the cells between the start and end registers or ports.
set out [open $reports/${stage}_paths.txt w]
puts $out [format "%-56s %-56s %6s %8s" start end levels "slack ps"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set cells {}
  foreach pin [[$path_end path] pins] {
    lappend cells {*}[get_full_name [get_cells -quiet -of_objects $pin]]
  }
  set start [$path_end startpoint]
  set end   [$path_end endpoint]
  set ends  [llength [concat [get_cells -quiet -of_objects $start] [get_cells -quiet -of_objects $end]]]
  puts $out [format "%-56s %-56s %6d %8.1f" [get_full_name $start] [get_full_name $end] \
    [expr {[llength [lsort -unique $cells]] - $ends}] [sta::time_sta_ui [$path_end slack]]]
}
close $out

# Constraints
# An endpoint without a clock or a port without a delay would go untimed.
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
  > $reports/${stage}_constraints.txt
if {[file size $reports/${stage}_constraints.txt]} {
  error "constraints leave paths untimed, see $reports/${stage}_constraints.txt"
}

# Cells and area
# Fillers are counted apart and left out of the area.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
set counts [dict create cells 0 scan 0 macros 0 taps 0 fillers 0 slvt 0 lvt 0 rvt 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name]} {
    dict incr counts fillers
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    switch -glob $name {
      *_SL { dict incr counts slvt }
      *_L  { dict incr counts lvt }
      *_R  { dict incr counts rvt }
    }
    if {[string match SDF* $name]} {
      dict incr counts scan
    }
  }
}
set out [open $reports/${stage}_area.txt w]
puts $out [format "%-28s %10.1f um2" "core area" $core_area]
puts $out [format "%-28s %10.1f um2" "cells, taps and macros" $area]
puts $out [format "%-28s %10.1f %%" "utilization" [expr {100.0 * $area / $core_area}]]
dict for {kind number} $counts {
  puts $out [format "%-28s %10d" $kind $number]
}
puts $out [format "%-28s %10.1f %%" "SLVT share of cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# Scan enable tree
# The buffers and inverters that scan_en passes on its way to the scan
# flip-flops and clock gates, level by level from the port.
set buffers 0
set depth 0
set widest 0
set level [list [[$block findBTerm scan_en] getNet]]
while {[llength $level]} {
  set next {}
  foreach net $level {
    set loads [lsearch -all -inline -not [lmap term [$net getITerms] {
      expr {[$term isInputSignal] ? $term : ""}
    }] {}]
    set widest [expr {max($widest, [llength $loads])}]
    foreach term $loads {
      set inst [$term getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst getFirstOutput] getNet]
      }
    }
  }
  if {[llength $next]} {
    incr depth
  }
  set level $next
}
puts $out [format "%-28s %10d" "scan_en tree buffers" $buffers]
puts $out [format "%-28s %10d" "scan_en tree levels" $depth]
puts $out [format "%-28s %10d" "scan_en largest fanout" $widest]
close $out
