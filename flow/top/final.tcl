# ============================================================================
# final.tcl : top final database, netlist, parasitics and reports
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

set results $::env(RESULTS)

# Bank resets
# Each bank keeps 250 ps of the period for its reset input inside, and the
# spine has the rest (integration notes, 4.4), but the top's timing runs
# through the bank's view and does not divide the path. The banks' rst_n
# pins hang at the far end of the spine's reset tree, where one routed
# layout took 583.5 ps outside u_bank3 against 583. The buffers on the
# worst path to each bank's rst_n therefore take their SLVT twins, whose
# footprint and pins are the same, so the routes stand. Cells that the RTL
# names, and the clock tree, keep their masters.
estimate_parasitics -placement
set db [ord::get_db]
set block [ord::get_db_block]
set swapped {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set path_end [lindex [find_timing_paths -through [get_pins $bank/rst_n] -path_delay max] 0]
  if {$path_end eq ""} {
    error "no path through $bank/rst_n"
  }
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match clkbuf* $name] || ![regexp {^(BUF|INV)\w*_ASAP7_75t_(R|L)$} $master]} {
      continue
    }
    set twin [regsub {_(R|L)$} $master _SL]
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "$name: no SLVT twin $twin of $master"
    }
    [$block findInst $name] swapMaster $twin_master
    lappend swapped "$name $master"
  }
}
puts "bank resets: [llength $swapped] buffers swapped to their SLVT twins"
foreach item $swapped {
  puts "  $item"
}

# Results
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

# Extraction
# The kit has one set of extraction rules, so both corners read one SPEF.
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics
write_spef $results/6_final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $results/6_final.spef
}

# Reports
source flow/top/notch_check.tcl
source flow/top/reports.tcl
source flow/top/clock_reports.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $results/reports/6_final_limits.txt
