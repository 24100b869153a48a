# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source flow/common/setup.tcl

# Global placement
global_placement -timing_driven -density 0.6

# Scan chains
source flow/bank/scan_stitch.tcl

# Port buffers and electrical repair
# Every port that switches gets a buffer. Repair then also builds the buffer
# tree of scan_en, which reaches every scan flip-flop and clock gate.
buffer_ports
estimate_parasitics -placement
repair_design

save_stage
