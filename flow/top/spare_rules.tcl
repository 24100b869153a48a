# ============================================================================
# spare_rules.tcl : the spine's spare modules and their reach
# ============================================================================

# Release 1.3's change, written in the spare kinds, within 30 um of any spine
# logic cell, from two modules, one of them of the cell's clock domain. The
# spine's empty rows take no modules of their own, since the global route
# stage moves the buffers that repair puts there into reach.
set spare_reach   30.0
set spare_margin  3.0
set spare_depth   2
set spare_domains {clk pclk}
set spare_rows    0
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

# Cells that the repairs after the spare stage leave short of their spares
# move up to spare_move um, to a place in reach with spare_keep um in hand
# (keep_reach.tcl). Repair moves buffers of the raw reset trunk, which also
# feeds the pclk side's reset synchronizer and so needs a pclk module, by
# more than 10 um along the trunk.
set spare_move    12.0
set spare_keep    1.0
