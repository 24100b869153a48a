# ============================================================================
# probe.tcl : ECO lookups of the CTRL register and its nearest spares
# ============================================================================

source flow/common/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
source eco/lib/queries.tcl

# CTRL.error_irq_enable, its write data bit and its synchronizer, whose
# second stage's input gate clears on the clk reset
set enable      [instance_named {u_control.u_apb_regs.error_irq_enable$_SDFFE_PP0P_}]
set pwdata_2    [buffered_port {apb_pwdata[2]}]
set sync_stage1 [instance_named {u_control.u_completion.u_error_irq_enable_sync.stage1$_SDFF_PP0_}]
set sync_stage2 [instance_named {u_control.u_completion.u_error_irq_enable_sync.stage2$_SDFF_PP0_}]
set clear_gate  [expect_master [driver_of [net_on $sync_stage2 D]] NOR2x*]
set follower    [load_on [net_on $enable QN] SI]

# Nearest unused spares
set lines [list "found: [$enable getName], [$pwdata_2 getName], [$clear_gate getName], scan follower [[$follower getInst] getName]"]
foreach kind $spare_kinds {
  lassign [spare_near $enable $kind] spare distance
  lappend lines [format "%-12s %-28s %8.1f um from %s" $kind [$spare getName] $distance [$enable getName]]
}
foreach domain {clk pclk} {
  lassign [spare_near $enable dff $domain] spare distance
  lappend lines [format "%-12s %-28s %8.1f um from %s" "dff $domain" [$spare getName] $distance [$enable getName]]
}
set out [open $::env(STAGE_OUT) w]
puts $out [join $lines \n]
close $out
