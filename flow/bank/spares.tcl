# ============================================================================
# spares.tcl : bank spare modules, fixed ahead of the clock tree
# ============================================================================

source flow/common/setup.tcl

# Reach and module
# Half of release 1.3's change, in either of its clock's shapes, within
# 20 um of any bank logic cell, from one module.
set spare_reach   20.0
set spare_margin  3.0
set spare_depth   1
set spare_domains {clk}
set spare_module {
  inv    INVx1    3
  nand2  NAND2x1  1
  nor2   NOR2x1   3
  aoi21  AOI21x1  2
  aoi22  AOI22x1  1
  xor2   XOR2x2   1
  dff    SDFHx1   2
}
source flow/spares/spares.tcl

# Reports
estimate_parasitics -placement
source flow/bank/reports.tcl

save_stage
