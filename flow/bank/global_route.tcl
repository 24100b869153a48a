# ============================================================================
# global_route.tcl : global route, timing repair and antennas
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports

# Global route
# Clock trunks keep to M4-M6 as at the tree. A route that ends with
# overflow stops the stage.
set_routing_layers -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt

# ----------------------------------------------------------------------------
# Timing repair on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental

# Antennas
# The kit's LEF has no antenna rules, so the repair finds nothing today and
# check_antennas refuses to run.
repair_antennas

# Reports
estimate_parasitics -global_routing
source flow/bank/reports.tcl
source flow/bank/clock_reports.tcl

save_stage
