# ============================================================================
# flat_power.tcl : power of the flat final netlists over one window
# ============================================================================

if {[catch {

# Libraries of the typical corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Netlists
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design zrop

set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach bank $banks {
  set cell [get_cells $bank]
  if {[get_property $cell ref_name] ne "zrop_bank" || [get_property $cell is_hierarchical] ne "1"} {
    error "$bank is not linked to the bank netlist"
  }
}

# Parasitics of the final extraction
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}
report_parasitic_annotation -report_unannotated > $::env(RESULT_DIR)/parasitics.txt

# Constraints
# The routed design has its clock tree, so the clocks are propagated.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Simulated activity of every net
# Densities are given in toggles a ns.
set_cmd_units -time ns
set activity [dict create]
set file [open $::env(ACTIVITY_FILE)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] net density duty known
  dict set activity $net [list $density $duty $known]
}
close $file

set groups [dict create]
set missing 0
set unknown 0
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set net [get_full_name [$pin net]]
    if {![dict exists $activity $net]} {
      incr missing
    } elseif {[lindex [dict get $activity $net] 2] == 0.0} {
      incr unknown
    } else {
      dict lappend groups $net $pin
    }
  }
}
dict for {net pins} $groups {
  lassign [dict get $activity $net] density duty
  set_power_activity -pins $pins -density $density -duty $duty
}
foreach port [all_inputs -no_clocks] {
  set net [get_full_name $port]
  if {[dict exists $activity $net] && [lindex [dict get $activity $net] 2] > 0.0} {
    lassign [dict get $activity $net] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

# Power by group
report_power -digits 6 > $::env(RESULT_DIR)/power.txt

# Power by instance, and the activity that each pin was given
# A clock tree pin keeps the clock of the constraints whatever was set, so
# it counts as simulated where that clock equals the simulated net.
set table [open $::env(RESULT_DIR)/instances.tsv w]
set left [open $::env(RESULT_DIR)/unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set simulated 0
set matched 0
set differs 0
set others 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    error "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
  }
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    lassign [get_property $pin activity] density duty origin
    set net [get_full_name [$pin net]]
    if {$origin eq "user"} {
      incr simulated
    } elseif {$origin eq "clock" && [dict exists $activity $net]} {
      lassign [dict get $activity $net] wanted wanted_duty
      set wanted [expr {$wanted * 1e9}]
      if {abs($density - $wanted) <= 0.01 * $wanted && abs($duty - $wanted_duty) <= 0.01} {
        incr matched
      } else {
        incr differs
        puts $left "[get_full_name $pin] clock $density $duty simulated $wanted $wanted_duty"
      }
    } else {
      incr others
      puts $left "[get_full_name $pin] $origin"
    }
  }
}
close $table
close $left
puts "FLAT_POWER pins $pins simulated $simulated clock_matched $matched clock_differs $differs unannotated $others nets_missing $missing nets_unknown $unknown"

} message]} {
  puts "FLAT_POWER error: $message"
  exit 1
}
puts "FLAT_POWER done"
