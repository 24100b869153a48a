# ============================================================================
# detail_place.tcl : timing repair and legal placement
# ============================================================================

source flow/common/setup.tcl

# Setup repair
# Repair works on the placed parasitics estimate, ahead of legalization.
estimate_parasitics -placement
repair_timing -setup

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
source flow/top/reports.tcl

save_stage
