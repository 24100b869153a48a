# ============================================================================
# cts.tcl : clock tree, timing repair at both corners
# ============================================================================

source flow/common/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, and hold repair would then pay for the gap. Their
# clock pins leave the clock net here and are hung on the register tree once
# it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# Clock tree
# Trunks are routed on M4 to M6, which the M5 estimate stands for.
set_routing_layers -clock M4-M6
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx12f_ASAP7_75t_R} \
  -max_skew 20

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------
# Each macro gets a buffer of its own on the net one level above the leaves
# whose driver is nearest, among the nets that its clock net reaches through
# tree buffers alone, so that it never lands behind a clock gate. The buffer
# stands beside that driver and takes the long wire to the macro, which
# would otherwise make every register of a leaf net late.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc leaf_parents {root} {
  set parents {}
  set level [list $root]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst getFirstOutput] getNet]
        if {[drives_registers $output]} {
          dict set parents $net 1
        }
        lappend next $output
      }
    }
    set level $next
  }
  return [dict keys $parents]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [$block getDbUnitsPerMicron]
foreach {pin net} $macro_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set nearest inf
  foreach parent [leaf_parents $net] {
    lassign [centre [[[$parent getFirstOutput] getInst] getBBox]] driver_x driver_y
    set gap [expr {hypot($x - $driver_x, $y - $driver_y)}]
    if {$gap < $nearest} {
      lassign [list $parent $gap $driver_x $driver_y] best nearest best_x best_y
    }
  }
  if {$best eq ""} {
    error "[[$pin getInst] getName]: no tree net of [$net getName] to hang its clock on"
  }
  $pin connect $best
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins "[[$pin getInst] getName]/clk"] \
    -location [list [expr {double($best_x) / $dbu}] [expr {double($best_y) / $dbu}]] \
    -buffer_name macro_clock -net_name macro_clock
  puts [format "%s: clock from %s, %.1f um away" [[$pin getInst] getName] [$best getName] [expr {$nearest / $dbu}]]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The port budgets take the mean clock arrival of the registers for their
# reference once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold is repaired with 10 ps in hand at both corners, since flat timing of
# the top reads hold inside the bank a few ps worse than the bank alone.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
source flow/bank/reports.tcl
source flow/bank/clock_reports.tcl

save_stage
