# ============================================================================
# view_stage.tcl : router session around hand-off views and their read-back
# ============================================================================

# End checks
# The sessions that time end on their timing having run, since the
# read-back judges slack against the flow's own report. Those that only
# read views keep the router's own.
if {[file tail $::env(STAGE_SCRIPT)] in {handoff_sdc.tcl timing_view.tcl readback.tcl signoff_corner.tcl}} {
  check_run {timed}
}

# Exceptions left out of a timing model
# The model drops the top's exceptions between clk and pclk, which name -to
# (LPN-0006). They bound the crossings inside the block, so the model can
# only be tighter there.
check_run -allow {LPN-0006}

# Case analysis at a bank's pins
# The bank's timing views are written with scan_en free, so a mode that holds
# the top's scan_en also holds the bank's, which the model cannot follow
# inside (STA-3793). The model's arcs from scan_en then drop, as in the flat
# design.
check_run -allow {STA-3793}

# Constant outputs
# The five aligned low bits of fab_wr_addr are tied, so the top's timing
# views give them no arc, and the timer says so when it reads a view
# (STA-9716).
check_run -allow {STA-9716:fab_wr_addr}

source tools/stage.tcl
