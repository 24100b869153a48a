# ============================================================================
# floorplan.tcl : top outline, bank placement, notch, pins and taps
# ============================================================================

source flow/common/setup.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_width  396.0
set die_height 198.0

# The rows stop 1 um short of the north edge. The north pins cut the M5
# straps 0.6 um below the edge, so the rails of rows under them reached the
# grid only at the spine's ends, and the topmost VDD rail dropped 75 mV.
set north_margin 1.0
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width [expr {$die_height - $north_margin}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(ROUTING_LAYERS)

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Two pairs stand against the west and east edges, 2 um in from the edge,
# each pair 10 um apart north to south and centred in the height. The
# eastern pair is mirrored, which keeps every bank's pins facing the spine.
set edge_margin 2.0
set pair_gap    10.0
set halo        5.0

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "zrop_bank"} {
    dict set banks [$inst getName] $inst
  }
}
if {[lsort [dict keys $banks]] ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  error "expected the banks u_bank0 to u_bank3, found [dict keys $banks]"
}
set bank_master [[dict get $banks u_bank0] getMaster]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

set south_y [expr {($die_height - 2 * $bank_height - $pair_gap) / 2.0}]
set north_y [expr {$south_y + $bank_height + $pair_gap}]
set west_x  $edge_margin
set east_x  [expr {$die_width - $edge_margin - $bank_width}]
if {$south_y < 1.0} {
  error "banks of $bank_height um leave $south_y um to the south and north edges"
}

foreach {name x y orientation} [list \
    u_bank0 $west_x $north_y R0 \
    u_bank1 $west_x $south_y R0 \
    u_bank2 $east_x $north_y MY \
    u_bank3 $east_x $south_y MY] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [dict get $banks $name] setPlacementStatus FIRM
}

set spine_west [expr {$west_x + $bank_width + $halo}]
set spine_east [expr {$east_x - $halo}]
set spine_mid  [expr {($spine_west + $spine_east) / 2.0}]
puts [format "banks: %.3f x %.3f um, spine from %.3f to %.3f um (%.3f um wide)" \
  $bank_width $bank_height $spine_west $spine_east [expr {$spine_east - $spine_west}]]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# The blend unit takes a quarter of the width and a fifth of the height in
# the middle of the south edge. It is kept free of cells and of every wire
# and strap, the grid's included, by a placement blockage and an obstruction
# on each routing layer.
set notch_width  [expr {$die_width / 4.0}]
set notch_height [expr {$die_height / 5.0}]
set notch [list [dbu [expr {($die_width - $notch_width) / 2.0}]] 0 \
                [dbu [expr {($die_width + $notch_width) / 2.0}]] [dbu $notch_height]]

create_blockage -region [lmap value $notch {um $value}]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# The rows that reach into the notch are cut at its edges, since row
# cutting only knows macros.
lassign $notch notch_west notch_south notch_east notch_north
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $notch_north} {
    continue
  }
  lassign [$row getOrigin] x y
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set name    [$row getName]
  set sites   [$row getSiteCount]
  odb::dbRow_destroy $row
  set west_sites [expr {($notch_west - $x) / $spacing}]
  set east_first [expr {($notch_east - $x + $spacing - 1) / $spacing}]
  odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
  odb::dbRow_create $block ${name}_east $site [expr {$x + $east_first * $spacing}] $y $orient HORIZONTAL \
    [expr {$sites - $east_first}] $spacing
}
puts [format "notch: %.3f x %.3f um from x = %.3f um" $notch_width $notch_height [um [lindex $notch 0]]]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# The halo around each bank keeps its 5 um free of rows. It fills the 10 um
# channels between the banks of a pair, so they carry wires only.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# West pins
# ----------------------------------------------------------------------------
# Descriptor, status, APB and test pins sit at the mouth of the channel
# between the western banks, so their wires run along the channel into the
# spine. Each interface keeps its bits together. The slots are every second
# track on M2, M4 and M6, merged by height, with a margin of 0.5 um to the
# banks.
proc port_bits {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

proc track_slots {layer_name low high step} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set slots {}
  set k 0
  foreach y [$grid getGridY] {
    if {$y > [dbu $low] && $y < [dbu $high]} {
      if {$k % $step == 0} {
        lappend slots [list $y $layer_name]
      }
      incr k
    }
  }
  return $slots
}

# Pins are 0.24 um long and as wide as their layer's wires.
set pin_width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032}

set west_pins {}
foreach pattern {scan_en scan_mode scan_in* scan_out* pclk presetn apb_* desc_* stat_*} {
  lappend west_pins {*}[port_bits $pattern]
}
set channel_low  [expr {$south_y + $bank_height + 0.5}]
set channel_high [expr {$north_y - 0.5}]
set slots {}
foreach layer {M2 M4 M6} {
  lappend slots {*}[track_slots $layer $channel_low $channel_high 2]
}
set slots [lsort -integer -decreasing -index 0 $slots]
if {[llength $slots] < [llength $west_pins]} {
  error "[llength $west_pins] west pins for [llength $slots] slots in the channel"
}
# Spread the pins evenly over the slots.
set count [llength $west_pins]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $slots [expr {$i * [llength $slots] / $count}]] y layer
  place_pin -pin_name [lindex $west_pins $i] -layer $layer -location [list 0.12 [um $y]] \
    -pin_size [list 0.24 [dict get $pin_width $layer]]
}
puts "west pins: $count in [llength $slots] slots between $channel_low and $channel_high um"

# ----------------------------------------------------------------------------
# North pins
# ----------------------------------------------------------------------------
# clk and rst_n stand at the middle of the spine on M5. The read channels
# take the western half of the spine's stretch of the north edge and the
# write channel the eastern half, on M3 and M5 in turn, evenly spread with
# 1 um kept clear around the clock.
proc nearest_track {layer_name x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set xs [$grid getGridX]
  set best [lindex $xs 0]
  foreach track $xs {
    if {abs($track - [dbu $x]) < abs($best - [dbu $x])} {
      set best $track
    }
  }
  return [um $best]
}

proc spread_pins {pins from to} {
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [expr {$i % 2 ? "M5" : "M3"}]
    set x [nearest_track $layer [expr {$from + ($i + 0.5) * $step}]]
    place_pin -pin_name [lindex $pins $i] -layer $layer -location [list $x [expr {$::die_height - 0.12}]] \
      -pin_size [list [dict get $::pin_width $layer] 0.24]
  }
}

foreach {name offset} {clk 0.0 rst_n 0.5} {
  place_pin -pin_name $name -layer M5 -location [list [nearest_track M5 [expr {$spine_mid + $offset}]] [expr {$die_height - 0.12}]] \
    -pin_size [list [dict get $pin_width M5] 0.24]
}

set read_pins {}
foreach pattern {fab_rreq_* fab_rdat_*} {
  lappend read_pins {*}[port_bits $pattern]
}
set write_pins [port_bits fab_wr_*]
spread_pins $read_pins [expr {$spine_west + 1.0}] [expr {$spine_mid - 1.0}]
spread_pins $write_pins [expr {$spine_mid + 1.5}] [expr {$spine_east - 1.0}]
puts "north pins: [llength $read_pins] read and [llength $write_pins] write"

# Every port must now be placed.
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no pin"
  }
}

save_stage
