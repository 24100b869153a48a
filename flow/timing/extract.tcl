# ============================================================================
# extract.tcl : parasitics of a routed layout as sign-off extracts them
# ============================================================================

# Layout
# The session starts from the DEF and the LEFs, as sign-off does, because a
# stage database carries the wire estimates that the flow set on its layers.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Via resistances
# The technology LEF gives the cut layers none, so they take the kit's
# values, which its wire estimates give in kilohms.
set rc_file [open $::env(RC_TCL)]
set vias 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $rc_file
if {$vias == 0} {
  error "no via resistance in $::env(RC_TCL)"
}

# Extraction
# The kit has one set of rules, so the slow and the fast corner share it.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
