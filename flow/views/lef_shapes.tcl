# ============================================================================
# lef_shapes.tcl : pins and obstructions of the hand-off abstracts
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# One line a shape, in database units, for every block that the files hold
set db  [ord::get_db]
set out [open $::env(STAGE_OUT) w]
puts $out [join {kind macro name layer type xmin ymin xmax ymax} "\t"]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    set macro [$master getName]
    puts $out [join [list size $macro - - - 0 0 [$master getWidth] [$master getHeight]] "\t"]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          puts $out [join [list pin $macro [$mterm getName] [$layer getName] [$layer getType] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      puts $out [join [list obs $macro - [$layer getName] [$layer getType] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    }
  }
}
puts $out [join [list dbu - - - - [[$db getTech] getDbUnitsPerMicron] 0 0 0] "\t"]
close $out
