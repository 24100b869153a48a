# ============================================================================
# global_route.tcl : global route, timing repair and antennas
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports

# Global route
# Clock trunks keep to M4-M6 as at the tree. M2 to M5 lose 15% of their
# capacity, in place of the kit's 25%, and M6 keeps all of it. The wires
# between the second depth macro's channel and the east half cross the
# stencil macros on M6 alone. With 5% cut there, one gcell edge over the
# stencil column stayed one track over once the spares' scan links and
# clock leaves joined those wires, while the edge still had free tracks.
# The router lists every edge over the cut capacity in the congestion
# report, and any entry there stops the stage.
set congestion $reports/5_1_grt_congestion.rpt
proc check_overflow {congestion} {
  if {[file exists $congestion] && [file size $congestion]} {
    error "global route overflows, see $congestion"
  }
}

set_routing_layers -clock M4-M6
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6 0.0
file delete $congestion
global_route -congestion_report_file $congestion
check_overflow $congestion

# ----------------------------------------------------------------------------
# Timing repair on the global routes
# ----------------------------------------------------------------------------
# The conversion cone (in_depth through the lanes to convert_depth and
# resolve_depth) holds the bank's worst paths. The setup margin of 25 ps
# makes this repair size it on the global routes, instead of leaving it
# with the sizes that the clock tree stage gave it.
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
check_overflow $congestion

# Antennas
# The kit's LEF has no antenna rules, so the repair finds nothing today and
# check_antennas refuses to run.
repair_antennas

# Reports
estimate_parasitics -global_routing
source flow/bank/reports.tcl
source flow/bank/clock_reports.tcl

save_stage
