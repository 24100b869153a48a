# ============================================================================
# pdn.tcl : top power grid from M1 rails to the M9 mesh
# ============================================================================

source flow/common/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails follow the rows on M1 and M2, and M5 and M6 straps cross the spine
# as in the bank. The M8 and M9 mesh covers the die, banks included, and
# the notch's obstructions cut every layer of it there. Vias above M6 need
# a cut pitch, because pdngen's default arrays there break the kit's cut
# spacing (V6 and V8).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7

# Each feed point spreads its current through M8 and M9, which have 0.4 ohm
# a square, so their straps are 2 um wide (M8's widest) every 6.4 um. Straps
# of 1.6 um every 10 um dropped 3.1% on VSS around its feed points.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------
# The banks' supply pins are their M6 straps. M7 straps over each bank join
# them to the M8 mesh.
define_pdn_grid -name bank -macro -cells {zrop_bank} -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid bank -layer M7 -width 0.544 -pitch 5.4 -offset 1.35
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid bank -layers {M7 M8}

# ----------------------------------------------------------------------------
# Notch clearance
# ----------------------------------------------------------------------------
# pdngen ends straps and rails against the notch's obstructions closer than
# the kit's spacing to them, which the router's checker counts. Wider
# obstructions therefore stand in while the grid is built and are removed
# after it: 0.05 um wider on M2, whose rails must still reach the rows
# beside the notch, and 0.2 um wider from M3 up. M1 keeps the notch's own.
set notch_box [[lindex [$block getBlockages] 0] getBBox]
set widened {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] eq "M1"} {
    continue
  }
  set margin [expr {round(([$layer getName] eq "M2" ? 0.05 : 0.2) * $dbu)}]
  lappend widened [odb::dbObstruction_create $block $layer \
    [expr {[$notch_box xMin] - $margin}] [$notch_box yMin] \
    [expr {[$notch_box xMax] + $margin}] [expr {[$notch_box yMax] + $margin}]]
}

pdngen

foreach obstruction $widened {
  odb::dbObstruction_destroy $obstruction
}

# Check
# Every supply pin of every instance must sit on its net.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The supplies enter on M9 every 50 um in both directions, VSS half a pitch
# from VDD, each point on the nearest M9 strap of its net. Points in the
# notch, which has no mesh, are dropped. Each corner of the notch gets a
# point of the dropped net instead, on the strap nearest the corner, at
# least 2 um north of the notch and 1 um from the strap's end.
#
# The lattice starts a quarter pitch in from the south-west corner, so that
# each net has four rows and eight columns on the die. Started half a pitch
# in, the VSS points of the edges fell on the die's edge and were lost, and
# VSS had no point nearer than 43 um to any edge.
set feed_pitch 50.0
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set notch [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {![llength $notch]} {
  error "the notch's blockage is missing"
}
lassign $notch notch_west notch_south notch_east notch_north

proc m9_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}] \
          [expr {[$wire yMin] / double($::dbu)}] [expr {[$wire yMax] / double($::dbu)}]]
      }
    }
  }
  return $straps
}

proc feed_point {straps x y {move_north 0}} {
  set best {}
  foreach strap $straps {
    lassign $strap strap_x low high
    if {$move_north} {
      set on_strap [expr {max($y, $low + 1.0)}]
    } else {
      set on_strap $y
    }
    if {$on_strap < $low + 1.0 || $on_strap > $high - 1.0} {
      continue
    }
    if {![llength $best] || abs($strap_x - $x) < abs([lindex $best 0] - $x)} {
      set best [list $strap_x $on_strap]
    }
  }
  if {![llength $best]} {
    error "no M9 strap reaches y = $y near x = $x"
  }
  return $best
}

set points {}
foreach {net offset} [list VDD [expr {$feed_pitch / 4.0}] VSS [expr {$feed_pitch * 3.0 / 4.0}]] {
  set straps [m9_straps $net]
  set dropped 0
  for {set x $offset} {$x < $die_width} {set x [expr {$x + $feed_pitch}]} {
    for {set y $offset} {$y < $die_height} {set y [expr {$y + $feed_pitch}]} {
      if {$x > $notch_west && $x < $notch_east && $y < $notch_north} {
        incr dropped
        continue
      }
      dict lappend points $net [feed_point $straps $x $y]
    }
  }
  if {$dropped} {
    foreach corner [list $notch_west $notch_east] {
      dict lappend points $net [feed_point $straps $corner [expr {$notch_north + 2.0}] 1]
    }
  }
  puts "feed points: [llength [dict get $points $net]] on $net, $dropped in the notch replaced"
}

# The points are written as the [power] sources of the sign-off
# configuration.
set out [open $::env(RESULTS)/reports/feed_points.toml w]
dict for {net list} $points {
  set entries [lmap point $list {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $out "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
}
close $out

save_stage
