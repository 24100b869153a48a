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
   * - 05
     - zrop
     - routed, GDS
     - -71.6
     - -110,700
     - +9.9 (FF)
     - 0
     - 0
     - 78,408
   * - 06
     - zrop_bank
     - whole sign-off
     - +24.1
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 11,644
   * - 07
     - zrop
     - routed, GDS
     - +14.0
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 78,408
   * - 08
     - both
     - whole sign-off
     - +1.6 (top)
     - 0
     - +8.8 (top, FF)
     - 0
     - 0
     - 78,408
   * - 09
     - both
     - clean ``make signoff``
     - +1.6 (top)
     - 0
     - +8.8 (top, FF)
     - 0
     - 0
     - 78,408
   * - 10
     - both
     - routed, GDS
     - +27.6 (bank), +29.0 (top)
     - 0
     - +12.2 (bank), +9.2 (top, FF)
     - 0
     - 0
     - 78,408
   * - 11
     - both
     - whole sign-off
     - +34.8 (bank), +31.7 (top)
     - 0
     - +12.0 (bank), +11.3 (top, FF)
     - 0
     - 0
     - 78,408
   * - 12
     - both
     - clean ``make signoff RELEASE=1``
     - +34.8 (bank), +31.7 (top)
     - 0
     - +12.0 (bank), +11.3 (top, FF)
     - 0
     - 0
     - 78,408
   * - 13
     - both
     - clean ``make signoff RELEASE=1``
     - +34.8 (bank), +31.7 (top)
     - 0
     - +12.0 (bank), +11.3 (top, FF)
     - 0
     - 0
     - 78,408
   * - 14
     - both
     - RTL simulation, partial-copy rates at 4 to 10 entries
     - --
     - --
     - --
     - --
     - --
     - --
   * - 15
     - both
     - routed on the release 1.1 RTL; whole sign-off of the bank
     - +45.8 (bank), top see 2.16
     - 0
     - +12.4 (bank, FF)
     - 0
     - 0
     - 11,634 (bank)
   * - 16
     - both
     - whole sign-off of both levels on the release 1.1 RTL
     - +45.8 (bank), +6.3 (top)
     - 0
     - +12.4 (bank), +16.8 (top, FF)
     - 0
     - 0
     - 78,408
   * - 17
     - both
     - clean ``make signoff RELEASE=1``, release 1.1
     - +45.8 (bank), +6.3 (top)
     - 0
     - +12.4 (bank), +16.8 (top, FF)
     - 0
     - 0
     - 78,408
   * - 18
     - both
     - four merge entries, both floorplans derived again; whole sign-off
       of both levels
     - +54.3 (bank), +36.4 (top)
     - 0
     - +14.4 (bank), +6.6 (top, FF)
     - 0
     - 0
     - 9,750 (bank), 78,408
   * - 19
     - both
     - clean ``make signoff RELEASE=1``, release 1.2
     - +54.3 (bank), +36.4 (top)
     - 0
     - +14.4 (bank), +6.6 (top, FF)
     - 0
     - 0
     - 9,750 (bank), 78,408
   * - 20
     - zrop_error_irq
     - error_irq ECO on run 18's top; sign-off of all but the testbench
     - +36.2
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 78,408
   * - 21
     - zrop_error_irq
     - whole sign-off of the ECO'd top and the project's checks
     - +36.2
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 78,408
   * - 22
     - both
     - clean ``make signoff RELEASE=1``, release 1.3
     - +54.3 (bank), +36.2 (top)
     - 0
     - +14.4 (bank), +6.5 (top, FF)
     - 0
     - 0
     - 9,750 (bank), 78,408
   * - 23
     - both
     - routed, GDS, with spares
     - +30.4 (bank), +27.7 (top), flow
     - 0
     - +11.3 (bank), +2.6 (top, FF), flow
     - 0
     - 0
     - 9,750 (bank), 78,408
   * - 24
     - both
     - whole sign-off, ``make signoff``
     - +39.9 (bank), +32.6 (top)
     - 0
     - +11.1 (bank), +11.9 (top, FF)
     - 0
     - 0
     - 9,750 (bank), 78,408
   * - 25
     - both
     - clean ``make signoff RELEASE=1``, commit ``7e81a39``
     - +39.9 (bank), +32.6 (top)
     - 0
     - +11.1 (bank), +11.9 (top, FF)
     - 0
     - 0
     - 9,750 (bank), 78,408
   * - 26
     - zrop
     - spare trial, routed, sign-off frozen, slack, routing
     - +32.6
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 78,408
   * - 27
     - both
     - clean ``make signoff RELEASE=1``, release 1.4
     - +39.9 (bank), +32.6 (top)
     - 0
     - +11.1 (bank), +11.9 (top, FF)
     - 0
     - 0
     - 9,750 (bank), 78,408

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

2.5 Run 05: first routed top
----------------------------

The top routed with no overflow and no router violation, but missed setup by
71.6 ps at SS after extraction. Every failing path started at
``fab_wr_ready``, which shifted the whole nine-beat write queue (about 2,900
loads) behind the port's 455 ps budget. A partial sign-off run of the same
layout also showed the static drop at 8.26% on VDD and 3.13% on VSS against
the top's 2%, the mirrored banks misplaced in the merged GDS, and the raw
resets reaching every register of their domain. The causes and fixes were:

- The write queue became a circular store written with complete beats,
  behind a port register, so ``fab_wr_ready`` now loads only that
  register's gate and the pointers. The spine fell from 43,671 to 39,150
  cells.
- The topmost VDD rail under the north pins had no via to M5, and VSS had
  lost its edge feed points (21 against 32). The rows now end 1 um short of
  the north edge, the M8 and M9 mesh is 2 um every 6.4 um, and the feed
  lattice starts a quarter pitch in. The drop fell to 1.52% on VDD and 1.42%
  on VSS.
- The GDS merge could not find the bank's LEF by its relative path and made
  an empty macro, so the mirrored banks kept their placement point as their
  origin. The LEF is now named by its full path, and the stage fails on that
  warning.
- Synthesis had built the reset synchronizer's scan bypass mux as a
  redundant OA222, through which the raw reset port stayed joined to the
  registers with ``scan_mode`` at 0. The bypass is now two gated terms that
  a constant ``scan_mode`` cuts off.

2.6 Run 06: the bank signed off
-------------------------------

The bank's whole sign-off run gave SIGNOFF PASS on all 27 checks that apply,
with the lines below from its report.

::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS zrop_bank: 27 passed

Setup slack is 24.1 ps at SS and hold slack 9.8 ps at FF, the static drop
0.39% (limit 1%), power 39.0 mW on the workload (34.5 mW of it counted in the
SRAM macros), line coverage 99.3% and branch
coverage 98.7%. Mutants were caught at 93.3% overall and 85% in control
logic, with the bank's own testbench counted. The design's own testbench,
which tests the bank where it stands in the top, catches only 73.3% and 35%,
because the copy engine never brings the merge buffer to an early leave, so
a release run, which counts only that testbench, would not pass. The
merge channels in front of the depth macros hold little logic (see the
picture of the routed bank), so the floorplan keeps room that the placer
did not use. The figures are in runs/signoff.csv.

.. image:: zrop_bank_routed.png
   :width: 400

2.7 Run 07: top routed on the reworked spine
--------------------------------------------

With the write queue reworked and the grid widened, the top met setup at
14.0 ps and hold at 7.1 ps (FF) after extraction, with no overflow and no
router violation. The spine takes 9,987 um2, which puts the top at 75.9%
over the die less the notch and 72.1% over the bounding box. The
channels between the bank pairs are 9.978 um.

2.8 Run 08: both levels pass sign-off
-------------------------------------

The top was rebuilt on commit aa05cce, whose reset synchronizer builds its
scan bypass from kit cells. The earlier run had failed the reset crossings
because synthesis turned the bypass mux, and then a pair of gated terms,
into a form with a redundant term that kept the raw reset joined to every
register with ``scan_mode`` at 0. The bank's run was repeated on the same
commit. Both whole runs ended as below.

::

    SIGNOFF PASS zrop_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of both levels are listed below.

=========================  ============  ============
figure                     zrop_bank     zrop
=========================  ============  ============
setup slack (ps)           +24.1         +1.6
hold slack (ps)            +9.8          +8.8
static drop                0.39%         1.52%
power on the workload      39.0 mW       173.5 mW
mutants, all / control     93% / 85%     90% / 70%
lines / branches covered   99.3 / 98.7%  98.9 / 98.8%
placed cells               22,276        58,047
=========================  ============  ============

The project's own checks then passed on the same layouts: flat timing of
the top with the four banks' netlists and parasitics (setup +13.3 ps at SS,
hold +1.9 ps, in func and shift), every bank at 5 cycles of latency in R0
and MY, no SLVT cell, the drop shared as 0.39% in the bank and 1.52% at the
top (1.91% together), every scan chain shifting (4 of 761 or 762 flip-flops
in the bank, 8 of 3,303 to 3,306 and one of 421 at the top), the four-state
reset checks of both levels and the placed bank, and the floorplan targets
of both levels. These ran stage by stage in the build folder, not as one
``make signoff`` from a clean checkout, which has not been run. The top's
setup slack of 1.6 ps is thin, and the hold slack inside the flat run
(1.9 ps) is lower than either level's own run shows.

2.9 Run 09: the first clean run
-------------------------------

``make signoff`` was run once on a fresh clone of commit ``d742a33`` with an
empty build folder and eight threads. It rebuilt both levels from RTL to GDS
in about 15 minutes, ran the sign-off command on each level and then the
project's own checks. The layouts came out identical to run 08 (setup
+24.1 ps and hold +9.8 ps in the bank, +1.6 ps and +8.8 ps at the top, flat
timing +13.3 ps and +1.9 ps), so the stage by stage build of run 08 was
reproduced from committed files. Every project check passed. Both sign-off
runs failed, as below.

::

    FAIL  record       12 of 14 items passed
          fail measured: 2 recorded figures were not measured: bench_cycles_per_tile, bench_s8_cycles_per_tile
    SIGNOFF FAIL zrop_bank (not signed off): 28 passed; failed: record
    ERROR goals        3 of 4 items passed
          error bench_raw_cycles_per_tile: this run measured no figure bench_raw_cycles_per_tile
    SIGNOFF FAIL zrop (not signed off): 27 passed; failed: levels, goals, record

The bank's record still held figures of the top's testbench, which had been
the bank's design testbench until that commit, and power on the new
testbench's activity. The top had no raw rate run yet, which the locked
limits added at RTL freeze ask for, and its ``levels`` check failed on the
bank's verdict. The raw and partial rate runs were added to the testbench,
and runs/signoff.csv is now written from the reports by ``make record``.

2.10 Run 10: hold buffers fixed at their causes
-----------------------------------------------

Hold buffers were over half of the cells added after synthesis at both
levels in run 08 (runs/, cell growth record). Three changes went into the
flow and the bank's constraints, and the rebuilt layouts are compared below
(the flow's own extraction, ps).

==========================  ===========  ===========  ===========  ===========
figure                      bank, 08     bank, 10     top, 08      top, 10
==========================  ===========  ===========  ===========  ===========
hold buffers                2,429        727          9,602        3,337
placed cells                22,276       20,607       58,047       52,207
setup slack, SS             +26.4        +27.6        -2.9         +29.0
hold slack, FF              +10.1        +12.2        +5.1         +9.2
flat setup, SS              --           --           +13.3        +28.5
flat hold                   --           --           +1.9         +7.8
==========================  ===========  ===========  ===========  ===========

- Scan links across clock leaves saw the spread between gated and plain
  branches, and each needed about three buffers. The chains are now
  reordered leaf by leaf once the tree is built, which keeps each chain's
  flip-flops and ends.
- Each SRAM was clocked from a net one level above the leaves, 35 to 50 ps
  after its write registers, which sit behind the pair's data gate. It is
  now clocked ahead of that gate.
- Every bank input had a minimum outside delay of 0, although each is driven
  by a spine register with about 34 ps of clock-to-output at FF. The bank's
  inputs now take 25 ps, and flat timing checks the real paths.

The top also carries the fix of finding F5 (the tile record count). Every
scan chain still shifts in both levels' final netlists. Part of the rest is
forced: the fakeram views ask for 50 ps of hold at every corner, which
costs about one buffer on each of the bank's 360 SRAM inputs even at zero
skew, and the fabric read data has the specification's minimum input delay
of 0. The remaining buffers were not traced to their endpoints in this run.

2.11 Run 11: whole sign-off of the rebuilt layouts
--------------------------------------------------

The layouts of run 10 were signed off whole in the build folder, the bank
first, to measure the figures that runs/signoff.csv must hold before a clean
release run can pass its ``record`` check. Every check that applies passed
at both levels except the two below, which compared against the figures of
run 08.

::

    FAIL  record       11 of 14 items passed
    SIGNOFF FAIL zrop_bank (not signed off): 28 passed; failed: record
    FAIL  levels       0 of 1 items passed
    FAIL  record       11 of 17 items passed
    SIGNOFF FAIL zrop (not signed off): 28 passed; failed: levels, record

The top's ``levels`` check failed only on the bank's verdict. The figures
are listed below, and ``make record`` wrote them to runs/signoff.csv.

=========================  ============  ============
figure                     zrop_bank     zrop
=========================  ============  ============
setup slack (ps)           +34.8         +31.7
hold slack (ps)            +12.0         +11.3
static drop                0.39%         1.57%
power on the workload      40.3 mW       178.3 mW
mutants, all / control     93% / 85%     90% / 70%
lines / branches covered   99.3 / 98.7%  98.9 / 98.8%
placed cells               20,607        52,207
=========================  ============  ============

The bank's power now comes from the bank testbench's first run, since that
testbench became the bank's design testbench, and is not a workload figure.

2.12 Merge buffer hold-back and partial copy rate
-------------------------------------------------

The merge pipeline model was run with hold-backs of zero, one and two
entries at two to four entries (Merge buffer and bank message models,
section 4.3). One entry of hold-back overflows at three entries and lets a
drain read find a live entry at four, so two stays, and under two no more
than ``MERGE_ENTRIES - 2`` entries are ever busy. The spine's groups
therefore stay at eight quads, and no RTL change followed. The testbench
gained a sustained run of masked copies (``partial_rate``). It was run on the
frozen RTL of ``aa05cce`` (before) and on the release commit (after), with
the testbench of ``cc59dad`` in both.

==============================================  ========  ========
partial copy rate (cycles a tile)               before    after
==============================================  ========  ========
depth-only X8D24 delta8 into D24S8, checkered   63        63
S8, quads checkered                             16        16
==============================================  ========  ========

The rate is bound by the spine's gap of one cycle after each partial write,
so each bank writes a partial word every other cycle and a tile of 16 fill
and 16 source words takes about 64 cycles whatever the entry count.

On the frozen RTL the same testbench's ``errors`` run fails, as finding F5
expects:

::

    fail run/test=errors: %Error: zrop_back_records.sv:172: Assertion failed in
      zrop_tb.dut.u_engine.u_back.u_records.record_room: tile record queue overflow

2.13 Run 12: the first release run
----------------------------------

``make signoff RELEASE=1`` was run on a fresh clone of commit ``5467146``
with an empty build folder. Both levels were rebuilt with the same figures
as run 11, the bank passed with the release bars, and every project check
passed, among them flat timing on the sign-off netlists and parasitics
(setup +34.8 ps at SS, hold +11.3 ps at FF, func and shift). The top failed
one check:

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  record       18 of 19 items passed
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_partial_s8_cycles_per_tile
    SIGNOFF FAIL zrop (not signed off): 29 passed; failed: record

The testbench's partial rate run prints a second figure for S8 copies,
which ``make record`` had left out of runs/signoff.csv. It now records every
rate that a testbench prints, and the release run was repeated as run 13.

2.14 Run 13: release 1.0
------------------------

The release run was repeated on a fresh clone of commit ``f704d28``, whose
runs/signoff.csv holds every figure that the testbenches print. It took 37
minutes on eight threads and ended as below, with every project check
passing. runs/release-1.0.rst holds its record.

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS

2.15 Run 14: partial-copy rate and merge entries
------------------------------------------------

The record is runs/partial_rate.rst. Masked depth-only D24S8 copies took 63
cycles a tile in release 1.0, set by the sequencer's gap after each partial
write. Without the gap, and with the fill and source steps of each quad in
turn, they take 41 cycles a tile, the read port's bound, at 4, 6, 8 and 10
entries (``make partial-rates``).

2.16 Run 15: both levels on the release 1.1 RTL
-----------------------------------------------

Both levels were rebuilt from the release 1.1 RTL (commit 38008bf and the
constraints of commit 187479b). The bank's whole sign-off run passed every
check but ``record``, which compares with the figures of release 1.0 in
runs/signoff.csv. The lines below are from its report.

::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       11 of 14 items passed
            fail synth_cells: 17289, recorded as 17757 (within 355)
            fail timed_endpoints: 16347, recorded as 13288 (within 266)
    SIGNOFF FAIL zrop_bank (not signed off): 28 passed; failed: record

Setup slack is 45.8 ps at SS and hold slack 12.4 ps at FF. The outline is
11,634 um2 (goal 11,650). The timed endpoints grew because ``scan_en`` is
now timed in shift (design review G1), and the cells fell because the
buffer no longer counts free entries for eviction.

At the top, only the sign-off checks ``slack``, ``clocks`` and
``electrical`` were run. Slack passed in every mode and corner. Electrical
failed on one pin, with the line below.

::

    fail slew/func/SS: 1 pins over; worst rebuffer131/A 0.3303 ns (at most 0.32)

The repair at global route now keeps a slew margin of 10 ps. The top,
rebuilt from global route, then passed ``slack`` (48 of 48) and
``electrical`` (13 of 13).

Not run on this layout: the top's whole sign-off, flat timing, the views
and the project's other checks, and the release run. runs/signoff.csv still
holds release 1.0's figures.

2.17 Run 16: whole sign-off of release 1.1
------------------------------------------

``make signoff RELEASE=1`` was run on a clone of commit ``e661921`` with an
empty build folder. Both levels were rebuilt, and three faults came to
light one after the other.

First, ``make views`` stopped at the top's hand-off constraints for shift.
In that mode the bound from ``clk`` to ``pclk`` starts at ``[all_registers
-clock clk]``, which the timer writes back as a list of one ``get_cells``
query a register, and the hand-off script refused the list as a nested
command. It now joins such a list into one query of its kind (commit
``1899c19``), and still refuses a list that mixes kinds.

The bank's whole sign-off then failed only ``record``, as in run 15, and
the top's only ``levels`` (the bank's report said FAIL) and ``record``. Flat
timing failed hold at SS in func and shift, with the lines below.

::

    func  SS  setup WNS    25.2 ps  hold WNS    -4.3 ps TNS    -13.3 ps
              (desc_data[65] -> u_engine.u_front.u_queue.g_entry[2].descriptor_q[65]$_DFF_P_/D)  FAIL

The port net of each west input crosses a west bank on the upper layers for
about 136 um to a buffer in the spine. The global routes' estimate put
22.6 fF and 41 ps of wire on ``desc_data[71]``, and extraction 16.1 fF and
13 ps, so the repair at global route saw 32 ps of hold where the final
database had none. The descriptor queue's registers sit behind two gated
levels of the tree, about 90 ps after the reference register, so these
paths hold only through the wire and one buffer. Flat timing also counts
the port budgets from a mean that takes in the banks' registers, about
5 ps ahead of the spine's at SS.

A hold margin of 20 ps in place of 10 at both repairs was not enough: the
final database then missed hold by 3.6 ps at SS on ``desc_data[71]``. The
west inputs now take 40 ps more while the tree and global route stages
repair hold, which the constraints add only while a margin is set, so that
every report and sign-off mode keeps a minimum input delay of 0 (commits
``c2de103`` and ``5274bdc``). The top's figures are listed below (ps).

=========================  ===========  ===========  ===========
figure                     margin 10    margin 20    20, west 40
=========================  ===========  ===========  ===========
flow setup SS              16.8         21.1         21.6
flow hold SS               4.7          -3.6         41.8
flow hold FF               2.1          -1.6         16.9
sign-off setup             10.2         --           6.3
sign-off hold              1.6          --           16.8
flat hold, SS and FF       -4.3, 4.1    --           35.2, 12.4
hold buffers               4,154        --           4,526
=========================  ===========  ===========  ===========

The top's sign-off then passed every check but ``levels`` and ``record``,
and every project check passed on the final layouts, among them flat
timing (setup +30.7 ps in func and +6.3 ps in shift at SS, hold +12.4 ps at
FF), the views check and the partial rates at 4 to 10 entries. The worst
setup path of the top is ``rst_n`` to ``fab_wr_valid`` in shift, where
``scan_mode`` takes the reset round its synchronizer. ``make record`` wrote
these figures into runs/signoff.csv.

In a CI trial on the same RTL, the bank's mutation check stopped once with
``prlimit: failed to execute .../mutants/bench0/test=lost_byte.sh: Text
file busy``. The same check passed when run again on the same checkout,
and it has not recurred. It is a fault of the sign-off command's mutant
runner and changes no figure.

2.18 Run 17: release 1.1
------------------------

The release run was made on a fresh clone of commit ``63b0888``, whose
runs/signoff.csv holds the figures of run 16. It took 50 minutes on eight
threads and ended as below, with every project check passing. Both levels
came out exactly as in run 16 (equal final DEFs and figures).
runs/release-1.1.rst holds its record.

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS

2.19 Run 18: four merge entries and both floorplans derived again
-----------------------------------------------------------------

``MERGE_ENTRIES`` was set to 4 (commit ``65bef27``), since the spine's walk
keeps one word a bank partly written and runs 01 and 14 showed that the
entries above the first buy no rate (design review P4). The first synthesis
at four entries gave 10,864 bank cells against 17,289 at ten, and the merge
buffer synthesized alone gave 3,982 cells at four entries and 10,014 at
ten. The bank's floorplan then took a core of 105.894 um by 92.07 um from
its 53% starting utilization, the height still set by the depth macros.

A first layout kept the 12 um channels in front of the depth macros. A
count of the placed cells in 4 um columns showed that both releases put
about 11 um2 of cells in each channel and the merge buffer east of the
stencil column, so the channels held only the macros' pin wires. The
channel was cut to 4.32 um (commit ``84c77bc``), which shortens the loop
from the macros' outputs to the lanes. The figures of the bank are listed
below (ps, flow reports at SS unless named).

=========================  ===========  ===========
figure                     12 um        4.32 um
=========================  ===========  ===========
setup, global route        20.4         28.6
setup, final               25.9         39.6
hold, final, FF            11.2         14.7
router violations          0            0
easternmost macro edge     65.8 um      50.5 um
=========================  ===========  ===========

The top kept its die of 396 um by 198 um (plan, section 5.2), so the
spine rows grew from 129.22 um to 170.15 um wide. Global routing of the
four-entry top used 14.2% of the routing resource against 16.6% in release
1.1, and its tightest gcell stood at 112% of what detailed routing fills
against 113%. The top's utilization fell from 75.1% to 65.3% of the die
less the notch.

``make signoff`` then passed every check of both levels except ``record``,
since runs/signoff.csv still held release 1.1's figures, and the top's
``levels``, which read the bank's report. Every project check passed. The
lines below are from its log.

::

    SIGNOFF FAIL zrop_bank (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL zrop (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
    func  SS  setup WNS    40.9 ps TNS      0.0 ps (fab_rreq_ready -> u_engine.u_front.u_queue.request_view[16]$_DFF_P_/D)  hold WNS    25.2 ps TNS      0.0 ps (presetn -> u_control.u_reset_ctrl.u_pclk_reset_sync.stage2$_DFF_PN0_/RESETN)  pass
    func  FF  setup WNS   216.1 ps TNS      0.0 ps (fab_wr_ready -> u_engine.u_back.u_drain.fits$_SDFF_PP0_/D)  hold WNS     6.6 ps TNS      0.0 ps (presetn -> u_control.u_reset_ctrl.u_pclk_reset_sync.stage2$_DFF_PN0_/RESETN)  pass
    bank latency: PASS, every bank 5 cycles (limit 8)
    level           drop   limit
    zrop_bank      0.40%   1.00%  pass
    zrop           1.67%   2.00%  pass
    bank + top     2.07%   3.00%  pass
    ir share: PASS

The worst setup path of the top moved from the shift path ``rst_n`` to
``fab_wr_valid`` (+6.3 ps in release 1.1, now +109.2 ps) to the fabric read
request queue in func (+36.4 ps). The worst hold is now the removal check
of ``presetn`` at the ``pclk`` reset synchronizer at FF (+6.6 ps), against
+16.8 ps on another path in release 1.1. ``make record`` then wrote these
figures into runs/signoff.csv.

2.20 Run 19: release 1.2
------------------------

The release run was made on a fresh clone of commit ``c402870``, whose
runs/signoff.csv holds the figures of run 18. It took 37 minutes on eight
threads and ended as below, with every project check passing. Both levels
came out exactly as in run 18 (equal final DEFs, and equal figures but the
simulation time). runs/release-1.2.rst holds its record, with the figures
of release 1.1 and release 1.2 side by side. CI passed its 8 groups on a
clean clone of the same commit in 16 minutes.

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS

2.21 Run 20: the error_irq ECO
------------------------------

Release 1.3's error interrupt was made as a functional ECO on run 18's
routed top (plan, section 9). ``make eco`` applied the RTL patch to a copy,
synthesized it with the top's script (40,258 cells, the equivalence
reference), and ran the ECO stage on the frozen top's final database. The
stage found every net it joins by query, added the 11 cells that the plan
derives, and legalized them with every start cell locked. The largest move
from the cell each one joins was 1.6 um, and the detailed router finished
the 29 changed nets in 2.5 s with no violation left. The whole stage took
16 s and the final stage 43 s. The first tries stopped on a name that the
script shared with a tool script (``net``), and then on a net and a cell
that had one name, which the netlist reader refused, so the cells now take
names of their own.

The clock arrivals at every register of the two leaves that the new
registers joined were read before and after, at SS, as below.

=====================  =============  ============  ======
leaf                   spread before  spread after  added
=====================  =============  ============  ======
clknet_leaf_3_pclk     33.7 ps        34.0 ps       0.4 ps
clknet_leaf_90_clk     70.5 ps        70.6 ps       0.2 ps
=====================  =============  ============  ======

Sign-off of ``zrop_error_irq`` without the testbench checks passed 24
checks. ``goals`` failed only for the tile rates, which come from the
testbench, and ``record`` for want of a row. The frozen figures were 11
cells added and 0 moved, removed or resized, and 34 nets rerouted against
the plan's 58. Slack moved by less than a picosecond, as below (ps).

=====================  ===========  ===========
figure                 run 18       run 20
=====================  ===========  ===========
setup, SS, func        +36.4        +36.2
hold, FF               +6.6         +6.5
flow's hold, FF        +7.3         +3.6
power                  175.27 mW    175.27 mW
IR drop, top           1.67%        1.67%
=====================  ===========  ===========

The flow's hold figure fell because the port budgets refer to the ``pclk``
register nearest the mean arrival, and the new register moved that choice
to one whose early arrival at FF is 3.7 ps less. The ``presetn`` removal
check is timed against that reference, and sign-off, which chooses again
on the final layout, reads 6.5 ps. ``make eco-bad-names`` showed that a
missing instance, a missing port and an input gate of another kind each
stop the stage before anything is saved.

2.22 Run 21: whole sign-off of the released top
-----------------------------------------------

With the testbench patch in place, the whole sign-off of
``zrop_error_irq`` passed 30 checks and failed only ``record``, since
runs/signoff.csv had no row for it. Its testbench passed all twelve runs on
the patched RTL, with lines at 98.75%, branches at 98.48%, and mutants 27
of 30 and 14 of 20. Every project check passed on the released top with
the sign-off netlists and parasitics, as below. ``make record`` then wrote
its figures and kept those of the frozen top.

::

    SIGNOFF FAIL zrop_error_irq (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
    func  SS  setup WNS    40.9 ps TNS      0.0 ps (fab_rreq_ready -> u_engine.u_front.u_queue.request_view[16]$_DFF_P_/D)
    func  FF  hold WNS     6.5 ps TNS      0.0 ps (presetn -> u_control.u_reset_ctrl.u_pclk_reset_sync.stage2$_DFF_PN0_/RESETN)
    top chain 3: 2809 flip-flops, 2845 inversions, walking one after 2809 cycles, 5682 bits checked, 0 wrong: pass
    top chain 8: 422 flip-flops, 422 inversions, walking one after 422 cycles, 908 bits checked, 0 wrong: pass
    top stat_irq: 716 cycles checked, 0 unknown: pass
    zrop           1.67%   2.00%  pass
    cell kinds: PASS, zrop
    partial rates: PASS

2.23 Run 22: release 1.3
------------------------

The release run was made on a fresh clone of commit ``8a885d4``, whose
runs/signoff.csv holds the figures of run 21. It took 39 minutes on eight
threads and ended as below, with every project check passing. The frozen
top and the bank came out with release 1.2's final DEFs, and the ECO'd top
with run 21's, byte for byte. runs/release-1.3.rst holds its record. CI
passed its 9 groups on a clean clone of commit ``a53f4dd``, which adds only
the release records to it, in 17 minutes on eight threads.

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop_error_irq: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: PASS


2.24 Run 23: first layouts with spare cells
-------------------------------------------

Release 1.4 folds release 1.3's patches into rtl/ and tb/ and lays both
levels out again with spare cells (plan, section 10). The spare stage runs
between detailed placement and the clock tree. Its first attempts failed
in the ways below, and each fix went into the next run.

- The first stage legalized the spares with every placed cell locked, and
  in the bank's dense rows beside its pins the legalizer took modules 20 to
  51 um from their targets, which left 746 logic cells short of a module.
  Each spare now takes the free sites nearest its target, so no placed cell
  moves and no module moved more than 1.2 um.
- The clock tree stage stopped on ``Attempt to disconnect term SI of
  dont_touch instance``, because the scan reorder rewires the spare
  flip-flops. The reorder now frees them while it walks the chains.
- The first routed bank had +21.2 ps of setup slack, on a path from
  ``spare_clk_07_dff_0`` to ``scan_out[0]``. The reorder had made the spare,
  86 um from the bank's pins in the western macro channel, the last cell of
  chain 0. No chain now ends on a spare, and the bank read +27.4 ps.
- The bank's global route then left one gcell edge over the stencil column
  one track over its derated M6 capacity, with free tracks left, once the
  spares' scan links and clock leaves crossed there. M6 keeps its whole
  capacity in the bank, as it already did at the top.
- The domain rule gave the scan enable tree both clocks, so the top
  planned ``pclk`` modules all over the spine. Scan inputs, scan enables
  and asynchronous resets now give no domain (finding S8).
- On the first whole top the spare report found 8 repair buffers, added
  after the clock tree near the notch's north-east corner, with one spine
  module within 30 um in place of two. Empty rows inside the logic's
  bounding box now count as one clk cell a bin, which took the spine from
  46 to 49 modules.

The spare review (findings S1 to S11) came back before the first whole
layout and changed the modules: the bank module grew from 11 to 15 cells so
that it holds either half of release 1.3's change, and the spine module
took a BUFx2. The counts of the stage on the last layouts of the run are
listed below.

=====  =======  =====  =========================  ========================
level  modules  cells  share at the stage         spare flip-flops
=====  =======  =====  =========================  ========================
bank   15       225    1.86% of 12,100 cells      30 in the four chains
spine  49       882    1.90% of 46,381 cells      129 clk, 18 pclk
=====  =======  =====  =========================  ========================

The equivalence of the bank's final netlist with its RTL (``make
bank-equiv-final``) passed with the 30 spare flip-flops unmatched and
unobservable, as did the whole sign-off of both levels that followed.

2.25 Run 24: development sign-off of release 1.4
------------------------------------------------

``make signoff`` on the development build of commit ``a847ca2`` and its
document commits rebuilt the bank at eight threads, with the same final DEF
as at four, and signed off both levels. The bank passed every check that
applies. The top passed 29 checks and failed only ``record``, which still
compared with release 1.3's figures, and every project check passed, the
spare report and the floorplan check against release 1.3 among them.
``make record`` then wrote runs/signoff.csv, and the rows of release 1.3's
ECO top were taken out. The sign-off lines and the spare report's rules are
below.

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL zrop (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    statement of work's rule, 4 spare gates and 2 spare flip-flops of own domain within 20 um  12504 of  12504  100.0 %
    plan's rule, 1 bank module within 20 um                                                   12504 of  12504  100.0 %
    statement of work's rule, 8 spare gates and 3 spare flip-flops of own domain within 30 um  54336 of  54336  100.0 %
    plan's rule, 2 spine modules within 30 um, one of each own domain                         54336 of  54336  100.0 %
    release-floorplan: PASS, the floorplan is as in release 1.3

The figures against release 1.3 are listed below (ps, mW).

==========================  ===========  ===========
figure                      release 1.3  run 24
==========================  ===========  ===========
bank setup, SS              +54.3        +39.9
bank hold, FF               +14.4        +11.1
top setup, SS, func         +36.2        +32.6
top setup, SS, shift        +109.2       +95.8
top hold, FF                +6.5         +11.9
flat setup, SS, func        +40.9        +35.5
flat hold, FF               +6.5         +11.1
bank power                  39.46        39.40
top power                   175.27       175.65
IR drop, bank and top       2.07%        2.15%
==========================  ===========  ===========

The bank lost 14.4 ps of setup. Its worst path is of the same kind as in
release 1.3, from an ``in_depth`` input register into the conversion lanes
(``in_depth[33]`` to ``convert_depth[49]``, against ``in_depth[119]`` to
``convert_depth[117]``), and its clock ends differ by the same 42 ps. Its
logic takes 11 ps longer: repair after the clock tree, which now holds the
30 spare flip-flops, rebuilt the cone (cells named ``remap``) in another way
than in release 1.3. The cause was not traced further. The top kept the
kind of its worst paths, and its hold check on ``presetn`` gained 5.4 ps.
The flow's own final timing, now one mode and corner a session as sign-off
times, read +27.7 ps and +2.6 ps on the top, since the flow has one
extraction for both corners where sign-off extracts each corner with its
own RC.

The top's placed cells against its synthesis, from ``make cell-kinds``, are
listed below. Of the 16,002 cells that the layout adds, hold buffers (4,547)
and setup and slew buffers (8,770) are most, and each kind is split by what
it serves.

======================  =====  ==========  =====  =====  ===========  =====
kind                    scan   bank buses  ports  clock  other logic  all
======================  =====  ==========  =====  =====  ===========  =====
hold buffers            1,132  136         1,763  0      1,516        4,547
setup and slew buffers  1,827  1,652       190    0      5,101        8,770
======================  =====  ==========  =====  =====  ===========  =====

The other added cells are 852 gates rebuilt by repair (against 567 fewer
synthesized gates), 836 clock tree buffers, 678 port buffers, 4 tie cells
and the 882 spares. Scan accounts for 2,959 buffers (the scan enable tree
and the links between chains and banks), the ports for 1,953, and the bank
buses for 1,788.

2.26 Run 25: release run of commit 7e81a39
------------------------------------------

``make signoff RELEASE=1`` on a fresh clone of commit ``7e81a39`` took 37
minutes on eight threads and ended as below, with every project check
passing. Both final DEFs equal run 24's byte for byte, and the top's
figures equal run 24's. CI on a clean clone of the same commit then failed
its unit group: the control unit test still expected release 1.2's
``CTRL`` map and read bit 2, now ``error_irq_enable``, as an error. Commit
``26e2f79`` updated the test to the specification (4.3), and the release was
taken again on a later commit (run 27).

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS

2.27 Run 26: a metal-only change built from the spares
------------------------------------------------------

``make eco-spare-trial`` built a change of release 1.3's size from the
spares of the development top of run 24, whose layout the release runs
rebuilt byte for byte, on a copy of its final database. It makes ``CTRL``
bit 3 a register loaded from ``apb_pwdata[3]`` under the write strobe and
the ``pclk`` reset, as bit 2 is, with a two-stage copy into ``clk``
cleared by the ``clk`` reset. The lookups of eco/lib found the logic that it
joins by name, and ``use_spare`` took the nearest unused spares, as below
(``reports/trial_spares.txt``).

::

    spare_pclk_02_dff_0           SDFHx1_ASAP7_75t_R          13.9  u_control.u_apb_regs.irq_enable$_SDFFE_PP0P_
    spare_pclk_02_inv_1           INVx1_ASAP7_75t_R            0.8  spare_pclk_02_dff_0
    spare_pclk_02_inv_2           INVx1_ASAP7_75t_R            1.1  spare_pclk_02_dff_0
    spare_pclk_02_aoi22_0         AOI22x1_ASAP7_75t_R          1.4  spare_pclk_02_dff_0
    spare_pclk_02_nor2_1          NOR2x1_ASAP7_75t_R           0.6  spare_pclk_02_dff_0
    spare_clk_14_dff_1            SDFHx1_ASAP7_75t_R          10.3  u_control.u_completion.u_irq_enable_sync.stage2$_SDFF_PP0_
    spare_clk_14_nor2_1           NOR2x1_ASAP7_75t_R           0.7  spare_clk_14_dff_1
    spare_clk_14_dff_0            SDFHx1_ASAP7_75t_R           0.5  spare_clk_14_dff_1
    spare_clk_14_nor2_0           NOR2x1_ASAP7_75t_R           1.4  spare_clk_14_dff_0

The change was routed incrementally and extracted. Its first attempts
stopped on the dont_touch marks of the spares, their tie nets and the spare
flip-flops' output nets, and on a gate taken twice, since a gate whose
output net had no load yet still counted as unused. ``use_spare`` now frees
those marks while it rewires, and a gate counts as used once its output is
on a net. The base digest of the trial's final layout equals the release
top's, and sign-off's checks gave the lines below.

::

    PASS  frozen       5 of 5 items passed, 207 s
    PASS  slack        48 of 48 items passed, 355 s
    PASS  routing      6 of 6 items passed, 629 s
    SIGNOFF PARTIAL zrop_spare_trial (not signed off): 3 passed; not run: lock, design, ...

The slack of the nets that the change taps, before and after it, is listed
below (ps, worst at either corner, ``reports/trial_taps.txt``).

========================  =========  =========  ========  ========
net                       setup was  setup now  hold was  hold now
========================  =========  =========  ========  ========
``presetn`` synchronized  9,253.7    9,244.7    133.7     133.5
``CTRL`` not written      4,567.2    4,549.7    94.3      101.3
``CTRL`` written          5,465.1    5,404.7    94.3      114.9
``apb_pwdata[3]``         5,679.8    5,659.4    62.0      67.8
``clk`` reset             359.4      341.5      137.4     143.5
========================  =========  =========  ========  ========

The new register meets setup by 5.4 ns and hold by 61.7 ps at FF, and the
first synchronizer stage setup by 729.7 ps at SS. The trial has no RTL, so
sign-off's function, equivalence and crossing checks were not run on it.

2.28 Run 27: release 1.4
------------------------

The release run was made on a fresh clone of commit ``aa20100``, whose
runs/signoff.csv holds the figures of run 24. It took 34 minutes on
eight threads and ended as below, with every project check passing. Both
final DEFs equal those of runs 24 and 25 byte for byte. runs/release-1.4.rst
holds its record. CI passed its 8 groups on a clean clone of the same
commit in 14 minutes on four threads, beside the release run.

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS
