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
# trees of scan_en and of the bank buses' long nets. The nets between the
# ports and their buffers are held, because later setup repair would
# otherwise take a lone input buffer out again, and sign-off wants one at
# every port.
buffer_ports
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
estimate_parasitics -placement
repair_design

# Reports
estimate_parasitics -placement
source flow/top/reports.tcl

save_stage
