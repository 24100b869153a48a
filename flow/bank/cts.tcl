# ============================================================================
# cts.tcl : clock tree, timing repair at both corners
# ============================================================================

source flow/common/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# The tree builder would balance each macro's clock gate with the registers,
# and the gate's own delay would then put the macro's clock that much behind
# the registers that write it. The gates leave the clock net here and are
# hung on the register tree once it is built.
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getName]
    regsub {u_ram$} $macro {u_clock_gate.u_icg} gate_name
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL" || $gate eq ""} {
      error "$macro: no clock gate $gate_name"
    }
    set pin [$gate findITerm CLK]
    lappend macro_gates $gate [$pin getNet]
    $pin disconnect
  }
}

# Clock tree
# Trunks are routed on M4 to M6, which the M5 estimate stands for.
set_routing_layers -clock M4-M6
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx12f_ASAP7_75t_R} \
  -max_skew 20

# ----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# ----------------------------------------------------------------------------
# Each macro's gate is clocked from the tree net that feeds its pair's data
# gate, ahead of that gate, and stands beside the net's driver. The
# registers that write the macro sit behind the data gate, so the macro's
# clock arrives with theirs and hold repair pays for the macro's own hold
# time alone. The gate drives the wire to the macro, so it takes the size
# that a buffer of that wire would.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macro_gate_cell $::env(MACRO_GATE_CELL)
set gate_master [[ord::get_db] findMaster $macro_gate_cell]
if {$gate_master eq "NULL"} {
  error "no cell $macro_gate_cell"
}
foreach {gate net} $macro_gates {
  set gate_name [$gate getName]
  regsub {u_(depth|stencil)\.u_clock_gate\.u_icg$} $gate_name {u_data_gate.u_icg} data_gate_name
  set data_gate [$block findInst $data_gate_name]
  if {$data_gate eq "NULL" || $data_gate eq ""} {
    error "$gate_name: no data gate $data_gate_name to clock it beside"
  }
  set parent [[$data_gate findITerm CLK] getNet]
  lassign [centre [[[$parent getFirstOutput] getInst] getBBox]] driver_x driver_y
  $gate swapMaster $gate_master
  $gate setLocation $driver_x $driver_y
  [$gate findITerm CLK] connect $parent
  puts "$gate_name: $macro_gate_cell clocked from [$parent getName], ahead of $data_gate_name"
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
