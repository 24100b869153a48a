# ============================================================================
# place_route.tcl : legalizing and routing the cells of an ECO
# ============================================================================

# eco_place: fillers make way, and every start cell is locked, so that the
# legalizer moves only the added cells to the free sites nearest their
# start. The start cells then take back their own status. The added cells
# are listed with their places in REPORTS/eco_cells.txt.
proc eco_place {reports} {
  remove_fillers
  set held {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $::added {
    set_dont_touch [$inst getName]
  }

  set dbu [$::block getDbUnitsPerMicron]
  set out [open $reports/eco_cells.txt w]
  puts $out [format "%-64s  %-20s  %10s  %10s" instance cell "x um" "y um"]
  foreach inst $::added {
    lassign [$inst getLocation] x y
    puts $out [format "%-64s  %-20s  %10.3f  %10.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $out
}

# eco_route: every start net on a pin of an added cell changed its pins, so
# its wires go and it is routed again with the new nets, whose names start
# with PREFIX. The router must have been started with
# global_route -start_incremental before the edits. Fillers return after the
# detailed route, as in the flow, and a change made of spares alone names
# none, since it moved no cell. The rerouted start nets are listed in
# REPORTS/eco_nets.txt.
proc eco_route {reports prefix bottom top fillers} {
  set touched {}
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && ![string match $prefix* [$pin_net getName]] && [lsearch -exact $touched $pin_net] < 0
          && [$pin_net getSigType] ni {POWER GROUND}} {
        lappend touched $pin_net
      }
    }
  }
  set out [open $reports/eco_nets.txt w]
  foreach touched_net $touched {
    puts $out [$touched_net getName]
    set wire [$touched_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $out
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

  if {[llength $fillers]} {
    filler_placement $fillers
  }
  global_connect
  check_placement -verbose
}
