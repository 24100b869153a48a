# ============================================================================
# eco.tcl : stretched interrupt built from the spine's spares
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(RESULTS)/reports
file mkdir $reports
source eco/lib/queries.tcl
source $::env(ECO_ROUTE_TCL)
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(START_SPEF)
}

# ----------------------------------------------------------------------------
# Logic that the change joins
# ----------------------------------------------------------------------------
# Interrupt register: its D input is release 1.4's next stat_irq behind a
# hold buffer, and the gate before it takes the synchronized clk reset.
set stat_irq    [instance_named {u_control.u_completion.stat_irq$_SDFF_PP0_}]
set hold_buffer [expect_master [driver_of [net_on $stat_irq D]] BUFx*]
set pulse       [net_on $stat_irq D]
set pulse_early [net_on $hold_buffer A]
set pulse_gate  [expect_master [driver_of $pulse_early] AO32x*]
set rst_n_sync  [net_on $pulse_gate A3]
if {[[source_through_buffers $rst_n_sync] getName] ne "u_control.u_reset_ctrl.u_clk_reset_sync.u_bypass"} {
  error "eco: [$pulse_gate getName]/A3 is not the synchronized clk reset"
}

# Active-high clk reset, as the irq_enable synchronizer's second stage takes it
set irq_stage2  [instance_named {u_control.u_completion.u_irq_enable_sync.stage2$_SDFF_PP0_}]
set stage2_gate [expect_master [driver_of [net_on $irq_stage2 D]] NOR2x*]
set clk_reset   [net_on $stage2_gate B]

# CTRL write: irq_enable loads pwdata[1] through an AO33 gate whose terms
# are the synchronized APB reset, the write of CTRL and its complement.
set irq_enable    [instance_named {u_control.u_apb_regs.irq_enable$_SDFFE_PP0P_}]
set irq_load_gate [expect_master [driver_of [net_on $irq_enable D]] AO33x*]
if {[net_on $irq_load_gate B3] ne [buffered_port {apb_pwdata[1]}]} {
  error "eco: [$irq_load_gate getName]/B3 is not apb_pwdata\[1\]"
}
set presetn_sync   [net_on $irq_load_gate A1]
set ctrl_unwritten [net_on $irq_load_gate A2]
set ctrl_written   [net_on $irq_load_gate B2]
set pwdata_3       [buffered_port {apb_pwdata[3]}]

# CTRL read: prdata[3] is a NOR of the read strobe's complement and of
# read_data[3]'s complement. The complement of the CTRL address decode is
# the term that error_irq_enable's read gate adds to its own bit.
set prdata_port   [$block findBTerm {apb_prdata[3]}]
if {$prdata_port eq "NULL"} {
  error "eco: no port apb_prdata\[3\]"
}
set prdata_buffer [expect_master [driver_of [$prdata_port getNet]] BUFx*]
set prdata_gate   [expect_master [driver_of [net_on $prdata_buffer A]] NOR2x*]
set read_data_3_n [net_on $prdata_gate B]
set error_enable  [instance_named {u_control.u_apb_regs.error_irq_enable$_SDFFE_PP0P_}]
set read_gate     [[load_on [net_on $error_enable QN] B2] getInst]
expect_master $read_gate OA332x*
set not_ctrl      [net_on $read_gate B1]
if {[net_on $read_gate B3] ne [net_on $error_enable QN]} {
  error "eco: [$read_gate getName] does not read error_irq_enable on B2 and B3"
}

set taps [list $pulse $pulse_early $rst_n_sync $clk_reset $presetn_sync $ctrl_unwritten $ctrl_written $pwdata_3 \
             $read_data_3_n $not_ctrl]

# Worst slack through each tapped net, before the change
proc through_slack {net} {
  set figures {}
  foreach side {max min} {
    set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $side]
    lappend figures [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
  }
  return $figures
}
set before {}
foreach net [concat $taps [list [net_on $stat_irq QN] [$prdata_port getNet]]] {
  dict set before [$net getName] [through_slack $net]
}

# ----------------------------------------------------------------------------
# Spare modules
# ----------------------------------------------------------------------------
# The pclk part comes from the pclk module nearest to the APB registers,
# the clk part from the clk module nearest to the interrupt register.
set pclk_module [spare_module_near $irq_enable pclk {dff 1 inv 3 aoi22 1 nor2 1 oai21 1}]
set clk_module  [spare_module_near $stat_irq clk {dff 3 nor2 3 aoi21 1 inv 1}]

# The base's parasitics hold no wire to a new pin, so the edits are timed
# on estimates until the change is extracted.
estimate_parasitics -placement
global_route -start_incremental

# ----------------------------------------------------------------------------
# CTRL.irq_stretch
# ----------------------------------------------------------------------------
foreach name {stretch stretch_d stretch_load_n apb_reset read_3 read_3_n} {
  set new($name) [add_net irq_stretch_$name]
}

# d = presetn_sync and (CTRL written ? pwdata[3] : stretch)
set stretch   [use_spare $irq_enable dff $pclk_module [list D $new(stretch_d)] "CTRL.irq_stretch register"]
set stretch_n [net_on $stretch QN]
use_spare $stretch inv $pclk_module [list A $stretch_n Y $new(stretch)] "CTRL.irq_stretch, true output"
use_spare $stretch inv $pclk_module [list A $presetn_sync Y $new(apb_reset)] "APB reset, active high"
use_spare $stretch aoi22 $pclk_module [list A1 $ctrl_unwritten A2 $new(stretch) B1 $ctrl_written B2 $pwdata_3 \
  Y $new(stretch_load_n)] "CTRL.irq_stretch load, complement"
use_spare $stretch nor2 $pclk_module [list A $new(stretch_load_n) B $new(apb_reset) Y $new(stretch_d)] \
  "CTRL.irq_stretch next state"

# read_data[3] complement, with CTRL's bit 3 added on its address
use_spare $prdata_gate oai21 $pclk_module [list A1 $not_ctrl A2 $stretch_n B $read_data_3_n Y $new(read_3)] \
  "CTRL read of bit 3"
use_spare $prdata_gate inv $pclk_module [list A $new(read_3) Y $new(read_3_n)] "read_data\[3\], complement"
move_pin $prdata_gate B $new(read_3_n)

# ----------------------------------------------------------------------------
# Synchronizer and stretch in clk
# ----------------------------------------------------------------------------
foreach name {stage1_d stage2_d both next_n next} {
  set new($name) [add_net irq_stretch_$name]
}

set stage1 [use_spare $stat_irq dff $clk_module [list D $new(stage1_d)] "irq_stretch synchronizer, first stage"]
set stage2 [use_spare $stage1 dff $clk_module [list D $new(stage2_d)] "irq_stretch synchronizer, second stage"]
use_spare $stage1 nor2 $clk_module [list A $stretch_n B $clk_reset Y $new(stage1_d)] \
  "first stage input, cleared by the clk reset"
use_spare $stage2 nor2 $clk_module [list A [net_on $stage1 QN] B $clk_reset Y $new(stage2_d)] \
  "second stage input, cleared by the clk reset"

# The previous cycle's pulse: the release 1.4 interrupt register's input,
# clocked once more.
move_pin $stat_irq D $new(next)
set previous [use_spare $stat_irq dff $clk_module [list D $pulse] "previous cycle's interrupt pulse"]

# next = pulse or (rst_n_sync and stretch and previous). The pulse is
# taken ahead of its hold buffer, since the two added gates and their wire
# make the hold that the buffer gave and the buffer's delay would miss the
# setup from stat_ready.
use_spare $stat_irq nor2 $clk_module [list A [net_on $stage2 QN] B [net_on $previous QN] Y $new(both)] \
  "stretch and previous pulse"
use_spare $stat_irq aoi21 $clk_module [list A1 $new(both) A2 $rst_n_sync B $pulse_early Y $new(next_n)] \
  "stretched interrupt, complement"
use_spare $stat_irq inv $clk_module [list A $new(next_n) Y $new(next)] "stretched interrupt register input"

# ----------------------------------------------------------------------------
# Spares used
# ----------------------------------------------------------------------------
# One row a spare in the form that the spare report reads, and the same
# with the distances for the run record.
set out [open $reports/eco_spares.tsv w]
puts $out [join {spare cell role distance_um joins} \t]
foreach entry $::used_spares {
  lassign $entry spare distance near role
  puts $out [join [list [$spare getName] [[$spare getMaster] getName] $role [format %.1f $distance] $near] \t]
}
close $out

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Nets whose pins changed are listed and routed on the change's layers.
set touched {}
foreach net [lsort -unique [lsearch -all -inline -not -exact $::rewired NULL]] {
  lappend touched [$net getName]
}
set out [open $reports/eco_nets.txt w]
puts $out [join $touched \n]
close $out

# pwdata[3] already runs on
# metal 5 from its west pin, and the session takes off the wire of a net
# whose pins change, so its new route may use metal 5 again. No other
# touched net has wire above metal 4.
route_change $touched $::env(ROUTING_LAYERS) [list [$pwdata_3 getName]] $::env(WIDE_LAYERS) \
  $::env(DETAIL_TOP_LAYER) $reports
global_connect
check_placement -verbose
source flow/top/notch_check.tcl
save_stage

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
# The change is extracted, and the tapped nets, the interrupt and read
# ports and the changed registers' inputs are timed at both corners.
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics
write_spef $::env(RESULTS)/eco_extracted.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS)/eco_extracted.spef
}
set out [open $reports/eco_taps.txt w]
puts $out [format "%-28s  %12s  %12s  %12s  %12s" net "setup was" "setup now" "hold was" "hold now"]
foreach net [concat $taps [list [net_on $stat_irq QN] [$prdata_port getNet]]] {
  lassign [dict get $before [$net getName]] setup_was hold_was
  lassign [through_slack $net] setup_now hold_now
  puts $out [format "%-28s  %12s  %12s  %12s  %12s" [$net getName] $setup_was $setup_now $hold_was $hold_now]
}
close $out

set out [open $reports/eco_timing.txt w]
foreach flop [list $stretch $stage1 $stage2 $previous $stat_irq] {
  foreach side {max min} {
    foreach scene [sta::scenes] {
      sta::redirect_string_begin
      report_checks -to [get_pins [$flop getName]/D] -path_delay $side -scene [$scene name] \
        -fields {fanout cap slew} -digits 1
      puts $out [sta::redirect_string_end]
    }
  }
}
foreach port {stat_irq {apb_prdata[3]}} {
  foreach side {max min} {
    foreach scene [sta::scenes] {
      sta::redirect_string_begin
      report_checks -to [get_ports $port] -path_delay $side -scene [$scene name] -fields {fanout cap slew} -digits 1
      puts $out [sta::redirect_string_end]
    }
  }
}
close $out
