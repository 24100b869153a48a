# ============================================================================
# queries.tcl : ECO lookups by name that stop on a wrong name
# ============================================================================

# Every query stops the stage when what it looks for is missing, has another
# kind of cell than expected, or is not unique, so that nothing is saved
# from a script that names the wrong object.
proc instance_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_on {inst pin} {
  set net [[pin_of $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco: [$inst getName] is $master, not $pattern"
  }
  return $inst
}

# The single load of a net on pins of one name, such as the next scan input.
proc load_on {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "eco: net [$net getName] has [llength $found] loads on $pin pins, not one"
  }
  return [lindex $found 0]
}

# The net that an input port's buffer drives.
proc buffered_port {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "eco: port $port has [llength $loads] loads, not one buffer"
  }
  set buffer [expect_master [[lindex $loads 0] getInst] BUF*]
  return [net_on $buffer Y]
}

# ----------------------------------------------------------------------------
# Added cells and nets
# ----------------------------------------------------------------------------
# A new cell starts on the cell that it joins and is noted in ::added for
# the placement and routing procs.
set ::added {}
set ::rewired {}
set ::used_spares {}

proc add_cell {master name near connections} {
  set master_cell [$::db findMaster $master]
  if {$master_cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $master_cell $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  foreach {pin net} $connections {
    [pin_of $inst $pin] connect $net
  }
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Spare cells are named spare_MODULE_KIND_K, and their tie cells
# spare_MODULE_tiehi and spare_MODULE_tielo. A spare gate is unused while
# its output is on no net, and a spare flip-flop while its D input is on
# its module's tie net.
set spare_kinds {inv nand2 nor2 aoi21 oai21 aoi22 xor2 buf dff}

proc spare_unused {inst kind} {
  if {$kind eq "dff"} {
    set net [[pin_of $inst D] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [string match spare_*_tielo [[$iterm getInst] getName]]
      }
    }
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The nearest unused spare of a kind to a cell, of one clock domain or one
# module (such as clk or clk_14) if one is named, and its distance in um
# between the cells' centres.
proc spare_near {near kind {domain *}} {
  set dbu [$::block getDbUnitsPerMicron]
  set box [$near getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best ""
  set best_distance Inf
  foreach inst [$::block getInsts] {
    if {![string match "spare_${domain}_*${kind}_*" [$inst getName]] || ![spare_unused $inst $kind]} {
      continue
    }
    set other [$inst getBBox]
    set distance [expr {hypot(([$other xMin] + [$other xMax]) / 2.0 - $x, ([$other yMin] + [$other yMax]) / 2.0 - $y) / $dbu}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no unused spare $kind of domain $domain"
  }
  return [list $best $best_distance]
}

# use_spare takes the nearest unused spare of a kind and domain to a cell
# and joins it to the change: each named input leaves its tie net for the
# given net, and a named output drives the given net. The spare, its tie
# net and the spares already on the given net are freed from dont_touch
# while they are rewired. A flip-flop keeps its
# clock, scan enable and chain, and only D and new loads on QN change. The
# spare is noted in ::added for the routing procs.
proc use_spare {near kind domain connections {role ""}} {
  lassign [spare_near $near $kind $domain] spare distance
  foreach {pin net} $connections {
    set iterm [pin_of $spare $pin]
    set tie [$iterm getNet]
    $spare setDoNotTouch 0
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $iterm disconnect
      if {[string match spare_* [$tie getName]]} {
        $tie setDoNotTouch 1
      }
    }
    set held {}
    foreach other [$net getITerms] {
      if {[[$other getInst] isDoNotTouch]} {
        lappend held [$other getInst]
        [$other getInst] setDoNotTouch 0
      }
    }
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    lappend ::rewired $net $tie
    $net setDoNotTouch $held_net
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    $spare setDoNotTouch 1
  }
  lappend ::added $spare
  lappend ::used_spares [list $spare $distance [$near getName] $role]
  return $spare
}

# The module of a domain nearest to a cell that still holds the unused
# spares that NEEDS lists (kind and count), as DOMAIN_NN. The distance is
# taken to the module's unused flip-flop or, without one, to its first
# unused spare of the kinds needed.
proc spare_module_near {near domain needs} {
  set dbu [$::block getDbUnitsPerMicron]
  set box [$near getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  array set free {}
  array set anchor {}
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_(${domain}_\\d\\d)_(\\w+)_\\d+\$" [$inst getName] -> module kind]} {
      continue
    }
    if {![dict exists $needs $kind] || ![spare_unused $inst $kind]} {
      continue
    }
    incr free($module,$kind)
    if {![info exists anchor($module)] || $kind eq "dff"} {
      set anchor($module) $inst
    }
  }
  set best ""
  set best_distance Inf
  foreach module [array names anchor] {
    set enough 1
    dict for {kind count} $needs {
      if {![info exists free($module,$kind)] || $free($module,$kind) < $count} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    set other [$anchor($module) getBBox]
    set distance [expr {hypot(([$other xMin] + [$other xMax]) / 2.0 - $x, ([$other yMin] + [$other yMax]) / 2.0 - $y) / $dbu}]
    if {$distance < $best_distance} {
      set best $module
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no $domain module holds the unused spares $needs"
  }
  return $best
}

# The first cell before a net that is not a buffer or an inverter pair's
# buffer, through any number of buffers.
proc source_through_buffers {net} {
  set inst [driver_of $net]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set inst [driver_of [net_on $inst A]]
  }
  return $inst
}

# move_pin connects a cell's pin to another net, as use_spare does for a
# spare, with dont_touch held off while it is rewired.
proc move_pin {inst pin net} {
  set iterm [pin_of $inst $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach touched [list $old $net] {
    if {$touched ne "NULL"} {
      set was($touched) [$touched isDoNotTouch]
      $touched setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::rewired $old $net
  foreach touched [array names was] {
    $touched setDoNotTouch $was($touched)
  }
  $inst setDoNotTouch $held
}
