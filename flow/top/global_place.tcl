# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source flow/common/setup.tcl

# Global placement
global_placement -timing_driven -routability_driven -density 0.6

# Scan chains
source flow/top/scan_stitch.tcl

# Port buffers and electrical repair
# Every port that switches gets a buffer. Repair then builds the buffer
# trees of scan_en and of the bank buses' long nets. The nets between the
# ports and their buffers are held, because later setup repair would
# otherwise take a lone input buffer out again, and sign-off wants one at
# every port. scan_mode is constant in the flow and gets no buffer, so its
# net stays free for repair.
buffer_ports
set held {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -of_objects $port]
  set pins [get_pins -of_objects $net]
  if {[llength $pins] == 1 && [string match BUF* [get_property [get_cells -of_objects $pins] ref_name]]} {
    lappend held $net
  }
}
set_dont_touch $held
estimate_parasitics -placement
repair_design

# Reports
estimate_parasitics -placement
source flow/top/reports.tcl

save_stage
