# ============================================================================
# trial.tcl : a metal-only change built from spares on the released top
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(RESULTS)/reports
file mkdir $reports
source eco/lib/queries.tcl
source eco/lib/place_route.tcl
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(START_SPEF)
}

# ----------------------------------------------------------------------------
# Logic that the change joins
# ----------------------------------------------------------------------------
# The trial makes CTRL bit 3 a register loaded like irq_enable from
# pwdata[3], with a two-stage copy into clk, as release 1.3 did for bit 2.
# It is never released: the RTL has no such bit.
set irq_enable    [instance_named {u_control.u_apb_regs.irq_enable$_SDFFE_PP0P_}]
set irq_load_gate [expect_master [driver_of [net_on $irq_enable D]] AO33x*]
if {[net_on $irq_load_gate B3] ne [buffered_port {apb_pwdata[1]}]} {
  error "eco: [$irq_load_gate getName]/B3 is not apb_pwdata\[1\]"
}
set presetn_sync   [net_on $irq_load_gate A1]
set ctrl_unwritten [net_on $irq_load_gate A2]
set ctrl_written   [net_on $irq_load_gate B2]
set pwdata_3       [buffered_port {apb_pwdata[3]}]

set irq_stage2  [instance_named {u_control.u_completion.u_irq_enable_sync.stage2$_SDFF_PP0_}]
set stage2_gate [expect_master [driver_of [net_on $irq_stage2 D]] NOR2x*]
set clk_reset   [net_on $stage2_gate B]
set taps [list $presetn_sync $ctrl_unwritten $ctrl_written $pwdata_3 $clk_reset]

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
foreach net $taps {
  dict set before [$net getName] [through_slack $net]
}

estimate_parasitics -placement
global_route -start_incremental

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
set used_spares {}
foreach name {q3 reset_n load_n d3 stage1_d stage2_d} {
  set trial($name) [add_net trial_$name]
}

# CTRL bit 3: d3 = presetn_sync and (unwritten and q3 or written and pwdata[3])
set register [use_spare $irq_enable dff pclk [list D $trial(d3)]]
set trial(q3_n) [net_on $register QN]
use_spare $register inv pclk [list A $trial(q3_n) Y $trial(q3)]
use_spare $register inv pclk [list A $presetn_sync Y $trial(reset_n)]
use_spare $register aoi22 pclk [list A1 $ctrl_unwritten A2 $trial(q3) B1 $ctrl_written B2 $pwdata_3 Y $trial(load_n)]
use_spare $register nor2 pclk [list A $trial(load_n) B $trial(reset_n) Y $trial(d3)]

# Copy into clk, cleared by the clk reset
set stage1 [use_spare $irq_stage2 dff clk [list D $trial(stage1_d)]]
use_spare $stage1 nor2 clk [list A $trial(q3_n) B $clk_reset Y $trial(stage1_d)]
set trial(stage1_n) [net_on $stage1 QN]
set stage2 [use_spare $stage1 dff clk [list D $trial(stage2_d)]]
use_spare $stage2 nor2 clk [list A $trial(stage1_n) B $clk_reset Y $trial(stage2_d)]

set out [open $reports/trial_spares.txt w]
puts $out [format "%-28s  %-22s  %8s  %s" spare cell "away um" "joins"]
foreach entry $used_spares {
  lassign $entry spare distance near
  puts $out [format "%-28s  %-22s  %8.1f  %s" [$spare getName] [[$spare getMaster] getName] $distance $near]
}
close $out

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# No cell moved, so the fill stays as it is.
eco_route $reports trial_ M2 M7 {}
source flow/top/notch_check.tcl
save_stage

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
# The change is extracted, and the tapped nets and the new registers are
# timed at both corners.
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics
write_spef $::env(RESULTS)/trial_extracted.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS)/trial_extracted.spef
}
set out [open $reports/trial_taps.txt w]
puts $out [format "%-24s  %12s  %12s  %12s  %12s" net "setup was" "setup now" "hold was" "hold now"]
foreach net $taps {
  lassign [dict get $before [$net getName]] setup_was hold_was
  lassign [through_slack $net] setup_now hold_now
  puts $out [format "%-24s  %12s  %12s  %12s  %12s" [$net getName] $setup_was $setup_now $hold_was $hold_now]
}
close $out
set out [open $reports/trial_timing.txt w]
foreach flop [list $register $stage1 $stage2] {
  foreach side {max min} {
    foreach scene [sta::scenes] {
      sta::redirect_string_begin
      report_checks -to [get_pins [$flop getName]/D] -path_delay $side -scene [$scene name] \
        -fields {fanout cap slew} -digits 1
      puts $out [sta::redirect_string_end]
    }
  }
}
close $out
