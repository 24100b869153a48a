# ============================================================================
# stage.tcl : router session around one layout stage
# ============================================================================

# End checks
# The session ends on the router's own checks. Before the clock tree, the
# placement stages are judged on the supply connections and, once legal, on
# the placement alone. Setup is read from the stage's reports, and pulse
# widths on an unbuilt clock net mean nothing yet.
switch [file tail $::env(STAGE_OUT)] {
  3_1_gpl.odb  { check_run {clocked timed} }
  3_2_dpl.odb  { check_run {placement power_grid clocked timed} }
  3_place.odb  { check_run {placement power_grid clocked timed} }
  4_cts.odb    { check_run {placement power_grid clocked timed} }
  5_1_grt.odb  { check_run {placement power_grid clocked timed} }
  5_route.odb  { check_run {placement power_grid routed route_violations antennas clocked timed} }
  6_final.odb  { check_run {placement power_grid routed route_violations antennas clocked timed limits} }
}

# Fast corner
# The kit's fast library of simple RVT cells is a later release, whose XOR
# and XNOR cells carry one more arc than the slow library's. The timer passes
# that arc by and times the others, which both releases share. The end
# checks time the first corner only, and the stage reports give both.
if {[info exists ::env(FAST_LIB_FILES)]} {
  check_run -allow {STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 STA-1556}
}

# Metal density
# The technology LEF gives density limits, which metal fill meets and the
# router does not. The bank has no metal fill, and sign-off checks density
# only when asked to.
check_run -allow {DRT-9890:DENSITY}

source $::env(STAGE_SCRIPT)
