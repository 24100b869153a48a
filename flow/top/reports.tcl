# ============================================================================
# reports.tcl : timing, failing paths, floorplan and cell figures
# ============================================================================

set reports $::env(RESULTS)/reports
set stage   [file rootname [file tail $::env(STAGE_OUT)]]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

proc area_um2 {box} {
  return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------------------
# Timing by corner
# ----------------------------------------------------------------------------
set out [open $reports/${stage}_corners.txt w]
puts $out [format "%-8s %12s %12s %12s %12s" corner "setup ps" "setup tns" "hold ps" "hold tns"]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $out [format "%-8s %12.1f %12.1f %12.1f %12.1f" $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
    [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
close $out

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1 > $reports/${stage}_timing.txt
report_tns -digits 1 >> $reports/${stage}_timing.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $reports/${stage}_timing.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $reports/${stage}_timing.txt

# Failing paths
# One line a failing endpoint, worst first, with its start and the number
# of cells between the two, for the RTL owners to pipeline.
set out [open $reports/${stage}_failing.txt w]
puts $out [format "%-8s  %-6s  %-60s  %s" "slack ps" "cells" "start" "end"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set cells 0
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    if {![get_property [get_cells -of_objects $pin] is_sequential]} {
      incr cells
    }
  }
  puts $out [format "%8.1f  %6d  %-60s  %s" [expr {[$path_end slack] * 1e12}] $cells \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $out

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# An endpoint without a clock or a port without a delay would go untimed.
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
  > $reports/${stage}_constraints.txt
if {[file size $reports/${stage}_constraints.txt]} {
  error "constraints leave paths untimed, see $reports/${stage}_constraints.txt"
}

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------
set die_area   [area_um2 [$block getDieArea]]
set notch_area 0.0
foreach blockage [$block getBlockages] {
  set notch_area [expr {$notch_area + [area_um2 [$blockage getBBox]]}]
}

# Fillers are counted apart and left out of the area.
set counts [dict create cells 0 registers 0 scan 0 taps 0 fillers 0 slvt 0 lvt 0 rvt 0]
set cell_area  0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set banks [$inst getName] [$inst getBBox]
    continue
  }
  if {[string match FILLER* $name]} {
    dict incr counts fillers
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  switch -glob $name {
    *_SL { dict incr counts slvt }
    *_L  { dict incr counts lvt }
    *_R  { dict incr counts rvt }
  }
  if {[string match SDF* $name] || [string match DFF* $name]} {
    dict incr counts registers
  }
  if {[string match SDF* $name]} {
    dict incr counts scan
  }
}

proc gap {lower upper} {
  return [expr {([[dict get $::banks $upper] yMin] - [[dict get $::banks $lower] yMax]) / double($::dbu)}]
}

set used [expr {$cell_area + $macro_area}]
set out [open $reports/${stage}_area.txt w]
puts $out [format "%-44s %10.1f um2" "die" $die_area]
puts $out [format "%-44s %10.1f um2" "notch" $notch_area]
puts $out [format "%-44s %10.1f um2" "spine cells and taps" $cell_area]
puts $out [format "%-44s %10.1f um2" "banks" $macro_area]
puts $out [format "%-44s %10.1f %%" "utilization over the die less the notch" [expr {100.0 * $used / ($die_area - $notch_area)}]]
puts $out [format "%-44s %10.1f %%" "utilization over the bounding box" [expr {100.0 * $used / $die_area}]]
puts $out [format "%-44s %10.3f um" "channel between u_bank1 and u_bank0" [gap u_bank1 u_bank0]]
puts $out [format "%-44s %10.3f um" "channel between u_bank3 and u_bank2" [gap u_bank3 u_bank2]]
dict for {kind number} $counts {
  puts $out [format "%-44s %10d" $kind $number]
}
puts $out [format "%-44s %10.1f %%" "SLVT share of cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $out
