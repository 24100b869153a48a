# ============================================================================
# keep_reach.tcl : spare reach of the cells that repair adds after the spares
# ============================================================================

# The spare stage places its modules for the logic cells of its time, each
# of them in reach at the full distance, some with little to spare. Repair
# after it adds buffers beside those cells, and a few land a little further
# from the modules than the reach. A stage that repairs after the spares
# calls keep_spare_reach before it legalizes: a logic cell short of its
# spares moves to the nearest place, within spare_move um, where it is in
# reach with spare_keep um in hand, which legalization does not take away.
# After legalization, check_spare_reach checks every logic cell at the full
# reach, and one still short stops the stage. The level's settings
# (spare_reach, spare_depth, spare_domains, spare_move, spare_keep) are set
# before this file is sourced.

source flow/spares/domains.tcl

# Clock tree cells are not logic: clock gates, and buffers and inverters
# whose input is a clock net.
proc is_clock_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return 1
  }
  if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return 0
  }
  set input [$inst findITerm A]
  return [expr {$input ne "NULL" && [clock_domain $input] in $::spare_domains}]
}

# Sets ::logic_cells, ::domains_of, ::place_of and ::modules from the block.
proc find_reach_cells {} {
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  find_logic_domains $::spare_domains reach
  set cells {}
  foreach inst $::logic_cells {
    if {![is_clock_tree_cell $inst]} {
      lappend cells $inst
    }
  }
  set ::logic_cells $cells
  set ::place_of [dict create]
  foreach inst $::logic_cells {
    dict set ::place_of $inst [centre_um $inst]
  }
  set members [dict create]
  set ::modules [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^(spare_([a-z]+)_[0-9]+)_} [$inst getName] -> module domain]} {
      dict lappend members $module $inst
      dict set domain_of $module $domain
    }
  }
  if {![dict size $members]} {
    error "reach: no spare module in the block"
  }
  dict for {module cells} $members {
    dict set ::modules $module [list [dict get $domain_of $module] $cells]
  }
}

# Whether a cell of DOMAINS at (X, Y) has its spares within REACH, from
# PLACES, a list of {domain cell-places} of the modules nearby.
proc in_reach {x y domains places reach} {
  set any 0
  set own {}
  foreach entry $places {
    lassign $entry domain cells
    if {[module_reach $x $y $cells] <= $reach} {
      incr any
      lappend own $domain
    }
  }
  if {$any < $::spare_depth} {
    return 0
  }
  foreach domain $domains {
    if {$domain ni $own} {
      return 0
    }
  }
  return 1
}

# Whether (X, Y) lies on a row, clear of blocks.
proc on_row {x y} {
  set px [expr {round($x * $::dbu)}]
  set py [expr {round($y * $::dbu)}]
  foreach box $::row_boxes {
    lassign $box x_min y_min x_max y_max
    if {$px >= $x_min && $px <= $x_max && $py >= $y_min && $py <= $y_max} {
      return 1
    }
  }
  return 0
}

proc keep_spare_reach {} {
  find_reach_cells
  set ::row_boxes {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend ::row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set short [short_cells $::spare_reach]
  set keep_reach [expr {$::spare_reach - $::spare_keep}]
  set step 0.25
  set moved 0
  foreach entry $short {
    lassign $entry inst x y
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED UNPLACED SUGGESTED}} {
      error "reach: $name is short of its spares and [$inst getPlacementStatus], so it cannot move"
    }
    set domains [lsort -unique [dict get $::domains_of $inst]]
    set places {}
    dict for {module entry} $::modules {
      lassign $entry domain cells
      set cell_places [lmap cell $cells {centre_um $cell}]
      if {[module_reach $x $y $cell_places] <= $::spare_reach + $::spare_move} {
        lappend places [list $domain $cell_places]
      }
    }
    set target ""
    for {set radius $step} {$radius <= $::spare_move + 1e-9 && $target eq ""} {set radius [expr {$radius + $step}]} {
      set count [expr {max(8, int(ceil(2 * 3.14159265 * $radius / $step)))}]
      set best Inf
      for {set k 0} {$k < $count} {incr k} {
        set angle [expr {2 * 3.14159265 * $k / $count}]
        set tx [expr {$x + $radius * cos($angle)}]
        set ty [expr {$y + $radius * sin($angle)}]
        if {![on_row $tx $ty] || ![in_reach $tx $ty $domains $places $keep_reach]} {
          continue
        }
        # Of the places on this circle, the one furthest into reach
        set far 0.0
        foreach place $places {
          set far [expr {max($far, [module_reach $tx $ty [lindex $place 1]])}]
        }
        if {$far < $best} {
          set best $far
          set target [list $tx $ty]
        }
      }
    }
    if {$target eq ""} {
      error [format "reach: %s at (%.1f, %.1f) um has no place within %.1f um in reach of its spares (%s)" \
        $name $x $y $::spare_move [join $domains +]]
    }
    lassign $target tx ty
    set box [$inst getBBox]
    set left [expr {round($tx * $::dbu - ([$box xMax] - [$box xMin]) / 2.0)}]
    set bottom [expr {round($ty * $::dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    puts [format "reach: %s (%s) moved %.2f um, from (%.1f, %.1f) to (%.1f, %.1f)" $name [join $domains +] \
      [expr {hypot($tx - $x, $ty - $y)}] $x $y $tx $ty]
    incr moved
  }
  puts "reach: $moved of [llength $::logic_cells] logic cells moved into reach of their spares"
}

proc check_spare_reach {} {
  find_reach_cells
  set short [short_cells $::spare_reach]
  foreach entry [lrange $short 0 9] {
    lassign $entry inst x y any missing
    puts [format "reach: short: %s at (%.1f, %.1f) um, %d modules in reach, none of %s" \
      [$inst getName] $x $y $any $missing]
  }
  if {[llength $short]} {
    error "reach: [llength $short] of [llength $::logic_cells] logic cells are short of their spares"
  }
  puts "reach: all [llength $::logic_cells] logic cells are in reach of their spares"
}
