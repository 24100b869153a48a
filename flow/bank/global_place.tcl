# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source flow/common/setup.tcl

# ----------------------------------------------------------------------------
# Channel guides
# ----------------------------------------------------------------------------
# The cells that drive a depth macro's inputs (its write data, address and
# enable registers) are held to the channel in front of its pins, which runs
# to the next macro to the east. Other cells may share the channel.
set block [ord::get_db_block]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]

set k 0
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$macro getBBox]
  set east [[$block getCoreArea] xMax]
  foreach other $macros {
    set west [[$other getBBox] xMin]
    if {$west >= [$box xMax] && $west < $east} {
      set east $west
    }
  }
  set region [odb::dbRegion_create $block "depth_channel_$k"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMax] [$box yMin] $east [$box yMax]

  set drivers 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      set driver [$source getInst]
      if {[$source isOutputSignal] && [$driver getRegion] eq "NULL"} {
        $region addInst $driver
        incr drivers
      }
    }
  }
  puts "[$macro getName]: $drivers input drivers held to its channel"
  incr k
}

# Global placement
global_placement -timing_driven -density 0.6

# Scan chains
source flow/bank/scan_stitch.tcl

# Port buffers and electrical repair
# Every port that switches gets a buffer. Repair then also builds the buffer
# tree of scan_en, which reaches every scan flip-flop and clock gate.
buffer_ports
estimate_parasitics -placement
repair_design
global_connect

# Reports
source flow/bank/reports.tcl

save_stage

# Netlist for the equivalence check
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(STAGE_OUT)].v
