# ============================================================================
# floorplan.tcl : bank outline, SRAM columns, pins and taps
# ============================================================================

source flow/common/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the cells and the macros at the starting utilization. Each
# flip-flop counts at the area of the scan twin that replaces it in the next
# stage, so that the starting utilization is that of the scan design. The
# core is never shorter than the tallest macro plus an 8 um band of rows
# above it, and that band sets the height at four merge entries. The shape
# of 126 um by 92 um applies only to a core too large for it.
set utilization $::env(UTILIZATION)
set shape       [expr {92.0 / 126.0}]
set site_width  0.054
set row_height  0.27

set db [ord::get_db]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size flavour]} {
    set master [$db findMaster "SDF${edge}x${size}_$flavour"]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set column    [tcl::mathfunc::max {*}[lmap inst $macros {um [[$inst getMaster] getHeight]}]]
set core_area [expr {$cell_area / $utilization}]
set height    [expr {max(sqrt($core_area * $shape), $column + 8.0)}]
set height    [snap $height $row_height]
set width     [snap [expr {$core_area / $height}] $site_width]
puts [format "outline: cells and macros %.1f um2, core %.3f x %.3f um at %.1f%%" $cell_area $width $height \
  [expr {100.0 * $utilization}]]

# A released outline, given as WIDTHxHEIGHT in um, replaces the derived one,
# so that a new layout drops into the hole of the release that it replaces.
if {[info exists ::env(CORE_OUTLINE)] && $::env(CORE_OUTLINE) ne ""} {
  lassign [split $::env(CORE_OUTLINE) x] width height
  puts [format "outline: released core %.3f x %.3f um, starting utilization %.2f%%" $width $height \
    [expr {100.0 * $cell_area / ($width * $height)}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(ROUTING_LAYERS)

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# The depth macros stand side by side against the west edge, mirrored so that
# their pins face east. The channel in front of each macro's pins holds the
# halo, one band of rows for the buffers on the macro's inputs and the M5
# jogs of its pin wires. The merge entries and forward select sit east of
# the stencil column with the lanes. The stencil macros are stacked in a
# third column.
# Pair p is the depth and stencil macro whose names sort p-th. place_macro
# refuses a macro outside the core or over another, which stops the stage.
set channel 4.32
set depth_macros   {}
set stencil_macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend depth_macros   $inst }
    fakeram7_256x32 { lappend stencil_macros $inst }
  }
}

set x 0.0
foreach inst $depth_macros {
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MY
  set x [snap [expr {$x + [um [[$inst getMaster] getWidth]] + $channel}] $site_width]
}
set y 0.0
foreach inst $stencil_macros {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  set y [snap [expr {$y + [um [[$inst getMaster] getHeight]]}] $row_height]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin lies on the east edge in the upper 55 um, on M4 at a pitch of
# three tracks. Each shape ends at the edge, inside the die, because
# sign-off fails a pin that reaches past it. M6 is left to the supply straps
# and pins. Request and response bits of equal index sit side by side, so a
# lane's wires to the spine run together. Mirroring the bank about its
# vertical axis keeps this order, so one order serves every copy.
set pins {}
foreach {request response bits} {req_depth rsp_depth 128 req_stencil rsp_stencil 32 req_ctrl rsp_side 16} {
  for {set i 0} {$i < $bits} {incr i} {
    lappend pins "$request\[$i\]" "$response\[$i\]"
  }
}
lappend pins clk rst_n
foreach bus {cfg_src_format cfg_dst_format cfg_resolve} {
  lappend pins "$bus\[0\]" "$bus\[1\]"
}
lappend pins scan_en
for {set i 0} {$i < 4} {incr i} {
  lappend pins "scan_in\[$i\]" "scan_out\[$i\]"
}

set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set first [lsearch -bisect -integer $tracks [expr {round(($height - 1.0) * $dbu)}]]
set k $first
foreach pin $pins {
  set y [um [lindex $tracks $k]]
  place_pin -pin_name $pin -layer M4 -location [list [expr {$width - 0.12}] $y] -pin_size {0.24 0.024}
  incr k -3
}
puts "pins: [llength $pins] on M4 from [um [lindex $tracks $first]] down to $y um"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Taps stand 25 um apart in each row, which keeps every cell within the
# kit's 30 um of one. The macros keep a halo of about 1 um free of rows.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 1.08 -halo_width_y 0.54

save_stage
