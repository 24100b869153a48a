# ============================================================================
# scan_stitch.tcl : nine top chains through banks and spine by location
# ============================================================================

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# Each scan flip-flop's clock is traced back through the clock gates to its
# port. No chain mixes clk and pclk.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from '$port', neither clk nor pclk"
  }
  dict lappend domains $port $inst
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The bank chains are already joined in pairs. After its second bank each
# clk chain collects its spine segment. The clk flip-flops are split by x
# into a western half for chains 0 to 3 and an eastern half for chains 4 to
# 7, each half into four bands of equal count by height, and each band is
# walked from the bank's scan pin to the nearest flip-flop each time.
# Chain 8 takes the pclk flip-flops from scan_in[8].
proc walk {flops start} {
  set order {}
  set here $start
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    set k 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - [lindex $here 0]) + abs([lindex $flop 2] - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
      incr k
    }
    set flop [lindex $flops $best]
    lappend order [lindex $flop 0]
    set here [lrange $flop 1 2]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

proc located {insts} {
  return [lmap inst $insts {list $inst {*}[centre $inst]}]
}

set by_x   [lsort -integer -index 1 [located [dict get $domains clk]]]
set middle [expr {[llength $by_x] / 2}]
set west   [lrange $by_x 0 [expr {$middle - 1}]]
set east   [lrange $by_x $middle end]

set bands {}
foreach half [list $west $east] {
  set half [lsort -integer -decreasing -index 2 $half]
  set count [llength $half]
  for {set b 0} {$b < 4} {incr b} {
    lappend bands [lrange $half [expr {$b * $count / 4}] [expr {($b + 1) * $count / 4 - 1}]]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Each scan input reads the output net of the element before it, and a new
# net is made where that output drives nothing. The kit's scan flip-flop has
# only QN, so the chain inverts at every stage. The RTL ties the scan
# outputs low, and a tie cell left driving nothing is removed.
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc is_first_sync_stage {inst} {
  return [string match *_sync.stage1* [$inst getName]]
}

set tied_nets {}
for {set c 0} {$c < 9} {incr c} {
  if {$c < 8} {
    set bank [$block findInst [expr {$c < 4 ? "u_bank1" : "u_bank3"}]]
    set out [$bank findITerm "scan_out\[[expr {$c % 4}]\]"]
    set previous [$out getNet]
    set order [walk [lindex $bands $c] [pin_centre $out]]
  } else {
    set previous [[$block findBTerm "scan_in\[8\]"] getNet]
    set order [walk [located [dict get $domains pclk]] [pin_centre [$block findBTerm "scan_in\[8\]"]]]
  }

  # A chain never ends on a synchronizer's first stage, whose value may be
  # caught mid-change in capture.
  while {[is_first_sync_stage [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_out"]
  }
  set port [$block findBTerm "scan_out\[$c\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    lappend tied_nets $tied
  }
  $port connect $previous
}

foreach net [lsort -unique $tied_nets] {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Each chain is traced back from its scan output to its scan input through
# the flip-flops and banks that drive it, and the buffers that placement
# put on the links between banks. Every scan flip-flop must lie on exactly
# one chain, and no chain may mix clocks.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set seen [dict create]
for {set c 0} {$c < 9} {incr c} {
  set net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set input [[$block findBTerm "scan_in\[$c\]"] getNet]
  set count 0
  set banks 0
  set clocks {}
  while {$net ne $input} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan chain $c: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[[$inst getMaster] getName] eq "zrop_bank"} {
      regexp {\[([0-9])\]} [[$driver getMTerm] getName] -> k
      set net [[$inst findITerm "scan_in\[$k\]"] getNet]
      incr banks
      continue
    }
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $seen $inst]} {
      error "scan chain $c: [$inst getName] breaks the chain"
    }
    dict set seen $inst $c
    lappend clocks [clock_port [$inst findITerm CLK]]
    set net [[$inst findITerm SI] getNet]
    incr count
  }
  if {[llength [lsort -unique $clocks]] != 1 || $banks != ($c < 8 ? 2 : 0)} {
    error "scan chain $c: clocks [lsort -unique $clocks] and $banks bank chains"
  }
  puts "scan chain $c: $count spine flip-flops on [lindex $clocks 0][expr {$c < 8 ? { and two bank chains} : {}}]"
}
set scan_flops [llength [dict get $domains clk]]
incr scan_flops [llength [dict get $domains pclk]]
if {[dict size $seen] != $scan_flops} {
  error "the chains hold [dict size $seen] of $scan_flops scan flip-flops"
}
