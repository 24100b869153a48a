# ============================================================================
# zrop_bank.sdc : bank partition constraints for every mode
# ============================================================================
# Units are ps and fF, as the ASAP7 libraries give them.

# Mode
# Sign-off names the mode (func or shift). The layout flow names none and
# runs the functional clock with scan_en free, so that both the functional
# and the shift paths are timed and repaired for hold.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
# Speed grade
# The core period is the grade's: 909 ps (1.1 GHz) unless CORE_PERIOD names
# another, such as 833 ps for 1.2 GHz.
set core_period 909
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set period $core_period
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have typical views only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Test mode
# scan_en selects the scan path in shift and the data path in func. It is
# left free in shift, so that its tree is timed against the shift clock
# before each capture edge, and the capture paths with it.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Request, response and settings buses
# ----------------------------------------------------------------------------
# Every bank port is registered inside the bank, so the bank keeps a
# register's setup or clock-to-output plus the pin wire (about 150 ps). The
# farthest bank pin lies about 100 um of wire from the spine's request and
# capture registers, which with repeaters and those registers costs about
# 300 ps. Each bus port therefore gets 600 ps outside the bank, counted from
# the mean clock arrival at the bank's registers, and the bank keeps 309 ps.
# The bank's share is a register and its pin wire at every grade, so at
# 833 ps the outside gets 524 ps.
# For hold, every input comes from a spine register, whose clock-to-output
# at FF with the early derate is about 34 ps, and a spine port register
# leads the mean arrival by 9 ps at most, so at least 25 ps lie outside the
# bank. Flat timing checks the real paths.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set bank_share 309
set bus_budget [expr {$core_period - $bank_share}]
set bus_inputs  [get_ports req_*]
set bus_outputs [get_ports rsp_*]
set_input_delay  {*}$outside -max $bus_budget $bus_inputs
set_input_delay  {*}$outside -min 25          $bus_inputs
set_output_delay {*}$outside -max $bus_budget $bus_outputs
set_output_delay {*}$outside -min 0           $bus_outputs

# The settings and the synchronized reset come from one spine register each,
# which fans out to all four banks, so the wire outside reaches the farthest
# bank as well. Inside, each goes through its port buffer straight to its
# port register, so the bank keeps 250 ps of the period there (583 ps
# outside at 833 ps, 659 ps at 909 ps). At 833 ps the spine took 529.6 ps to
# the settings pins of the south-east bank, and the bank took at most 188 ps.
set fanout_share 250
set fanout_budget [expr {$core_period - $fanout_share}]
set fanout_inputs [get_ports {rst_n cfg_*}]
set_input_delay  {*}$outside -max $fanout_budget $fanout_inputs
set_input_delay  {*}$outside -min 25             $fanout_inputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Shift runs at 10 ns with 4 ns outside the bank, and func gives the scan
# ports the bus budget. The layout flow lets scan_en take the whole period:
# it settles long before any capture edge, and its buffer tree should not
# draw repair away from the data paths.
set scan_budget $bus_budget
set enable_budget $bus_budget
if {$mode eq "shift"} {
  set scan_budget 4000
  set enable_budget 4000
} elseif {$mode eq "flow"} {
  set enable_budget 0
}
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max $enable_budget [get_ports scan_en]
set_input_delay  {*}$outside -min 0              [get_ports scan_en]
set_input_delay  {*}$outside -max $scan_budget   $scan_inputs
set_input_delay  {*}$outside -min 25             $scan_inputs
set_output_delay {*}$outside -max $scan_budget   $scan_outputs
set_output_delay {*}$outside -min 0              $scan_outputs
