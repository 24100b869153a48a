# ============================================================================
# scan_stitch.tcl : four scan chains ordered by placed location
# ============================================================================

set block [ord::get_db_block]
set chains 4

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The scan flip-flops are cut by height into one band per chain, with equal
# counts. Each band is walked in an even number of strips, west and back east,
# so that every chain starts and ends next to the scan pins on the east edge.
# The bank has no synchronizer, so no chain can end on one's first stage.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < 2 * $chains} {
  error "only $count scan flip-flops for $chains chains"
}

set strip_height [expr {4.0 * [$block getDbUnitsPerMicron]}]
set orders {}
for {set c 0} {$c < $chains} {incr c} {
  set band [lrange $flops [expr {$c * $count / $chains}] [expr {($c + 1) * $count / $chains - 1}]]
  set span [expr {[lindex $band end 2] - [lindex $band 0 2]}]
  set strips [expr {max(2, 2 * round($span / (2 * $strip_height)))}]
  set order {}
  set size [llength $band]
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $band [expr {$s * $size / $strips}] [expr {($s + 1) * $size / $strips - 1}]]
    set direction [expr {$s % 2 ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer $direction -index 1 $strip] {
      lappend order [lindex $flop 0]
    }
  }
  lappend orders $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Each scan input reads the output net of the flip-flop before it, and a new
# net is made where that output drives nothing. The kit's scan flip-flop has
# only QN, so the chain inverts at every stage. The RTL ties the scan outputs
# low, and the logic that drove them is removed once it drives nothing.
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

proc remove_dead_cone {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_cone $input
  }
}

for {set c 0} {$c < $chains} {incr c} {
  set order [lindex $orders $c]
  set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set port [$block findBTerm "scan_out\[$c\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL"} {
    remove_dead_cone $tied
  }
  puts "scan chain $c: [llength $order] flip-flops"
}
