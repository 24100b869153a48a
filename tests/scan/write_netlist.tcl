# ============================================================================
# write_netlist.tcl : placed netlist of one level for simulation
# ============================================================================

read_db $::env(STAGE_IN)
write_verilog $::env(STAGE_OUT)
