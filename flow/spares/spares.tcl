# ============================================================================
# spares.tcl : spare modules spread over the placed logic
# ============================================================================

# The level's stage script sets, before sourcing this file:
#   spare_reach    reach in um from every logic cell to its spares
#   spare_margin   um taken off the reach while the modules are planned
#   spare_depth    modules of any domain that each logic cell needs in reach
#   spare_domains  domain names, each also the name of its clock port
#   spare_module   kind, cell and count of each member of a module
# Every logic cell also needs one module of each of its own domains.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set reports $::env(RESULTS)/reports
file mkdir $reports

set spare_bin   4.0
set spare_limit 0.02
set spare_tie_low  {inv nor2 xor2 buf dff}
set spare_tie_high {nand2 aoi21 oai21 aoi22}
set spare_flavour _ASAP7_75t_R

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

source flow/spares/domains.tcl
find_logic_domains $spare_domains spares

set place_of [dict create]
foreach inst $logic_cells {
  dict set place_of $inst [centre_um $inst]
}
set domain_count [dict create]
foreach domain $spare_domains {
  dict set domain_count $domain 0
}
dict for {inst domains} $domains_of {
  if {[dict exists $place_of $inst]} {
    foreach domain [lsort -unique $domains] {
      dict incr domain_count $domain
    }
  }
}
puts "spares: [llength $logic_cells] logic cells, by domain $domain_count"

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# The logic cells are counted in square bins. A module may go at the centre
# of the cells of any bin that holds logic. Each step puts the next module
# where it serves the most cells that are still short of a module of any
# domain or of one of their own, within the shortened reach.
proc bin_of {x y} {
  return [list [expr {int(floor($x / $::spare_bin))}] [expr {int(floor($y / $::spare_bin))}]]
}

array unset bin_total
array unset bin_domain
array unset bin_sum
foreach inst $logic_cells {
  lassign [dict get $place_of $inst] x y
  set key [join [bin_of $x $y] ,]
  if {![info exists bin_total($key)]} {
    set bin_total($key) 0
    set bin_sum($key) {0.0 0.0}
    foreach domain $spare_domains {
      set bin_domain($key,$domain) 0
    }
  }
  incr bin_total($key)
  lassign $bin_sum($key) sum_x sum_y
  set bin_sum($key) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  foreach domain [lsort -unique [dict get $domains_of $inst]] {
    incr bin_domain($key,$domain)
  }
}

# Rows of the logic's bounding box that hold no logic yet count as one clk
# cell a bin where the level asks for it (spare_rows), since the repair
# after the clock tree puts buffers on long nets there.
if {[info exists spare_rows] && $spare_rows} {
  set box_x {Inf -Inf}
  set box_y {Inf -Inf}
  dict for {inst place} $place_of {
    lassign $place x y
    set box_x [list [expr {min([lindex $box_x 0], $x)}] [expr {max([lindex $box_x 1], $x)}]]
    set box_y [list [expr {min([lindex $box_y 0], $y)}] [expr {max([lindex $box_y 1], $y)}]]
  }
  set empty 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y < [lindex $box_y 0] || $y > [lindex $box_y 1]} {
      continue
    }
    for {set x [expr {[$box xMin] / double($dbu) + $spare_bin / 2.0}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + $spare_bin}]} {
      if {$x < [lindex $box_x 0] || $x > [lindex $box_x 1]} {
        continue
      }
      set key [join [bin_of $x $y] ,]
      if {[info exists bin_total($key)]} {
        continue
      }
      set bin_total($key) 1
      set bin_sum($key) [list $x $y]
      foreach domain $spare_domains {
        set bin_domain($key,$domain) [expr {$domain eq "clk"}]
      }
      incr empty
    }
  }
  puts "spares: $empty bins of rows without logic count as one clk cell each"
}

set planning_reach [expr {$spare_reach - $spare_margin}]
set span [expr {int(ceil($planning_reach / $spare_bin))}]
set offsets {}
for {set di -$span} {$di <= $span} {incr di} {
  for {set dj -$span} {$dj <= $span} {incr dj} {
    if {hypot($di * $spare_bin, $dj * $spare_bin) <= $planning_reach} {
      lappend offsets $di $dj
    }
  }
}

array unset cover_any
array unset cover_domain
foreach key [array names bin_total] {
  set cover_any($key) 0
  foreach domain $spare_domains {
    set cover_domain($key,$domain) 0
  }
}

set keys [lsort [array names bin_total]]
foreach key $keys {
  lassign [split $key ,] i j
  set near {}
  foreach {di dj} $offsets {
    set other "[expr {$i + $di}],[expr {$j + $dj}]"
    if {[info exists bin_total($other)]} {
      lappend near $other
    }
  }
  set neighbours($key) $near
}

proc plan_score {key domain} {
  set score 0
  foreach other $::neighbours($key) {
    if {$::cover_any($other) < $::spare_depth} {
      incr score $::bin_total($other)
    }
    if {!$::cover_domain($other,$domain)} {
      incr score $::bin_domain($other,$domain)
    }
  }
  return $score
}

proc plan_cover {key domain} {
  foreach other $::neighbours($key) {
    incr ::cover_any($other)
    incr ::cover_domain($other,$domain)
  }
}

proc bin_centre {key} {
  lassign $::bin_sum($key) sum_x sum_y
  return [list [expr {$sum_x / $::bin_total($key)}] [expr {$sum_y / $::bin_total($key)}]]
}

set module_size 0
foreach {kind cell count} $spare_module {
  incr module_size $count
}
incr module_size 2
set placed_cells [llength $logic_cells]
set module_limit [expr {int(floor($spare_limit * $placed_cells / (1.0 - $spare_limit) / $module_size))}]

# Modules keep half the shortened reach apart, so that no two crowd the
# routing of one spot.
set spacing [expr {$planning_reach / 2.0}]
set planned {}
while {1} {
  set best_score 0
  foreach key $keys {
    lassign [bin_centre $key] x y
    set crowded 0
    foreach target $planned {
      if {hypot([lindex $target 1] - $x, [lindex $target 2] - $y) < $spacing} {
        set crowded 1
        break
      }
    }
    if {$crowded} {
      continue
    }
    foreach domain $spare_domains {
      set score [plan_score $key $domain]
      if {$score > $best_score} {
        set best_score $score
        set best [list $key $domain]
      }
    }
  }
  if {$best_score == 0} {
    break
  }
  lassign $best key domain
  plan_cover $key $domain
  lappend planned [list $domain {*}[bin_centre $key]]
  if {[llength $planned] > $module_limit} {
    error "spares: the plan needs more than $module_limit modules, 2% of the placed cells"
  }
}
puts "spares: [llength $planned] modules planned"

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Every row keeps the spans that placed cells take. A spare goes into the
# free span, within 8 um of height of its target, whose nearest legal place
# is nearest the target, in the row's orientation.
set site_width 0
set row_keys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key "[$box yMin],[$box xMin]"
  set row_of($key) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient]]
  set taken($key) {}
  lappend row_keys $key
  lappend rows_at([$box yMin]) $key
  set site_width [[$row getSite] getWidth]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_ys [lsort -integer [array names rows_at]]

set row_base [lindex $row_ys 0]
proc take_span {x_min x_max y_min y_max} {
  set first [expr {$::row_base + (($y_min - $::row_base) / $::row_height) * $::row_height}]
  for {set y $first} {$y < $y_max} {incr y $::row_height} {
    if {$y + $::row_height <= $y_min || ![info exists ::rows_at($y)]} {
      continue
    }
    foreach key $::rows_at($y) {
      lassign $::row_of($key) row_min row_max
      if {$x_max > $row_min && $x_min < $row_max} {
        lappend ::taken($key) [list [expr {max($x_min, $row_min)}] [expr {min($x_max, $row_max)}]]
      }
    }
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  take_span [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}
foreach key $row_keys {
  set taken($key) [lsort -integer -index 0 $taken($key)]
}

proc wider_first {a b} {
  return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}

proc place_in_free_sites {inst x y} {
  set width [[$inst getMaster] getWidth]
  set target_x [expr {$x * $::dbu}]
  set target_y [expr {$y * $::dbu}]
  set reach [expr {8.0 * $::dbu}]
  set best ""
  set best_cost Inf
  foreach row_y $::row_ys {
    set dy [expr {abs($row_y + $::row_height / 2.0 - $target_y)}]
    if {$dy > $reach || $dy >= $best_cost} {
      continue
    }
    foreach key $::rows_at($row_y) {
      lassign $::row_of($key) row_min row_max
      set start $row_min
      foreach span [concat $::taken($key) [list [list $row_max $row_max]]] {
        lassign $span span_min span_max
        if {$span_min - $start >= $width} {
          set left [expr {$target_x - $width / 2.0}]
          set left [expr {min(max($left, $start), $span_min - $width)}]
          set left [expr {$row_min + int(round(($left - $row_min) / double($::site_width))) * $::site_width}]
          if {$left < $start} {
            incr left $::site_width
          }
          if {$left + $width > $span_min} {
            incr left -$::site_width
          }
          if {$left >= $start && $left + $width <= $span_min} {
            set cost [expr {abs($left + $width / 2.0 - $target_x) + $dy}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $key $left]
            }
          }
        }
        set start [expr {max($start, $span_max)}]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site within 8 um of ([format %.1f $x], [format %.1f $y]) for [$inst getName]"
  }
  lassign $best key left
  lassign $::row_of($key) row_min row_max row_bottom row_top orient
  $inst setOrient $orient
  $inst setLocation $left $row_bottom
  $inst setPlacementStatus FIRM
  lappend ::taken($key) [list $left [expr {$left + $width}]]
  set ::taken($key) [lsort -integer -index 0 $::taken($key)]
}

# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
# A module's cells take the free sites nearest its target. Inputs are tied to the module's own tie cells, and gate
# outputs stay open. The flip-flops are clocked from their domain's root net,
# which the clock tree then buffers.
set spare_cells {}
set targets [dict create]
set module_index [dict create]
foreach domain $spare_domains {
  dict set module_index $domain 0
}

proc tie_net {name master pin} {
  set inst [odb::dbInst_create $::block [find_master $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm $pin] connect $net
  return [list $inst $net]
}

proc add_module {domain x y} {
  set number [dict get $::module_index $domain]
  dict incr ::module_index $domain
  set module [format "spare_%s_%02d" $domain $number]
  set members {}
  lassign [tie_net ${module}_tielo TIELOx1$::spare_flavour L] low_cell low
  lassign [tie_net ${module}_tiehi TIEHIx1$::spare_flavour H] high_cell high
  lappend members $low_cell $high_cell
  foreach {kind cell count} $::spare_module {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $::block [find_master $cell$::spare_flavour] ${module}_${kind}_$k]
      set level [expr {$kind in $::spare_tie_low ? $low : $high}]
      if {$kind eq "dff"} {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect [[$::block findBTerm $domain] getNet]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $level
          }
        }
      }
      lappend members $inst
    }
  }

  # Each cell takes the free sites nearest the target, largest first, so
  # that the module gathers around it and no placed cell moves.
  foreach inst [lsort -command wider_first $members] {
    place_in_free_sites $inst $x $y
  }
  lappend ::spare_cells {*}$members
  dict set ::targets $module [list $x $y]
  return $module
}

set modules [dict create]
foreach target $planned {
  lassign $target domain x y
  set first [llength $spare_cells]
  set module [add_module $domain $x $y]
  dict set modules $module [list $domain [lrange $spare_cells $first end]]
}

# One line a module, with its distance from its target
proc module_centre {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [centre_um $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

proc report_modules {file} {
  set out [open $file w]
  puts $out [format "%-16s  %-6s  %5s  %10s  %10s  %10s  %10s" module domain cells "x um" "y um" "moved um" "spread um"]
  dict for {module entry} $::modules {
    lassign $entry domain cells
    lassign [module_centre $cells] x y
    lassign [dict get $::targets $module] target_x target_y
    set spread 0.0
    foreach inst $cells {
      lassign [centre_um $inst] cell_x cell_y
      set spread [expr {max($spread, hypot($cell_x - $x, $cell_y - $y))}]
    }
    puts $out [format "%-16s  %-6s  %5d  %10.1f  %10.1f  %10.1f  %10.1f" $module $domain [llength $cells] \
      $x $y [expr {hypot($x - $target_x, $y - $target_y)}] $spread]
  }
  puts $out [format "%d modules, %d spare cells, %.2f%% of %d placed cells" [dict size $::modules] [llength $::spare_cells] \
    [expr {100.0 * [llength $::spare_cells] / ($::placed_cells + [llength $::spare_cells])}] [expr {$::placed_cells + [llength $::spare_cells]}]]
  close $out
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Each logic cell is checked against the placed modules at the full
# reach. A module is in reach when all of its cells are. A cell that falls
# short gets a module of its own domain at its place, and the new modules
# are checked again.
for {set round 0} {1} {incr round} {
  set short [short_cells $spare_reach]
  puts "spares: round $round, [dict size $modules] modules, [llength $short] logic cells short of their spares"
  if {![llength $short]} {
    break
  }
  if {$round == 4} {
    report_modules $reports/spares.txt
    foreach entry [lrange $short 0 9] {
      lassign $entry inst x y any missing
      puts [format "spares: short: %s at (%.1f, %.1f) um, %d modules in reach, none of %s" [$inst getName] $x $y $any $missing]
    }
    error "spares: [llength $short] logic cells are still short of their spares"
  }
  set added_places {}
  set first [llength $spare_cells]
  foreach entry $short {
    lassign $entry inst x y any missing
    set near 0
    foreach place $added_places {
      if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $planning_reach} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    set domain [expr {[llength $missing] ? [lindex $missing 0] : [lindex [dict get $domains_of $inst] 0]}]
    set before [llength $spare_cells]
    set module [add_module $domain $x $y]
    dict set modules $module [list $domain [lrange $spare_cells $before end]]
    lappend added_places [list $x $y]
  }
  if {[dict size $modules] > $module_limit} {
    report_modules $reports/spares.txt
    error "spares: [dict size $modules] modules are more than 2% of the placed cells"
  }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each spare flip-flop follows the nearest chain flip-flop of its domain
# whose output drives a single scan input, and takes its scan enable. The
# clock tree's scan reorder then walks it with its leaf.
set chain_flops [dict create]
foreach domain $spare_domains {
  dict set chain_flops $domain {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set scan_loads {}
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend scan_loads $iterm
    }
  }
  if {[llength $scan_loads] != 1} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {[dict exists $chain_flops $domain]} {
    dict lappend chain_flops $domain [list $inst {*}[centre_um $inst] [lindex $scan_loads 0]]
  }
}

set chain_taken [dict create]
foreach inst $spare_cells {
  if {![string match *_dff_* [$inst getName]]} {
    continue
  }
  set domain [lindex [split [$inst getName] _] 1]
  lassign [centre_um $inst] x y
  set best ""
  set best_distance Inf
  foreach entry [dict get $chain_flops $domain] {
    lassign $entry flop flop_x flop_y
    if {[dict exists $chain_taken $flop]} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no chain flip-flop of $domain for [$inst getName]"
  }
  lassign $best flop flop_x flop_y follower
  dict set chain_taken $flop 1
  set scan_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
  [$inst findITerm SI] connect [[$flop findITerm QN] getNet]
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  [$inst findITerm QN] connect $scan_net
  $follower disconnect
  $follower connect $scan_net
}
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Spares are kept from resizing, buffering and removal from here on.
foreach inst $spare_cells {
  $inst setDoNotTouch 1
  if {[string match *_tie* [$inst getName]]} {
    [[$inst getFirstOutput] getNet] setDoNotTouch 1
  }
}
report_modules $reports/spares.txt
puts "spares: [dict size $modules] modules, [llength $spare_cells] cells"
