# ============================================================================
# cts.tcl : top clock trees and timing repair at both corners
# ============================================================================

source flow/common/setup.tcl

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The bank clock pins are sinks whose timing view carries the bank's own
# tree as insertion delay, so the builder lands them early by that much and
# the bank's registers line up with the spine's. Trunks run on M4 to M6 in
# the spine, which the M5 wire estimate stands for.
set_routing_layers -clock M4-M6
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx12f_ASAP7_75t_R} \
  -max_skew 20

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

repair_timing -setup -setup_margin 10

# Hold is repaired with 20 ps in hand. The bank's timing view reads hold at
# its pins a few ps better than flat timing of both levels does, and flat
# timing counts the port budgets from a mean that takes in the banks'
# registers, about 5 ps ahead of the spine's at SS. The west inputs take 40
# ps more, which their constraints add while the repair runs.
set ::west_hold_margin 40
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 20
unset ::west_hold_margin
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
source flow/top/reports.tcl
source flow/top/clock_reports.tcl

save_stage
