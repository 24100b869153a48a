# ============================================================================
# notch_check.tcl : no cell, wire or via inside the notch
# ============================================================================

set block [ord::get_db_block]

set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "expected the notch as the only placement blockage, found [llength $blockages]"
}
set notch [[lindex $blockages 0] getBBox]

# A shape that only touches the notch's edge is outside.
proc in_notch {box} {
  expr {[$box xMax] > [$::notch xMin] && [$box xMin] < [$::notch xMax] &&
        [$box yMax] > [$::notch yMin] && [$box yMin] < [$::notch yMax]}
}

set found {}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    lappend found "cell [$inst getName]"
  }
}

# Signal and clock wires, skipping nets whose wire lies clear of the notch
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || ![in_notch [$wire getBBox]]} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[in_notch $shape]} {
      lappend found "wire of [$net getName] at ([$shape xMin], [$shape yMin])"
      break
    }
  }
}

# Supply wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} {
        lappend found "supply wire of [$net getName] at ([$box xMin], [$box yMin])"
      }
    }
  }
}

if {[llength $found]} {
  error "[llength $found] objects in the notch, the first: [join [lrange $found 0 9] {; }]"
}
puts "notch: free of cells, wires and vias"
