# ============================================================================
# scan_swap.tcl : spine flip-flops to their scan twins
# ============================================================================

source flow/common/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Swap
# Each flip-flop is rebuilt as the kit's scan flip-flop of the same edge,
# size and flavour, under its own name so that sign-off pairs it with the
# RTL register. Both cells store the complement on QN, so the data path
# keeps its polarity. The scan input stays open until the chains are
# stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge size flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${size}_$flavour"]
  if {$scan_master eq "NULL"} {
    error "[$inst getName]: no scan twin SDF${edge}x${size}_$flavour"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Check
# The reset synchronizers keep the kit's flip-flop with asynchronous clear,
# which has no scan twin. scan_mode bypasses them in test, so they stay out
# of the chains. Any other flip-flop or latch left would break a chain.
set plain {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} {
    continue
  }
  if {[string match DFFASRHQN* $master] && [string match *_sync.stage* [$inst getName]]} {
    incr kept
  } else {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "flip-flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan swap: $swapped flip-flops, $kept reset synchronizer stages kept"

# ----------------------------------------------------------------------------
# Bank chains
# ----------------------------------------------------------------------------
# Top chains 0 to 3 run from scan_in through bank chain k of u_bank0 and
# then of u_bank1, and chains 4 to 7 through u_bank2 and u_bank3, with k the
# chain number modulo 4. These links need no placement, so they are made
# here, which also takes the tie off the bank scan inputs before timing. The
# spine segments follow the second bank after global placement.
set tied {}
for {set c 0} {$c < 8} {incr c} {
  set k [expr {$c % 4}]
  set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
  foreach bank [expr {$c < 4 ? {u_bank0 u_bank1} : {u_bank2 u_bank3}}] {
    set inst [$block findInst $bank]
    set input [$inst findITerm "scan_in\[$k\]"]
    if {[$input getNet] ne "NULL"} {
      lappend tied [$input getNet]
      $input disconnect
    }
    $input connect $previous
    set output [$inst findITerm "scan_out\[$k\]"]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${bank}_scan_out_$k"]
      $output connect $previous
    }
  }
}

# A tie cell left driving nothing goes.
foreach net [lsort -unique $tied] {
  if {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

save_stage
