# ============================================================================
# leaf_arrivals.tcl : clock arrivals at the registers of chosen leaves
# ============================================================================

# dict leaf -> register -> scene -> {late early}: the rising clock edge's
# arrival at each register's clock pin, in ps, as the timer reports it.
proc clock_pin_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 2 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no rising clock arrival at $pin at $scene in: $text"
  }
  return [list $late $early]
}

proc leaf_arrivals {leaf_names} {
  set arrivals {}
  foreach leaf_name $leaf_names {
    set leaf [$::block findNet $leaf_name]
    if {$leaf eq "NULL"} {
      error "eco: no clock net $leaf_name"
    }
    foreach iterm [$leaf getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set register [[$iterm getInst] getName]
      foreach scene [sta::scenes] {
        dict set arrivals $leaf_name $register [$scene name] [clock_pin_arrival $register/CLK [$scene name]]
      }
    }
  }
  return $arrivals
}

# One line a register, then the spread of each leaf before and after. A
# register that is new has no time before.
proc report_leaf_skew {before after file} {
  set out [open $file w]
  puts $out [format "%-24s  %-6s  %-64s  %9s  %9s  %9s  %9s" leaf scene register \
    "late ps" "early ps" "was late" "was early"]
  dict for {leaf registers} $after {
    foreach scene [sta::scenes] {
      set name [$scene name]
      set spread_after {}
      set spread_before {}
      dict for {register scenes} $registers {
        lassign [dict get $scenes $name] late early
        set was_late "new"
        set was_early "new"
        if {[dict exists $before $leaf $register $name]} {
          lassign [dict get $before $leaf $register $name] was_late was_early
          lappend spread_before $was_late $was_early
          set was_late [format %.1f $was_late]
          set was_early [format %.1f $was_early]
        }
        lappend spread_after $late $early
        puts $out [format "%-24s  %-6s  %-64s  %9.1f  %9.1f  %9s  %9s" $leaf $name $register \
          $late $early $was_late $was_early]
      }
      set low_after [tcl::mathfunc::min {*}$spread_after]
      set high_after [tcl::mathfunc::max {*}$spread_after]
      set low_before [tcl::mathfunc::min {*}$spread_before]
      set high_before [tcl::mathfunc::max {*}$spread_before]
      puts $out [format "%-24s  %-6s  spread %.1f ps before, %.1f ps after, added %.1f ps" $leaf $name \
        [expr {$high_before - $low_before}] [expr {$high_after - $low_after}] \
        [expr {($high_after - $low_after) - ($high_before - $low_before)}]]
    }
  }
  close $out
}
