# ============================================================================
# spares.tcl : spine spare modules, fixed ahead of the clock tree
# ============================================================================

source flow/common/setup.tcl

# Reach and module
source flow/top/spare_rules.tcl
source flow/spares/spares.tcl

# Reports
estimate_parasitics -placement
source flow/top/reports.tcl

save_stage
