# ============================================================================
# global_route.tcl : top global route, timing repair and antennas
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals use M2 to M7, and the banks' abstracts leave them M7 alone over the
# banks. The notch's obstructions close every layer there. Clock trunks keep
# to M4-M6 as at the tree. Every layer but M6 loses 15% of its capacity. M6
# already gives a track in every few to the spine's straps, which the router
# counts, and any cut there left a gcell edge in the write queue one track
# over. The router lists every gcell edge over the cut capacity in the
# congestion report, and any entry there stops the stage.
set congestion $reports/5_1_grt_congestion.rpt
proc check_overflow {congestion} {
  if {[file exists $congestion] && [file size $congestion]} {
    error "global route overflows, see $congestion"
  }
}

set_routing_layers -clock M4-M6
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M6 0.0
file delete $congestion
global_route -congestion_report_file $congestion
check_overflow $congestion

# ----------------------------------------------------------------------------
# Timing repair on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

global_route -start_incremental
# Sign-off's extraction read one repeater input 10 ps over the 320 ps slew
# limit that this repair had met on the global routes, so the repair keeps
# a margin.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10

# The margins of the tree stage are kept here, the west inputs' among them.
set ::west_hold_margin 40
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 20
unset ::west_hold_margin

# Raw reset paths of shift
# In shift, scan_mode passes both reset ports past their synchronizers to
# the registers, and those paths keep the bound of one core period. The
# flow's own constraints hold scan_mode at 0, so these paths are repaired
# here with scan_mode at 1. Release 2.1's first top missed them by 45.9 ps
# without it.
set_case_analysis 1 [get_ports scan_mode]
repair_timing -setup -setup_margin 20
set_case_analysis 0 [get_ports scan_mode]
global_connect

# Cells that the repairs put a little out of reach of their spares move
# into reach before legalization (flow/spares/keep_reach.tcl).
source flow/top/spare_rules.tcl
source flow/spares/keep_reach.tcl
keep_spare_reach
detailed_placement
check_placement -verbose
check_spare_reach
global_route -end_incremental
check_overflow $congestion

# Antennas
# The kit's LEF has no antenna rules, so the repair finds nothing today.
repair_antennas

# Reports
estimate_parasitics -global_routing
source flow/top/reports.tcl
source flow/top/clock_reports.tcl

save_stage
