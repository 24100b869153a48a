=====================
Abaft-ZROP run record
=====================

1 Runs
======

Every run that decided something is listed below, with the stage it
reached. Slack is at the SS corner in ps (hold at FF where the run timed it),
area is the core of the level, and the records that follow give the cause
and the fix. Figures before routing use estimated parasitics and ideal or
estimated clocks, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - 01
     - both
     - synthesis
     - -69.5 (bank estimate)
     - --
     - --
     - --
     - --
     - bank 2,437 of cells
   * - 02
     - zrop_bank
     - detailed placement
     - +47.3
     - 0
     - --
     - --
     - --
     - 10,535
   * - 03
     - zrop
     - detailed placement
     - -2.2
     - -9.1
     - --
     - --
     - --
     - 78,408
   * - 04
     - zrop_bank
     - routed, GDS
     - +26.4
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 11,644

2 Records
=========

2.1 Run 01: first synthesis and the merge buffer size
-----------------------------------------------------

The first synthesis of the whole RTL, with scan twins counted and registers
kept, gave the sizes below. ``MERGE_ENTRIES`` is the only size setting, and
the accepted range is 4 to 10 entries.

==================  ==============  =========  ==========
level               setting         cells      registers
==================  ==============  =========  ==========
zrop_bank           8 entries       14,860     2,708
zrop_bank           10 entries      17,761     3,045
spine (zrop)        10 entries      43,970     14,402
==================  ==============  =========  ==========

Ten entries bring the bank nearest its planned 22,000 cells, so
``MERGE_ENTRIES`` was set to 10. Routed, the bank holds 22,276 cells with
its taps' neighbours, hold buffers and clock tree (run 04), on target. The
spine is 2.7 times its planned 16,000 cells. The largest parts are the
write queue (2,664 registers for nine beats with their addresses), the two
half-tile stencil buffers of the decoder (2,048), the per-slot range store
(1,120) and the request and capture registers of the four bank buses (1,408
together). The plan's estimate had none of these stores. The design is
therefore about 115,000 cells against the planned 104,000, and the top's
utilization rises above the plan's 65% (run 03). Function was neither cut
nor padded.

2.2 Run 02: first bank placement
--------------------------------

On the first complete bank RTL (eight entries), the bank placed with a
worst slack of +47.3 ps at SS and no negative slack. The deepest paths ran
from the request port register into the conversion lanes (14 to 17 levels)
and from the resolve stage into the range tracker (16 levels). No RTL change
was needed. The floorplan check then showed the placed utilization at 57%,
because the outline was sized before the scan flip-flops replaced the plain
ones (2 points) and taps and repair added 2 more. The outline is now sized
from the scan design's area, so that the starting utilization is 53% with
scan.

2.3 Run 03: first top placement
-------------------------------

The top placed at -2.2 ps worst slack and -9.1 ps TNS at SS, after repair.
Every failing path starts at ``fab_wr_ready`` and runs 10 to 12 cells into
the write queue's entry registers. Two deeper paths of earlier RTL
(descriptor queue pointer into the tile number, 28 cells, and the record
pointer into the address multiply, 23 cells) met on the current RTL. The
spine takes 9,456 um2, so the top's utilization is 75.2% over the die less
the notch and 71.5% over the bounding box, against about 65% and 62% in the
plan. The notch held no cell, wire or grid, and the channels between the
bank pairs were 9.978 um.

2.4 Run 04: bank routed at ten entries
--------------------------------------

At ten entries the bank's outline grew to 126.5 x 92.07 um. Global routing
first overflowed on 7 gcell edges of M6 over the stencil macros, where the
wires from the second depth channel cross them. Holding back 5% of M6
instead of 15% cleared it, and routing then ended with no overflow and no
router violation. The stages are listed below (ps).

=====================  ==========  ========  ==========  ========
stage                  setup SS    hold SS   setup FF    hold FF
=====================  ==========  ========  ==========  ========
detailed placement     42.6        16.9      --          --
clock tree             37.2        18.7      154.1       9.5
global route           23.0        25.0      152.5       10.0
final, extracted       26.4        27.3      157.2       10.1
=====================  ==========  ========  ==========  ========

Sign-off's ``slack`` and ``electrical`` checks alone then passed, with 24.1
ps of setup slack (SS, ``req_stencil[24]`` into its port register) and 9.8 ps
of hold slack (FF, within the merge buffer's age matrix). About 2,600 hold
buffers went in, mostly on scan inputs, port registers and SRAM inputs.
Port registers lie within 8.9 ps of the mean clock latency at every corner.
The SRAM views are typical only, so the macro paths are derated by 10%.
No whole sign-off run has been made yet.
