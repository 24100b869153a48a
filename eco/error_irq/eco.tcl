# ============================================================================
# eco.tcl : error interrupt cells added to the routed top level
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(RESULTS)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Every query stops the stage when what it looks for is missing, has another
# kind of cell than expected, or is not unique.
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
# Frozen logic that the change joins
# ----------------------------------------------------------------------------
# CTRL.irq_enable: its flip-flop, and its input gate, which loads pwdata[1]
# on a write of CTRL and holds otherwise, both under the pclk reset.
set irq_enable    [instance_named {u_control.u_apb_regs.irq_enable$_SDFFE_PP0P_}]
set irq_load_gate [expect_master [driver_of [net_on $irq_enable D]] AO33x*]
set pwdata_1      [buffered_port {apb_pwdata[1]}]
if {[net_on $irq_load_gate B3] ne $pwdata_1} {
  error "eco: [$irq_load_gate getName]/B3 is not apb_pwdata\[1\]"
}
set presetn_sync  [net_on $irq_load_gate A1]
set ctrl_unwritten [net_on $irq_load_gate A2]
set ctrl_written  [net_on $irq_load_gate B2]
set pwdata_2      [buffered_port {apb_pwdata[2]}]

# Address decode of CTRL: the two halves of the nonzero address test that
# feed the write strobe's complement.
set address_gate  [expect_master [driver_of $ctrl_unwritten] OR3x*]
set address_low   [net_on $address_gate A]
set address_high  [net_on $address_gate B]

# Read strobe complement: OR of pwrite and the inverted psel.
set pwrite [buffered_port apb_pwrite]
set psel   [buffered_port apb_psel]
set read_idle {}
foreach iterm [$pwrite getITerms] {
  set gate [$iterm getInst]
  if {![string match OR2x* [[$gate getMaster] getName]]} {
    continue
  }
  foreach pin {A B} {
    set other [net_on $gate $pin]
    if {$other eq $pwrite} {
      continue
    }
    set inverter [driver_of $other]
    if {[string match INVx* [[$inverter getMaster] getName]] && [net_on $inverter A] eq $psel} {
      lappend read_idle [net_on $gate Y]
    }
  }
}
if {[llength $read_idle] != 1} {
  error "eco: [llength $read_idle] gates give pwrite or not psel, not one"
}

# Read data bit 2 ahead of its output buffer
set prdata_buffer [expect_master [driver_of [[$block findBTerm {apb_prdata[2]}] getNet]] BUF*]
set prdata_2      [net_on $prdata_buffer A]

# CTRL.irq_enable synchronizer, whose second stage's input gate clears on
# the clk reset.
set irq_stage1 [instance_named {u_control.u_completion.u_irq_enable_sync.stage1$_SDFF_PP0_}]
set irq_stage2 [instance_named {u_control.u_completion.u_irq_enable_sync.stage2$_SDFF_PP0_}]
set stage2_gate [expect_master [driver_of [net_on $irq_stage2 D]] NOR2x*]
if {[net_on $stage2_gate A] ne [net_on $irq_stage1 QN]} {
  error "eco: [$stage2_gate getName]/A is not the first stage's output"
}
set clk_reset [net_on $stage2_gate B]

# The error event register's input is the error status transfer under the
# clk reset, and stat_irq's input is the idle pulse.
set error_event [instance_named {u_control.u_completion.error_event$_SDFF_PP0_}]
set stat_irq    [instance_named {u_control.u_completion.stat_irq$_SDFF_PP0_}]
set error_transfer [net_on $error_event D]
set idle_pulse     [net_on $stat_irq D]

# Scan order: the enable follows irq_enable in the pclk chain, and the two
# synchronizer stages follow the irq_enable synchronizer in its clk chain.
set pclk_follower [load_on [net_on $irq_enable QN] SI]
set clk_follower  [load_on [net_on $irq_stage2 QN] SI]

# ----------------------------------------------------------------------------
# Clock arrivals before the change
# ----------------------------------------------------------------------------
# The new registers hang on the leaves of irq_enable and its synchronizer.
# Arrivals at every register of those leaves are taken before and after, on
# the frozen layout's parasitics and then on the ECO's extraction.
set leaves [list [net_on $irq_enable CLK] [net_on $irq_stage1 CLK] [net_on $irq_stage2 CLK]]
set leaf_names [lsort -unique [lmap leaf $leaves {$leaf getName}]]
source eco/error_irq/leaf_arrivals.tcl
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(START_SPEF)
}
set before [leaf_arrivals $leaf_names]

# The edits change nets that the frozen layout's parasitics describe, so the
# timer goes over to estimates until the change is extracted.
estimate_parasitics -placement

# The router notes every net that the edits below touch.
global_route -start_incremental

# ----------------------------------------------------------------------------
# Added cells
# ----------------------------------------------------------------------------
# Registers take the names that synthesis gives the patched RTL, so that
# equivalence pairs them. Each new cell starts on the cell that it joins.
set added {}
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

foreach name {error_irq_enable_d error_irq_enable_n error_irq_enable
              error_stage1_d error_stage1_n error_stage2_d error_stage2_n error_stage2
              stat_irq_d ctrl_read error_prdata_2} {
  set eco_net($name) [add_net eco_$name]
}

# CTRL.error_irq_enable, loaded like irq_enable from pwdata[2]
add_cell SDFHx1_ASAP7_75t_R {u_control.u_apb_regs.error_irq_enable$_SDFFE_PP0P_} $irq_enable [list \
  CLK [net_on $irq_enable CLK] D $eco_net(error_irq_enable_d) QN $eco_net(error_irq_enable_n) \
  SE [net_on $irq_enable SE] SI [net_on $irq_enable QN]]
add_cell AO33x2_ASAP7_75t_R eco_error_irq_enable_load $irq_load_gate [list \
  A1 $presetn_sync A2 $ctrl_unwritten A3 $eco_net(error_irq_enable) \
  B1 $presetn_sync B2 $ctrl_written B3 $pwdata_2 Y $eco_net(error_irq_enable_d)]
add_cell INVx1_ASAP7_75t_R eco_error_irq_enable_inv $irq_enable [list \
  A $eco_net(error_irq_enable_n) Y $eco_net(error_irq_enable)]

# Synchronizer, built like the irq_enable one, with a clear on the clk reset
add_cell SDFHx1_ASAP7_75t_R {u_control.u_completion.u_error_irq_enable_sync.stage1$_SDFF_PP0_} $irq_stage1 [list \
  CLK [net_on $irq_stage1 CLK] D $eco_net(error_stage1_d) QN $eco_net(error_stage1_n) \
  SE [net_on $irq_stage1 SE] SI [net_on $irq_stage2 QN]]
add_cell NOR2x1_ASAP7_75t_R eco_error_stage1_clear $irq_stage1 [list \
  A $eco_net(error_irq_enable_n) B $clk_reset Y $eco_net(error_stage1_d)]
add_cell SDFHx1_ASAP7_75t_R {u_control.u_completion.u_error_irq_enable_sync.stage2$_SDFF_PP0_} $irq_stage2 [list \
  CLK [net_on $irq_stage2 CLK] D $eco_net(error_stage2_d) QN $eco_net(error_stage2_n) \
  SE [net_on $irq_stage2 SE] SI $eco_net(error_stage1_n)]
add_cell NOR2x1_ASAP7_75t_R eco_error_stage2_clear $irq_stage2 [list \
  A $eco_net(error_stage1_n) B $clk_reset Y $eco_net(error_stage2_d)]
add_cell INVx1_ASAP7_75t_R eco_error_stage2_inv $irq_stage2 [list \
  A $eco_net(error_stage2_n) Y $eco_net(error_stage2)]

$pclk_follower disconnect
$pclk_follower connect $eco_net(error_irq_enable_n)
$clk_follower disconnect
$clk_follower connect $eco_net(error_stage2_n)

# stat_irq also rises after an error status transfer
[pin_of $stat_irq D] disconnect
[pin_of $stat_irq D] connect $eco_net(stat_irq_d)
add_cell AO21x1_ASAP7_75t_R eco_stat_irq_error $stat_irq [list \
  A1 $error_transfer A2 $eco_net(error_stage2) B $idle_pulse Y $eco_net(stat_irq_d)]

# CTRL read of bit 2: the address is zero and the access is a read
add_cell NOR3x1_ASAP7_75t_R eco_ctrl_read_decode $prdata_buffer [list \
  A $address_low B $address_high C [lindex $read_idle 0] Y $eco_net(ctrl_read)]
[pin_of $prdata_buffer A] disconnect
[pin_of $prdata_buffer A] connect $eco_net(error_prdata_2)
add_cell AO21x1_ASAP7_75t_R eco_prdata_2 $prdata_buffer [list \
  A1 $eco_net(ctrl_read) A2 $eco_net(error_irq_enable) B $prdata_2 Y $eco_net(error_prdata_2)]

global_connect

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Fillers make way, and every start cell is locked, so that the legalizer
# moves only the added cells to the free sites nearest their start. The
# start cells then take back their own status.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  set_dont_touch [$inst getName]
}

# Placed cells, with their distance from the cell that they join
set out [open $reports/eco_cells.txt w]
puts $out [format "%-64s  %-20s  %10s  %10s" instance cell "x um" "y um"]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $out [format "%-64s  %-20s  %10.3f  %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
close $out

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Every start net on a pin of an added cell changed its pins, so its wires
# go and it is routed again with the new nets. Fillers return after the
# detailed route, as in the flow.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && ![string match eco_* [$pin_net getName]] && [lsearch -exact $touched $pin_net] < 0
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
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
source flow/top/notch_check.tcl

# ----------------------------------------------------------------------------
# Clock arrivals after the change
# ----------------------------------------------------------------------------
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics
write_spef $::env(RESULTS)/eco_extracted.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS)/eco_extracted.spef
}
set after [leaf_arrivals $leaf_names]
report_leaf_skew $before $after $reports/eco_clock_skew.txt

save_stage
