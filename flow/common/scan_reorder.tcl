# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf after the tree
# ============================================================================

# Each chain keeps its flip-flops and its ends, but walks them leaf net by
# leaf net, nearest leaf first and nearest flip-flop first within a leaf.
# A link within a leaf shares all of its clock path but the last wire and
# needs no hold buffer. A link across leaves sees the spread of the
# branches and the derates on the part that they do not share.
set block [ord::get_db_block]

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc nearest_first {items here} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set k 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - [lindex $here 0]) + abs([lindex $item 2] - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
      incr k
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set here [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return $order
}

foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> chain]} {
    continue
  }

  # Segment
  # The flip-flops are traced back from the scan output's port buffer,
  # past any buffer on a link, to the scan input's port buffer or a bank's
  # scan output.
  set tail [[[scan_driver [$port getNet]] getInst] findITerm A]
  set net [$tail getNet]
  set flops {}
  set link_buffers {}
  while {1} {
    set driver [scan_driver $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV)} $master] && ![regexp {^input[0-9]+$} [$inst getName]]} {
      lappend link_buffers $inst
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set head $net
  lassign [$driver getAvgXY] found x y

  # Order
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop {*}[scan_centre $flop]]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set x_sum 0
    set y_sum 0
    foreach member $members {
      set x_sum [expr {$x_sum + [lindex $member 1]}]
      set y_sum [expr {$y_sum + [lindex $member 2]}]
    }
    lappend groups [list $leaf [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]]
  }
  set order {}
  set here [list $x $y]
  foreach leaf [nearest_first $groups $here] {
    set part [nearest_first [dict get $leaves $leaf] $here]
    lappend order {*}$part
    set here [scan_centre [lindex $part end]]
  }

  # A chain never ends on a synchronizer's first stage, whose value may be
  # caught mid-change in capture, nor on a spare, whose small fixed cell
  # would drive the scan output's wire.
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [regexp {_sync\.stage1|^spare_} [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan chain $chain holds only synchronizer first stages and spares"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Stitch
  set previous $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous

  # Buffers that served only the old links now drive nothing.
  foreach buffer $link_buffers {
    set output [[$buffer getFirstOutput] getNet]
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  puts "scan chain $chain: [llength $order] flip-flops over [dict size $leaves] leaf nets"
}
