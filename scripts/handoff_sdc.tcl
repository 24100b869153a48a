# ============================================================================
# handoff_sdc.tcl : a level's constraints as the timer reads them
# ============================================================================

# The routed database is opened as the final stage opens it, both corners
# loaded, so that the constraints choose the same reference registers.
set ::clock_tree_built 1
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(SPEF_FILE)
}

# Constraints in plain SDC
write_sdc -digits 4 $::env(STAGE_OUT)

# Reference registers
# Each delay given against a reference pin is resolved later from that
# pin's clock arrival, early and late, at every corner.
set source [open $::env(STAGE_OUT)]
set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $source]]]
close $source

set out [open $::env(ARRIVALS) w]
puts $out [join {pin clock corner early late} "\t"]
foreach option $pins {
  regexp {\{([^\}]+)\}} $option -> name
  foreach scene [sta::scenes] {
    set corner [$scene name]
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $name]]
    set found [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
    if {[llength $found] != 4} {
      error "no single rising clock arrival at $name at $corner: $text"
    }
    lassign $found -> clock early late
    puts $out [join [list $name $clock $corner $early $late] "\t"]
  }
}
close $out

# Ports, so that whole buses can be named by a pattern
set out [open $::env(PORTS) w]
foreach port [get_ports *] {
  puts $out [get_full_name $port]
}
close $out
puts "handoff: [llength $pins] reference registers"
