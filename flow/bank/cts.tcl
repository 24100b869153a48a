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
# Each macro is clocked from the tree net that feeds its pair's data gate,
# ahead of that gate, through a buffer of its own beside the net's driver.
# The registers that write the macro sit behind the gate, so the macro's
# clock arrives with theirs and hold repair pays for the macro's own hold
# time alone. A net one level above the leaves would clock it 35 to 50 ps
# late on a long wire.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [$block getDbUnitsPerMicron]
foreach {pin net} $macro_clocks {
  set macro [[$pin getInst] getName]
  regsub {u_(depth|stencil)\.u_ram$} $macro {u_data_gate.u_icg} gate_name
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || $gate eq ""} {
    error "$macro: no data gate $gate_name to clock it beside"
  }
  set parent [[$gate findITerm CLK] getNet]
  lassign [centre [[[$parent getFirstOutput] getInst] getBBox]] driver_x driver_y
  $pin connect $parent
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins "$macro/clk"] \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
    -buffer_name macro_clock -net_name macro_clock
  puts "$macro: clock from [$parent getName], ahead of $gate_name"
}

# Scan chains by clock leaf
# The spare flip-flops are kept from optimization, which also bars their
# pins from a new connection, so they are freed while the chains are walked.
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_dff_* [$inst getName]]} {
    lappend spare_flops $inst
    $inst setDoNotTouch 0
  }
}
source flow/common/scan_reorder.tcl
foreach inst $spare_flops {
  $inst setDoNotTouch 1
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
