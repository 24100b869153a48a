# ============================================================================
# detail_place.tcl : timing repair and legal placement
# ============================================================================

source flow/common/setup.tcl

# Setup repair
# Repair works on the placed parasitics estimate, ahead of legalization.
# The spine's rows are less than half full, so repair may spend area for
# speed and close every endpoint that it can reach.
estimate_parasitics -placement
set_opt_config -area_per_period 20 -close_reachable 1
repair_timing -setup

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
source flow/top/reports.tcl

save_stage
