# ============================================================================
# stage.tcl : router session around one layout stage
# ============================================================================

# End checks
# The session ends on the router's own checks. Before the clock tree, the
# placement stages are judged on the supply connections and, once legal, on
# the placement alone. Setup is read from the stage's reports, and pulse
# widths on an unbuilt clock net mean nothing yet.
switch [file tail $::env(STAGE_OUT)] {
  3_1_gpl.odb { check_run {clocked timed} }
  3_place.odb { check_run {placement power_grid clocked timed} }
}

source $::env(STAGE_SCRIPT)
