# ============================================================================
# detail_route.tcl : top detailed route, filler cells and notch check
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Filler cells
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. Each gap takes the flavour of its neighbours.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Notch
source flow/top/notch_check.tcl

save_stage
