# ============================================================================
# zrop.sdc : top level constraints for every mode
# ============================================================================
# Units are ps and fF, as the ASAP7 libraries give them.

# Mode
# Sign-off names the mode (func or shift). The layout flow names none and
# runs the functional clocks with scan_en free, so that both the functional
# and the shift paths are timed and repaired for hold.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Speed grade
# The core period is the grade's: 909 ps (1.1 GHz) unless CORE_PERIOD names
# another, such as 833 ps for 1.2 GHz. The fabric and west edge budgets keep
# the shares of the period that 455 ps and 360 ps are of 909 ps.
set core_period 909
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set fabric_budget [expr {$core_period * 455.0 / 909.0}]
set west_budget   [expr {$core_period * 360.0 / 909.0}]
set apb_period  10000
set clk_period  $core_period
if {$mode eq "shift"} {
  set clk_period 10000
}

# ============================================================================
# Clock clk
# ============================================================================
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Clock pclk
# ============================================================================
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have typical views only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# ============================================================================
# Test mode
# ============================================================================
# scan_mode hands the raw reset ports to the registers, so it is 0 in every
# mode but shift. scan_en selects the scan path in shift and the data path
# in func. It is left free in shift, so that its tree is timed against the
# shift clock before each capture edge, and the capture paths with it, and
# free in the layout flow.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Port environment
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# ============================================================================
# Fabric ports, north edge, clk
# ============================================================================
set fabric_inputs  [get_ports {fab_rreq_ready fab_rdat_valid fab_rdat_data* fab_wr_ready}]
set fabric_outputs [get_ports {fab_rreq_valid fab_rreq_addr* fab_rreq_beats* fab_rdat_ready fab_wr_valid fab_wr_addr* fab_wr_data*}]
set_input_delay  {*}$core_outside -max $fabric_budget $fabric_inputs
set_input_delay  {*}$core_outside -min 0              $fabric_inputs
set_output_delay {*}$core_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$core_outside -min 0              $fabric_outputs

# ============================================================================
# Descriptor and status ports, west edge, clk
# ============================================================================
set west_inputs  [get_ports {desc_valid desc_data* stat_ready}]
set west_outputs [get_ports {desc_ready stat_valid stat_tile* stat_encoding* stat_error stat_irq}]

# The west input nets cross a bank on the upper layers to the spine, about
# 136 um, and the estimates before routing read them up to 38 ps slower than
# extraction does. The layout flow's hold repair therefore names a margin
# that moves their minimum arrival earlier while it runs.
set west_input_min 0
if {$mode eq "flow" && [info exists ::west_hold_margin]} {
  set west_input_min [expr {-$::west_hold_margin}]
}
set_input_delay  {*}$core_outside -max $west_budget    $west_inputs
set_input_delay  {*}$core_outside -min $west_input_min $west_inputs
set_output_delay {*}$core_outside -max $west_budget    $west_outputs
set_output_delay {*}$core_outside -min 0               $west_outputs

# ============================================================================
# APB ports, west edge, pclk
# ============================================================================
# presetn is released with pclk by the APB system, so it counts as an APB
# input. Its assertion reaches apb_pready through the clear of the pclk
# reset synchronizer, and that path is timed from port to port on pclk.
set apb_inputs  [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ============================================================================
# Scan ports, west edge
# ============================================================================
# Chains 0 to 7 shift on clk and chain 8 on pclk. Shift gives them 4 ns
# outside. In the other modes the clk chains take the west edge budget, as
# they then run at the core clock, and chain 8 takes the APB budget.
# scan_en and scan_mode hold still outside shift, so there they take no
# time outside and their buffer trees get the whole period.
set scan_budget   $west_budget
set enable_budget 0
if {$mode eq "shift"} {
  set scan_budget   4000
  set enable_budget 4000
}
set scan_enables [get_ports {scan_en scan_mode}]
set scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max $enable_budget $scan_enables
set_input_delay  {*}$core_outside -min 0              $scan_enables
set_input_delay  {*}$core_outside -max $scan_budget   $scan_inputs
set_input_delay  {*}$core_outside -min 0              $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget   $scan_outputs
set_output_delay {*}$core_outside -min 0              $scan_outputs

set_input_delay  {*}$apb_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_outside -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0    [get_ports {scan_out[8]}]

# The layout flow leaves scan_en free so that shift paths get hold repair.
# It drops only the setup check from scan_en, since that enable is held in
# func and switches at the 10 ns shift clock, never at the core clock.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# ============================================================================
# Crossings between clk and pclk
# ============================================================================
# The clocks are asynchronous. Settings enter clk through a synchronized
# request with the data held still in pclk, and status returns through a
# toggle handshake with the snapshot held still in clk. Each path is bounded
# by one core period so that the held data settles before the synchronized
# request can be seen, and it has no hold check, since it has no fixed
# phase.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# In shift, scan_en, whose input delay is referenced to clk, also reaches the
# scan flip-flops of the pclk chain, and both clocks run at 10 ns. It is a
# test input, not a crossing, so there the bound from clk names the clk
# registers, and scan_en keeps its setup and hold checks at the shift period.
if {$mode eq "shift"} {
  set clk_launch [all_registers -clock clk]
} else {
  set clk_launch [get_clocks clk]
}
set_max_delay $core_period -ignore_clock_latency -from $clk_launch -to [get_clocks pclk]
set_false_path -hold -from $clk_launch -to [get_clocks pclk]

# ============================================================================
# Core reset input
# ============================================================================
# rst_n is asserted asynchronously to clk and released through the clk
# reset synchronizer. Its assertion also reaches the handshake outputs
# through the synchronizer's clear, and in shift it reaches every clk
# register directly. All its paths are bounded by one core period, far
# below the minimum reset length, and have no hold check, since it has no
# fixed phase to clk. The input delay of 0 only gives the port a reference,
# because the bound replaces its clocked checks.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
