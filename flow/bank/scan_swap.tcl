# ============================================================================
# scan_swap.tcl : replace every flip-flop by its scan twin
# ============================================================================

source flow/common/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Cell figures
# Standard cells without taps and macros, counted before and after the swap.
proc cell_figures {block} {
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [list $count [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]]
}
set before [cell_figures $block]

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
# A flip-flop or latch of any other kind would break a chain, so none may
# remain. The clock gates' latches are the only storage left out.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "flip-flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan swap: $swapped flip-flops"

# Cell count
set after [cell_figures $block]
set out [open $::env(RESULTS)/reports/cell_count.txt w]
puts $out [format "%-24s %8s %12s" netlist cells "area um2"]
puts $out [format "%-24s %8d %12.1f" "without scan" {*}$before]
puts $out [format "%-24s %8d %12.1f" "with scan flip-flops" {*}$after]
close $out

save_stage
