# ============================================================================
# bank_views.tcl : bank abstract and timing view for one corner
# ============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BANK_DB)

# Constraints
# The view is written from the bank's own constraints less their driving
# cells, because the timing model would otherwise count the clock port's
# driver into every arc, and the top then reads hold from the bank about
# 25 ps better than flat timing does.
set source [open $::env(BANK_SDC)]
set text [read $source]
close $source
set sdc [file rootname $::env(BANK_LIB)].sdc
set out [open $sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $out $line
  }
}
close $out
read_sdc $sdc

source $::env(RC_TCL)
estimate_parasitics -placement

# Views
write_timing_model -library_name zrop_bank_$::env(CORNER) -cell_name zrop_bank $::env(BANK_LIB)
if {[info exists ::env(BANK_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(BANK_LEF)
}
