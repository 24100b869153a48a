# ============================================================================
# setup.tcl : open a stage's input with its views and constraints
# ============================================================================

# Libraries
# Stages from the clock tree on time the slow and the fast corner together,
# each with its own libraries. The slow corner is the first and the default.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Design
# The first stage starts from the synthesized netlist, the others from the
# database of the stage before.
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_IN)
  link_design $::env(TOP)
} else {
  read_db $::env(STAGE_IN)
}

# Cells and layers
# The floorplan sets the routing layers once it has made the tracks.
set_dont_use $::env(DONT_USE)
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $::env(ROUTING_LAYERS)
}

# Constraints
read_sdc $::env(SDC_FILE)

# Wire estimates
# The kit's clock wire value is an average over low layers. The tree is
# built on M5, whose resistance is a third of that.
source $::env(RC_TCL)
set_wire_rc -clock -layer M5

# Stage results
proc save_stage {} {
  write_db $::env(STAGE_OUT)
  write_def [file rootname $::env(STAGE_OUT)].def
}
