# ============================================================================
# domains.tcl : logic cells, their clock domains and their spares in reach
# ============================================================================

# Sourced by the spare stage and by the reach check after repair, with
# ::block and ::dbu set.

proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Logic cells and their clock domains
# ----------------------------------------------------------------------------
# Registers are the cells with a CLK input, and macros. A register's domain
# is its clock's port, traced back through clock gates and buffers. Every
# other cell takes the domains of the register data inputs and output ports
# that it reaches. Scan inputs, scan enables and asynchronous sets and resets
# are not data, so the scan enable tree and the raw reset nets, which reach
# registers of both clocks, take no domain from them. A cell that reaches
# none is on clk.
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set clock [$master findMTerm CLK]
  return [expr {$clock ne "NULL" && [$clock getIoType] eq "INPUT"}]
}

proc clock_domain {iterm} {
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
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_physical {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
                || [string match spare_* [$inst getName]]}]
}

# Marks the cells behind NET with DOMAIN, back to registers and ports.
proc mark_cone {net domain} {
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[info exists ::spare_seen($inst,$domain)] || [is_register $inst] || [is_physical $inst]} {
        continue
      }
      set ::spare_seen($inst,$domain) 1
      dict lappend ::domains_of $inst $domain
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
}

# Sets ::logic_cells, every cell but blocks, taps, fillers, decaps and
# spares in the block's order, and ::domains_of, their domains. CALLER
# names the stage in the log line.
proc find_logic_domains {spare_domains caller} {
  array unset ::spare_seen
  set ::logic_cells {}
  set ::domains_of [dict create]
  foreach inst [$::block getInsts] {
    if {[is_physical $inst]} {
      continue
    }
    lappend ::logic_cells $inst
  }

  if {[llength $spare_domains] == 1} {
    foreach inst $::logic_cells {
      dict set ::domains_of $inst $spare_domains
    }
  } else {
    foreach inst [$::block getInsts] {
      if {![is_register $inst] || [is_physical $inst] && ![[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set domain clk
      } else {
        set domain [clock_domain [$inst findITerm CLK]]
        if {$domain ni $spare_domains} {
          error "spares: [$inst getName] is clocked from '$domain'"
        }
        dict lappend ::domains_of $inst $domain
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] ni {CLK SE SI SETN RESETN} && [$input getNet] ne "NULL"} {
          mark_cone [$input getNet] $domain
        }
      }
    }
    foreach port [$::block getBTerms] {
      if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
        continue
      }
      set domain [expr {[regexp {^(apb_|scan_out\[8\])} [$port getName]] ? "pclk" : "clk"}]
      mark_cone [$port getNet] $domain
    }
    set unreached 0
    foreach inst $::logic_cells {
      if {![dict exists $::domains_of $inst]} {
        dict set ::domains_of $inst clk
        incr unreached
      }
    }
    puts "$caller: $unreached logic cells reach no register or port and count as clk"
  }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
proc module_reach {x y cells} {
  set far 0.0
  foreach place $cells {
    lassign $place cell_x cell_y
    set far [expr {max($far, hypot($cell_x - $x, $cell_y - $y))}]
  }
  return $far
}

# Returns {inst x y modules missing-domains} of each of ::logic_cells that
# has fewer than ::spare_depth modules within REACH um, or none of one of
# its domains. A module is in reach when all of its cells are; ::modules
# maps each module to its domain and cells, ::place_of each cell to its
# centre.
proc short_cells {reach} {
  array unset ::module_bins
  set grid [expr {$reach / 2.0}]
  dict for {module entry} $::modules {
    lassign $entry domain cells
    set places [lmap inst $cells {centre_um $inst}]
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set centre_x [expr {$sum_x / [llength $places]}]
    set centre_y [expr {$sum_y / [llength $places]}]
    set key "[expr {int(floor($centre_x / $grid))}],[expr {int(floor($centre_y / $grid))}]"
    lappend ::module_bins($key) [list $domain $centre_x $centre_y $places]
  }
  set short {}
  foreach inst $::logic_cells {
    lassign [dict get $::place_of $inst] x y
    set i [expr {int(floor($x / $grid))}]
    set j [expr {int(floor($y / $grid))}]
    set any 0
    set own [dict create]
    for {set di -3} {$di <= 3} {incr di} {
      for {set dj -3} {$dj <= 3} {incr dj} {
        set key "[expr {$i + $di}],[expr {$j + $dj}]"
        if {![info exists ::module_bins($key)]} {
          continue
        }
        foreach entry $::module_bins($key) {
          lassign $entry domain centre_x centre_y places
          if {hypot($centre_x - $x, $centre_y - $y) > $reach + 6.0} {
            continue
          }
          if {[module_reach $x $y $places] <= $reach} {
            incr any
            dict set own $domain 1
          }
        }
      }
    }
    set missing {}
    foreach domain [lsort -unique [dict get $::domains_of $inst]] {
      if {![dict exists $own $domain]} {
        lappend missing $domain
      }
    }
    if {$any < $::spare_depth || [llength $missing]} {
      lappend short [list $inst $x $y $any $missing]
    }
  }
  return $short
}
