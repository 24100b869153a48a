# ============================================================================
# lib_pins.tcl : cells and pins of the hand-off timing views
# ============================================================================

foreach file $::env(LIB_FILES) {
  read_liberty $file
}

# One line a pin, for every cell of every library read
set out [open $::env(STAGE_OUT) w]
puts $out [join {file library cell pin direction} "\t"]
foreach library [get_libs *] {
  set name [get_name $library]
  foreach cell [get_lib_cells $name/*] {
    foreach pin [get_lib_pins -of_objects $cell] {
      puts $out [join [list [get_property $library filename] $name [get_name $cell] [get_name $pin] \
        [get_property $pin direction]] "\t"]
    }
  }
}
close $out
