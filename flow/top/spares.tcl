# ============================================================================
# spares.tcl : spine spare modules, fixed ahead of the clock tree
# ============================================================================

source flow/common/setup.tcl

# Reach and module
# Release 1.3's change, written in the spare kinds, within 30 um of any spine
# logic cell, from two modules, one of them of the cell's clock domain. The
# spine's empty rows are covered too, for the buffers that repair adds later.
set spare_reach   30.0
set spare_margin  3.0
set spare_depth   2
set spare_domains {clk pclk}
set spare_rows    1
set spare_module {
  inv    INVx1    3
  nand2  NAND2x1  2
  nor2   NOR2x1   3
  aoi21  AOI21x1  1
  oai21  OAI21x1  1
  aoi22  AOI22x1  1
  xor2   XOR2x2   1
  buf    BUFx2    1
  dff    SDFHx1   3
}
source flow/spares/spares.tcl

# Reports
estimate_parasitics -placement
source flow/top/reports.tcl

save_stage
