# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source flow/common/setup.tcl

# Global placement
global_placement -timing_driven -density 0.6

# Scan chains
source flow/top/scan_stitch.tcl

# Port buffers and electrical repair
# Every port that switches gets a buffer. Repair then builds the buffer
# trees of scan_en and of the bank buses' long nets.
buffer_ports
estimate_parasitics -placement
repair_design

# Reports
estimate_parasitics -placement
source flow/top/reports.tcl

save_stage
