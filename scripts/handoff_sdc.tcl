# ============================================================================
# handoff_sdc.tcl : a level's constraints as the timer reads them
# ============================================================================

# The routed layout is opened in OpenROAD from its DEF with one corner,
# CORNER_NAME, as the final timing opens it, so that the constraints choose
# the reference registers that it chooses.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# The parasitics come first, because the constraints pick each reference
# register by the clock arrivals as they stand when they are read.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Constraints in plain SDC
write_sdc -digits 4 $::env(STAGE_OUT)

# Reference registers
# Each delay given against a reference pin is resolved later from that
# pin's clock arrival, early and late, at every corner.
# The fast session also gives the arrivals of the slow session's registers,
# for the delays that hold at both corners.
set pins {}
foreach file [concat $::env(STAGE_OUT) [expr {[info exists ::env(OTHER_RAW)] ? $::env(OTHER_RAW) : ""}]] {
  set source [open $file]
  lappend pins {*}[regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $source]]
  close $source
}
set pins [lsort -unique $pins]

set out [open $::env(ARRIVALS) w]
puts $out [join {pin clock corner early late} "\t"]
foreach option $pins {
  regexp {\{([^\}]+)\}} $option -> name
  set corner $::env(CORNER_NAME)
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $name]]
  set found [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
  if {[llength $found] != 4} {
    error "no single rising clock arrival at $name at $corner: $text"
  }
  lassign $found -> clock early late
  puts $out [join [list $name $clock $corner $early $late] "\t"]
}
close $out

# Ports, so that whole buses can be named by a pattern
set out [open $::env(PORTS) w]
foreach port [get_ports *] {
  puts $out [get_full_name $port]
}
close $out
puts "handoff: [llength $pins] reference registers"
