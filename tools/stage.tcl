# ============================================================================
# stage.tcl : router session around one layout stage
# ============================================================================

# End checks
# The session ends on the router's own checks. Before the clock tree, the
# placed stage is judged on legality alone: setup is read from the stage's
# reports, and pulse widths on an unbuilt clock net mean nothing yet.
switch [file tail $::env(STAGE_OUT)] {
  3_place.odb { check_run placement }
}

source $::env(STAGE_SCRIPT)
