# ============================================================================
# image.tcl : picture of the top with cells, banks and notch
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# About 1200 pixels across the die
set block [ord::get_db_block]
set ::resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / 1200.0}]

# View
# Display settings take effect only in the viewer, which runs offscreen. The
# supply mesh covers the whole die on M8 and M9 and the signal wires cover
# the spine, so both stay out of the picture with the taps and fillers.
set view {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  save_image -resolution $::resolution $::env(IMAGE)
}
gui::show $view false
