===================================
Abaft-ZROP implementation plan
===================================

1 Design
========

Abaft-ZROP is the depth format conversion and resolve engine of one GPU
render backend. It copies depth-stencil tiles between surface layouts,
converting the depth format, optionally resolving each pixel to one sample,
moving stencil between interleaved and separate planes, and re-encoding the
tile. It is built in ASAP7 and runs its core clock at 1.1 GHz (909 ps) at the
SS corner (0.63 V, 100 C), and from release 2.0 also at 1.2 GHz (833 ps) on
the same layout (section 12). The ports, registers and tile formats are
specified in the Abaft-ZROP interface specification.

The design has two levels. The top level ``zrop`` holds the spine and four
instances of the hardened bank partition ``zrop_bank``. The fixed names are
listed below.

=======================  ==============================================================
item                     names
=======================  ==============================================================
levels                   ``zrop``, ``zrop_bank``
bank instances           ``u_bank0`` NW and ``u_bank1`` SW (R0), ``u_bank2`` NE and
                         ``u_bank3`` SE (MY)
clocks                   ``clk`` core, 909 ps or 833 ps; ``pclk`` APB, 10 ns, asynchronous
resets                   ``rst_n`` for ``clk``, ``presetn`` for ``pclk``, active low
modes                    ``func``; ``shift`` with both clocks at 10 ns
top port prefixes        ``fab_``, ``desc_``, ``stat_``, ``apb_``, ``scan_``
bank port prefixes       ``req_``, ``rsp_``, ``cfg_``, ``scan_``
sizing parameter         ``MERGE_ENTRIES`` (4 to 10), 4 (first value 8, 10 in release 1.1)
=======================  ==============================================================

2 Data flow
===========

A descriptor names one tile copy. The copy engine in the spine reads the
source tile from the fabric, and the destination tile as well when the copy
keeps part of it (the fill). The decoder expands a tile to one quad (16
samples) a cycle, and each pixel of the quad goes to its bank. Each bank
converts the four samples of its pixel, resolves them when asked, places the
stencil bytes and writes the pixel word into the tile's slot. When all four
banks have sent the tile's depth range, the spine picks the encoding and
drains the slot one word a cycle from all four banks in lockstep, and the
encoder writes the tile back through the fabric write port.

The units are listed below with the first estimate of their cells.

==========================  =====  ==========================================================  ======
unit                        level  function                                                    cells
==========================  =====  ==========================================================  ======
conversion lanes (4)        bank   unorm24 and D32F both ways, round to nearest even, clamp    4,000
resolve compare             bank   min, max or sample zero of four converted samples           800
stencil steering            bank   stencil bytes between interleaved and separate words        1,500
merge buffer                bank   four partial words, read-modify-write, forward select       4,000
bank control                bank   port registers, slot addressing, drain, range tracker       4,500
bank rest                   bank   scan, clock gates, buffers                                  5,700
fabric ports                spine  256-bit read and write channels and their registers         1,400
tile decoder                spine  raw, delta8, delta16 and S8 tiles to one quad a cycle       3,500
bank buses                  spine  request and response buses to and from the four banks       3,000
tile encoder                spine  one quad a cycle to raw, delta8 or delta16 beats            3,500
copy sequencer              spine  descriptor queue, slots, fill interleave, drain schedule    2,500
APB registers               spine  surface settings, control, counters, crossings              1,200
spine rest                  spine  range store, scan, clock gates                              900
==========================  =====  ==========================================================  ======

The first estimate put the bank at about 22,000 cells with eight merge
entries and the spine at about 16,000. The merge buffer's row is given at
four entries, from a synthesis of the unit alone (3,982 cells, 646 of them
flip-flops). Each entry adds about 1,000 cells, so the six entries that
release 1.1 carried above four took about 6,400 cells of each bank.

The first synthesis at four entries (run 18 in the run record) corrects the
bank to 10,864 cells synthesized and 12,348 placed, which is the planned
size of the bank. Section 2.1 counts the spine's stores, which the first
estimate left out, and puts the spine at about 39,000 cells synthesized and
55,000 placed. The placed design is therefore about
4 x 12,400 + 55,000 = 104,600 cells with 16 SRAM macros.

2.1 Spine stores
----------------

Most of the spine's flip-flops sit in the stores listed below. Each is given
with its entries and their width, the data flow that sets its depth, and its
flip-flops counted from the RTL declarations. The last column gives the
count in the synthesized netlist of run 08 (``build/zrop/1_synth.v``) where
it differs, because synthesis drops bits that nothing reads.

.. list-table::
   :header-rows: 1
   :widths: 20 12 50 9 9

   * - store
     - entries x bits
     - depth from
     - flip-flops
     - synthesized
   * - write queue beats
     - 9 x 292
     - A beat's room is reserved at its drain read and freed when the fabric
       takes the beat, about nine cycles later, five of them the bank
       latency. Nine beats keep raw and S8 tiles at one beat a cycle. An
       entry is the beat, its address bits 39:5 and a last flag.
     - 2,628
     -
   * - write queue partial beat
     - 1 x 256
     - The narrow chunks of delta words gather into one beat.
     - 256
     -
   * - encoder tile queue
     - 2 x 140
     - The tile being encoded and the next, whose drain starts before the
       last beats of the first have left.
     - 280
     - 232
   * - encoder S8 half-tile buffer
     - 8 x 128
     - A separate S8 destination tile leaves as four plane beats after every
       eight drained words (32 pixels), so eight words of stencil bytes are
       held.
     - 1,024
     -
   * - decoder S8 half-tile planes
     - 2 x 4 x 256
     - The 8 quads of a half tile take their stencil from one beat of each of
       the four sample planes of the separate S8 tile, read ahead of the
       half's depth beats. The fill and source streams keep one set each.
     - 2,048
     -
   * - decoder hold beats and bases
     - 2 x 288
     - For each stream, one beat that serves more than one quad (the first
       beat of a raw quad, a delta beat) and the tile's delta base.
     - 576
     -
   * - decoder expand register
     - 1 x 694
     - One quad a cycle, one stage ahead of the bank request.
     - 694
     - 685
   * - read data buffer
     - 2 x 256
     - ``fab_rdat_ready`` comes from a register, so two beats keep the channel
       streaming while the head waits a cycle.
     - 512
     -
   * - descriptor queue
     - 4 x 129
     - Entries stay until their tile closes, so the depth bounds the reads
       in flight. Four keep S8 copies at the port rate up to 12 cycles of
       fabric latency (interface specification, section 5.2) and delta8
       copies at 16 cycles a tile beyond 30. An entry is the descriptor, two
       mask flags, the copy plan (26 bits) and the slot.
     - 516
     -
   * - tile hold
     - 32 x 25
     - One entry per slot, since every copy in flight holds a slot, filled
       and released in slot order. An entry is the copy's 24-bit tile index
       and a valid flag, and a request waits while a valid entry holds its
       tile index.
     - 800
     -
   * - bank request register
     - 4 x 176
     - One stage at the start of the 5-cycle bank latency (interface
       specification, section 8.4).
     - 704
     -
   * - bank capture register
     - 4 x 176
     - One stage at the end of the same latency.
     - 704
     - 701
   * - range deserializers
     - 4 x 135
     - One 70-bit range message per bank, gathered from five 14-bit beats.
     - 540
     -
   * - range combine
     - 2 x 74 and 133
     - One accumulator per SRAM pair, because consecutive slots alternate
       pairs, then one decide and one choose stage.
     - 281
     -
   * - per-slot range store
     - 32 x 35
     - One base, encoding and ready flag per slot. The 32 slots fill the two
       SRAM pairs (256 words at 16 words a tile, twice), and a range must
       wait out a stalled write port (design review, finding C3).
     - 1,120
     -
   * - tile record and status queue
     - 36 x 27
     - A copy keeps its record and its slot until its status enters the
       status register, so copies take at most 32 entries. The other 4 match
       the descriptor queue's depth and serve rejected descriptors, which
       take no slot.
     - 972
     -
   * - settings capture
     - 2 x 173
     - One capture in flight, held still in ``pclk`` and copied into ``clk``.
     - 346
     -
   * - APB registers
     - 1 x 174
     - The surface settings, the resolve mode and ``CTRL.irq_enable``.
     - 174
     -
   * - status snapshot
     - 2 x 66
     - One snapshot in flight, held in ``clk`` and copied into ``pclk``.
     - 132
     -
   * - other registers
     -
     - Read request setup (408 synthesized), tile addresses (216), pointers,
       counters, the step queue and the synchronizers.
     -
     - 1,041
   * - spine
     -
     -
     -
     - 14,680

The stores hold 14,307 flip-flops by the RTL count, and the synthesized
spine of run 08 has 14,680 flip-flops in 40,325 cells. The unit estimate
named only the descriptor queue and the range store, and the range store
alone takes 1,120 flip-flops against the 900 cells of the spine rest that
held it.
No descriptor leaves the descriptor queue while the record queue is full,
so a stream of rejected descriptors sent while ``stat_ready`` is held low
stops at 41 descriptors (interface specification, section 4.3).

The spine's 16,000 cells in the unit table are therefore an estimate that
synthesis corrects to about 39,000 cells with these stores (39,150 after
the write queue rework of run 05 in the run record).

3 Throughput
============

A delta8 depth tile is 9 beats. The decoder turns it into 16 quads in 16
cycles, each bank writes one pixel a cycle, and the drain and encoder take
16 cycles for the 9 beats written back, so one tile completes every 16
cycles in steady state. A bank writes the filling slot's SRAM pair while it
drains an earlier slot from the other pair, and the drain waits when both
fall on one pair. Raw tiles (32 beats), delta16 tiles (17 beats) and S8 tiles
(8 beats) are bound by the 256-bit ports.

3.1 Partial copies
------------------

A copy that keeps part of the destination reads the fill as well. Each word
that the copy covers only in part (a D24S8 word of a depth-only or
stencil-only copy, or an S8 word under a quad mask) gets its fill part and
its source part as two partial writes, which meet in the bank's merge buffer
and leave it as one SRAM write. The sequencer sends the fill step and the
source step of each quad one after the other.

The two partial-copy workloads of the testbench bound the rate as derived
below. Workload D is a depth-only copy from delta8 X8D24 into a raw D24S8
destination under a pixel checkerboard, so two banks take a fill part and a
source part of all 16 words and two banks take 16 full fill writes. Workload
S is an S8 to S8 copy under a quad checkerboard, so every bank word is
written in two parts. Each figure is the least number of cycles a tile that
the resource allows.

=========================================  ===========================================  ======  ======
resource                                   use per tile (workload D)                    D       S
=========================================  ===========================================  ======  ======
read port, one beat a cycle                9 source and 32 fill beats (S: 8 and 8)      41      16
write port, one beat a cycle               32 raw D24S8 beats (S: 8)                    32      8
decoder, one read beat a cycle             the read port's beats                        41      16
decoder, 16 samples or 32 stencil bytes    16 fill and 16 source quads (S: 4 and 4      32      16
a cycle                                    words of 64 bytes)
encoder, 16 samples or 32 stencil bytes    16 quads (S: 4 words of 64 bytes)            16      8
a cycle
bank request slot, one write a cycle       16 fill and 16 source writes (S: 4 and 4)    32      8
SRAM pair edges, one a cycle, two tiles    33 edges kept from drains by 32 partial      24.5    6.5
in turn on each pair                       writes in a row, and 16 drain reads (S: 9
                                           and 4)
merge buffer, E entries                    16 words (S: 4), each busy 2 cycles          32/E    8/E
=========================================  ===========================================  ======  ======

Consecutive tiles lie on alternate SRAM pairs, so each pair has two tiles'
time for the edges of one. Drain reads, which go to all four banks at once,
keep off a partial write's own and reserved edges in every bank. The merge
buffer's row follows from Little's law. A bank takes 16 partly written words
a tile, and the sequencer's walk keeps each one busy for two cycles (the
fill part is allocated at the end of its merge stage, the source part
completes the entry in the next cycle, the entry is picked for the source
part's reserved edge in the cycle after, and the next fill part takes its
place in that cycle). A tile of T cycles then needs 32/T entries on average,
and one at most. The buffer allows 8 cycles a tile at 4 entries and 3.2 at
10, so it is never the limit, and the read port sets 41 cycles for workload
D and 16 for workload S at every accepted ``MERGE_ENTRIES``. The buffer
stops being the limit at one entry, below the accepted range, so the rate
does not change from 4 to 10 entries. The statement of work expects partial-copy
throughput to scale with the entry count. Here it does not, because the two
parts of a word are sent in consecutive cycles and the read port binds at
any count.

The decoder fixes the walk. It takes one read beat a cycle and may take the
first beat of the next step early while it sends a step that needs no new
beat. A delta8 source quad needs half a beat, so a run of G source steps
leaves about G/2 - 1 cycles without a beat, and a tile in groups of G fill
quads followed by G source quads loses about 8 - 16/G cycles (G of 2 or
more). With fill and source steps in turn (G = 1) every source step is
followed by a fill step whose first beat it takes early, and nothing is lost.
A larger G would need a larger buffer for nothing, and more read beats held
ahead of the decoder to win back its losses.

Release 1.0 walked in groups of ``MERGE_ENTRIES - 2`` quads and left a gap of
one cycle after every partial write, in which the sequencer wrote nothing to
that pair. A tile's writes all go to one pair, so workload D's 32 partial
writes took 63 cycles (32 writes and 31 gaps, the last gap overlapping the
next tile's first write to the other pair). The gap set the rate, not the
buffer. Workload S took 16, since its 8 partial writes and their gaps fit in
the read port's 16 beats. The bank never relied on the gap (interface
specification, section 8.4), and it is gone.

A requester keeps a bank's buffer from overflowing by holding no more
partly written words than the limit (interface specification, section 8.5),
and the spine's walk holds one. The limit is
``MERGE_ENTRIES`` words with no hold-back. The buffer picks an edge's entry
a cycle ahead, so a completed entry is written no sooner than the completing
write's reserved edge, and a full write may take that edge, which leaves the
entry waiting uncounted. The next partial write's own edge is always free,
the buffer picks the waiting entry for it in that write's merge stage, and
the write takes the picked entry's place in the same cycle. Release 1.0's
bank could not do that last step, which its hold-back of two hid. It held
back two entries because the buffer also evicted its oldest incomplete entry
by read-modify-write when no more than one entry was free. An evicted word
whose second part then arrives takes a new entry that the spine no longer
counts, so any limit above ``MERGE_ENTRIES - 2`` overflowed. The buffer now
evicts only the words of a closed slot, and a requester that keeps the limit
can fill every entry.

The sequencer's walk keeps one word partly written, so its traffic uses one
entry of each buffer. ``MERGE_ENTRIES`` is therefore 4, the least accepted
value. Release 1.1 kept 10 entries only to bring the bank near the first
estimate of its size, and the six entries above four took about 6,400 cells
a bank that no traffic of the spine reached (section 2).

The entries past the first buy no rate in this design, since the read port
binds first. They serve the bank's own port rules. The interface
specification lets any requester hold up to ``MERGE_ENTRIES`` words of a
bank partly written and close a slot with partly written words, and the
bank must then merge every word without a stall. A requester that keeps
these rules, such as the bank's own testbench, fills all four entries and
drives the read-modify-write path of a closed slot, and the testbench
checks both. The partial rates of workloads D and S are 41 and 16 cycles a
tile at 4, 6, 8 and 10 entries (``make partial-rates``).

4 Clocks, resets and test
=========================

``clk`` enters at the north edge over the spine and is carried down the
spine by a trunk, with one branch to each bank's clock pin beside its bus
pins. Inside a bank, the SRAM clock pins hang on the register tree. ``pclk``
serves only the APB registers. Settings cross from ``pclk`` to ``clk``, and
counters back, through synchronized request and acknowledge levels, each
bounded by a maximum delay of one core period.

Both resets are asserted asynchronously and released through two-stage
synchronizers. A third synchronizer carries ``rst_n`` into the ``pclk``
domain, so that the APB side abandons a pending capture and clears its view
of the core's status as soon as the core is reset. Registers use synchronous resets, because the kit's scan
flip-flops have no reset pin. Every handshake output is gated by the
synchronizer's asynchronously asserted output, and every clock gate opens
while its domain is in reset.

Full scan covers both levels. The chains are listed below. The lengths are
estimates from the first synthesis and are updated in runs/.

==============================  ======  =====================================
chain                           clock   content
==============================  ======  =====================================
bank chains 0 to 3              clk     a quarter of the bank's flip-flops
top chains 0 to 7               clk     two bank chains and a spine segment
top chain 8                     pclk    the APB registers and synchronizers
==============================  ======  =====================================

In ``shift`` both clocks run at 10 ns, ``scan_mode`` is held at 1 and
bypasses the reset synchronizers, and ``scan_en`` is left free with an
outside budget of 4 ns. Its tree is therefore timed to every scan flip-flop
before each capture edge, and the capture paths are timed at the shift
clock with it. Clock gates take ``scan_en`` as their test enable.

5 Floorplan
===========

5.1 Bank
--------

The bank outline follows from a starting utilization of 53%, counted as
standard cells plus macros over the core. At four merge entries the
synthesized cells take 1,656.7 um2, each flip-flop counted at the area of
its scan twin, and the macros take 2 x 1,404.5 + 2 x 351.1 = 3,511 um2, so
the core is (3,511 + 1,656.7) / 0.53 = 9,750 um2. The depth macros are
84 um tall and the core keeps a band of at least 8 um of rows above them,
so the height is 92.07 um on the 0.27 um rows and the width is 105.9 um in
R0. The first estimate of 22,000 cells had given 126 by 92 um, and release
1.1 at ten entries 126.36 by 92.07 um.

The macros stand against the western edge, away from the spine, with their
pin edges (M4) facing east. The two depth macros (16.72 x 84 um) stand side
by side and the stencil macros (8.36 x 42 um) are stacked in a third column.
Each depth macro has a channel of 4.32 um in front of its pins. The
read-modify-write loop runs from the macro's outputs through the merge
buffer's forward select back to its inputs, but the buffer is placed with
the lanes east of the stencil column, where its entries meet the write data
of both pairs. The 12 um channels of release 1.1 held about 11 um2 of cells
each, and the merge buffer at four entries is 543 um2 in all (synthesized
alone, section 2), against 1,408 um2 at ten. The channel is therefore sized
for what must stand at the pins: the macro's 1.08 um halo, 3.24 um of rows
for buffers on its 139 inputs, and the M5 jogs that lift its 267 pin wires
to M6 over the next column. The columns then end 50.5 um from the western
edge, and conversion lanes, merge buffer, port registers and control fill
the 55 um next to the pins. Signals route on M2 to M6.

All bank pins lie on the east edge in its upper 55 um. The pin count is
listed below.

================  =====
group             pins
================  =====
request bus       176
response bus      176
settings          6
clock and reset   2
test              9
total             369
================  =====

At a 0.144 um pitch (three M4 tracks) the 369 pins take 53 um, inside the
55 um band. They all lie on M4, since M6 carries the bank's supply straps
and pins. The same pin order serves the mirrored copies, since mirroring about
the vertical axis keeps the order along the edge.

5.2 Top
-------

The top outline is 396 um by 198 um (2:1). The western banks stand at
x = 2 um, and the eastern ones, mirrored (MY), end 2 um from the east edge.
Each pair stands 10 um apart north to south (92.07 + 10 + 92.07 + 2 x 2 =
198 um). With a 5 um halo on each side, the spine is
396 - 2 x (2 + 105.9 + 5) = 170.2 um wide. The notch for the blend unit, 99 um by 39.6 um, is centred on the south
edge (x = 148.5 to 247.5 um) inside the spine and is kept free of cells,
wires and grid on every layer. The southern banks' bus pins face the spine
above the notch, between y = 39.6 and 94 um.

The derived areas are listed below.

==========================================================  ======================
item                                                        value
==========================================================  ======================
bank core                                                   105.9 x 92.07 = 9,750 um2
top bounding box                                            396 x 198 = 78,408 um2
notch                                                       99 x 39.6 = 3,920 um2
channel between a bank pair                                 10 um
top utilization, spine cells and banks over die less notch  about 65% planned
top utilization, over the bounding box                      about 62% planned
==========================================================  ======================

The spine's area follows from its placed cells at a local density of at
most 44%. Release 1.1 placed 9,375 um2 of spine cells and taps on about
21,500 um2 of spine rows (44%, run 17). It routed without overflow, but its
tightest gcells stood at 113% of what detailed routing fills, and any
further cut of M6 left one gcell edge of the write queue a track over, so
44% is taken as the most at which the spine's buses and stores route. At
four entries the spine places 9,619 um2 (run 18), which needs 21,900 um2 of
rows, a spine about 131 um wide. The die would then be
2 x (2 + 105.9 + 5) + 131 = 357 um wide at 198 um, 1.8 to 1.

The rules allow no die that small. Its height is set by the banks, since
the depth macros fix a bank at 92.07 um and the 10 um channel between a
pair holds the 231 west pins at its mouth, which they fill from y = 94.0
to 104.0 um on every second track of M2, M4 and M6. At that height the 2:1 shape gives 396 um, so
the die stays 396 by 198 um and the width that the smaller banks free goes
to the spine. The spine is 170.2 um wide at a local density of 32%, and the
top utilization is 65.3% over the die less the notch against the plan's
65%, and 62.0% over the bounding box (run 18). The floorplan check holds
the top between 62% and 68% of the die less the notch.

West-edge pins (about 230: descriptors 98, status 30, APB 83, test 20) lie at
the mouth of the channel between the western banks, on M2, M4 and M6, and
their wires cross the channel to the spine. Fabric pins (604) lie on the
spine's stretch of the north edge. The top routes on M2 to M7, and over the
banks on M7 only. M8 and M9 carry power.

6 Power
=======

Each bank has M1 and M2 rails, M5 and M6 straps over the whole partition,
the macros' M4 pins joined from M5, and its supply pins on M6. The top adds
M5 and M6 straps in the spine, a mesh on M8 and M9 over the die less the
notch, and M7 vias down to the banks' M6 pins. Supplies enter on M9 at feed
points every 50 um in both directions, VDD and VSS offset by half a pitch,
taken by query from the M9 straps. Points that would fall in the notch are
replaced by points just north of its corners.

The static drop limit of 3% is shared out as 1% inside the bank and 2% at the
top, since the drops of the two levels add. The analysis assumes 8 mW for
each 256x128 macro and 3 mW for each 256x32 macro.

7 Timing budgets
================

The top's port budgets are the specification's, counted from the mean clock
arrival at the port registers, with driver BUFx2_ASAP7_75t_R and a 4 fF
load. They are listed below for the 1.1 GHz grade. Section 12.1 gives those
of the 1.2 GHz grade.

================  ======  ===============
ports             clock   budget outside
================  ======  ===============
``fab_``          clk     455 ps
``desc_``         clk     360 ps
``stat_``         clk     360 ps
``apb_``          pclk    4 ns
``scan_``         shift   4 ns
================  ======  ===============

Uncertainty is 27 ps for setup and 8 ps for hold, with 5% derates on cells
and nets (10% on the SRAM macros, whose views are typical only).

The bank's budgets are the project's. Every bank port is registered inside
the bank, so the bank's own share is a register's setup or clock-to-output
plus the pin wire, about 150 ps. The farthest bank pin lies about 100 um of
wire from the spine's request and capture registers (the southern banks,
around the notch), which with repeaters and the registers' own delays costs
about 300 ps. Each bank input and output is therefore given 600 ps outside
the bank, leaving the bank 309 ps, and the spine keeps the rest for its
register, the bus wire and the capture register.

For hold, every bank input is driven by a spine register. Its clock-to-output
at FF with the early derate is about 34 ps, and a spine port register leads
the mean clock arrival by at most 9 ps, so each bank input has a minimum
outside delay of 25 ps. A minimum of 0 would add about three hold buffers to
each of 183 inputs. Flat timing across both levels checks the real paths.

8 Proof
=======

The specification and a Python reference model come before the RTL. A
self-checking top-level testbench, written from the specification alone,
tests the bank where it stands (all four copies). Its sustained workload is a
stream of delta8 X8D24 to delta8 D32F copies with depths in [0.5, 1), which
prints the cycles per tile over the steady state (16 or less). Another run
streams S8 copies (8 cycles a tile expected). Two Murphi models check the
merge buffer's pipeline and the spine-to-bank messages.

9 Error interrupt
=================

The error interrupt of the interface specification (4.3, 6 and 7) came with
release 1.3 as a functional ECO on release 1.2's routed top level. From
release 1.4 on it is part of the base: the RTL holds it, synthesis maps it
with the rest of the spine, and the top is laid out again with it. Its logic
is release 1.3's. Release 1.3 itself rebuilds from its release commit. The
sections below keep the ECO's own figures, because the spare cells of
section 10 are sized from them.

9.1 Cells
---------

The change joined logic that the frozen top already held: the write strobe
and pclk reset of ``CTRL.irq_enable``, the buffered ``apb_pwdata[2]``, the
two halves of the CTRL address decode, the read strobe, the read data bit 2
ahead of its output buffer, the clk reset of the ``irq_enable``
synchronizer, the error transfer at the input of ``error_event`` and the
idle pulse at the input of ``stat_irq``. The cells
that it needed are listed below. ASAP7's scan flip-flop has only an inverted
output, so each register whose true value is read needs an inverter.

======================================  ======================  =====
function                                cells                   count
======================================  ======================  =====
``CTRL.error_irq_enable`` register      SDFHx1, AO33 load, INV  3
synchronizer, two stages                2 SDFHx1, 2 NOR2 clear  4
``stat_irq`` input                      INV, AO21               2
``CTRL`` read of bit 2                  NOR3 decode, AO21       2
total                                                           11
======================================  ======================  =====

The ECO's sign-off goal allowed twice this count (22). It added 11 cells and
moved or removed none.

9.2 Nets
--------

The change made 11 nets. It also changed the pins of the start nets that it
joined: the eleven logic nets named in 9.1 (the write strobe and its
complement count apart), two clock leaves, three scan enable leaves and the
two scan outputs after which the new registers enter their chains, which is
18 nets in all. The ECO's goal bounded the rerouted nets at 58, for these 29
and one pushed-aside neighbour of each, and the router rerouted 34.

9.3 Clocks and scan
-------------------

In the ECO the new register of ``CTRL`` hung on the pclk leaf of
``irq_enable``, and the synchronizer's stages on the clk leaves of the
``irq_enable`` synchronizer, so that no tree was rebuilt. The new register followed
``irq_enable`` in the pclk scan chain (chain 8), and the two stages followed
the ``irq_enable`` synchronizer in its clk chain. In the base the chains are
stitched with these registers like any other.

10 Spare cells
==============

Both levels carry spare cells in their base layers, so that a late logic
change costs a metal change only. Spares serve no function of the base and
are kept out of the RTL and the synthesized netlist. They are counted apart
from the logic in every cell figure. The spares are sized from the one
change that this design has taken after layout, release 1.3's error
interrupt (section 9): 8 gates and 3 flip-flops on the spine, joined to APB
register logic on ``pclk`` and to the completion unit on ``clk``. The spine
must take a change of that size anywhere in its logic, and the bank a change
of half that size (4 gates and 2 flip-flops) anywhere in its logic.

10.1 Kinds and modules
----------------------

Spares come in modules, each a group of gates, scan flip-flops and two tie
cells, placed together. Every kind is one that the design already uses, in
its RVT flavour. Gates are x1 but for the XOR2 and the buffer, whose x2 the
design uses. The flip-flop is the chains' own SDFHx1. The module contents are
listed below.

=========  ===========  ===========  ==========
kind       cell         spine count  bank count
=========  ===========  ===========  ==========
inverter   INVx1        3            3
NAND2      NAND2x1      2            1
NOR2       NOR2x1       3            3
AOI21      AOI21x1      1            2
OAI21      OAI21x1      1            0
AOI22      AOI22x1      1            1
XOR2       XOR2x2       1            1
buffer     BUFx2        1            0
gates                   13           11
flip-flop  SDFHx1       3            2
tie high   TIEHIx1      1            1
tie low    TIELOx1      1            1
cells                   18           15
=========  ===========  ===========  ==========

Release 1.3's AO33, AO21 and NOR3 gates are not spare kinds. Written in the
spare kinds, its change takes 14 gates and 3 flip-flops, listed below by
part. A spine module alone holds 13 gates, so the spine's rule asks for two
modules within reach, which give 26 gates in the right mix.

===============================  =====================================  =====
part                             spare gates                            count
===============================  =====================================  =====
``CTRL.error_irq_enable``        INV (q), INV (reset), AOI22, NOR2      4
synchronizer clears              NOR2, NOR2                             2
``stat_irq`` input               INV, AOI21, INV                        3
``CTRL`` read of bit 2           NOR2, INV, NOR2, AOI21, INV            5
total (INV 6, NOR2 5, AOI21 2,                                          14
AOI22 1)
===============================  =====================================  =====

A bank module must hold either half of such a change. The ``pclk`` half (a
register with load and reset, read back into a read data bit) has seven
inputs to combine, so it needs gates whose inputs less one sum to at least
7. It fits as INV (q), AOI22 (load), NOR2 (reset), NOR2 and NOR2 (decode),
AOI21 and INV (read), which is INV 2, NOR2 3, AOI21 1 and AOI22 1. The
``clk`` half (two synchronizer clears, INV, AO21) fits as NOR2 2, INV 2 and
AOI21 1. The bank module holds both mixes, and its XOR2 and NAND2 serve a
change of another shape.

A spine module is of one clock domain: its flip-flops are clocked by ``clk``
or by ``pclk``. The bank has ``clk`` alone.

10.2 Reach and count
--------------------

Reach is the straight distance between cell centres, from every logic cell
of a level to the spare cells. A route between them is at most the
Manhattan distance, 1.41 times the reach (42 um in the spine, 28 um in the
bank), unless it must go round a macro or the notch. Logic cells are all
standard cells but taps, fillers, clock tree cells and the spares. A cell's
clock domain is that of the registers whose data inputs it reaches (for a
register, its own clock, and for a cell that drives an output port, the
port's clock). Scan inputs, scan enables and asynchronous resets are not
data, so the scan enable tree and the raw reset nets take no domain from
them. The ``rst_n`` trunk up to the scan bypass of the ``pclk`` side's
reset synchronizer is the exception, since the synchronizer's output is
data of ``pclk`` registers, so its buffers need a ``pclk`` module too. The rules are listed below. A module is within reach when all its
cells are.

=====  ======  ===========================================================
level  reach   within reach of every logic cell
=====  ======  ===========================================================
spine  30 um   two spine modules, of which one is of each of the cell's
               domains, so at least 26 gates and 3 flip-flops of its domain
bank   20 um   one bank module, so at least 11 gates and 2 flip-flops
=====  ======  ===========================================================

The modules are placed where these rules need them, by a greedy cover of the
logic cells, with the reach shortened by 3 um for the spread of a module's
cells. Up to release 2.1's first layouts, the spine's rows inside the
logic's bounding box that held no logic at the stage counted as one cell a
4 um bin, because repair after the clock tree puts buffers on long nets
there. Since the global route stage moves such buffers into reach (10.3),
those rows take no modules of their own. Each step puts the next module on the logic, where it serves the most
cells still short of their rule, at least half the shortened reach from
every module before it. The bank's narrow channels in front of the depth
macros hold logic (the macros' input buffers) that no module east of the
stencil column reaches, so they take modules of their own. The placed counts
of the stage are listed below against the limit of 2% of each level's placed
cells (spares included).

=====  =======  =====  ==================================
level  modules  cells  share of placed cells
=====  =======  =====  ==================================
spine  45       810    1.8% at the stage, 1.4% when final
bank   15       225    1.9% at the stage, 1.8% when final
=====  =======  =====  ==================================

Every bank placement carries the bank's spares, since the four are one
netlist. A change inside the bank therefore changes all four copies alike.
The mirrored banks (MY) mirror their spares with their logic, and reach is
the same in both orientations.

10.3 Stage
----------

The spares are placed by a stage of their own between detailed placement and
the clock tree. The logic and its repair buffers then have their places, so
the modules go where the logic is. Each spare takes the free sites nearest
its module's target, so no placed cell moves, and is then fixed. The clock
tree, built next, takes the spare flip-flops as sinks, and hold repair after
it sees their scan paths. Every spare and every spare tie net is kept from
resizing, buffering and removal. The chain links into and out of the spare
flip-flops stay open to hold repair.

The stage checks its own result against the rules of 10.2, with the exact
places of the spare cells, and adds a module where a cell falls short. It
fails, with the count and the first short cells, when the spares would
exceed 2% of the placed cells or when cells are still short after four
rounds. The cover is deterministic: bins are taken in a fixed order and a
tie goes to the first.

Repair after the stage adds buffers beside the logic and moves some buffers
along their nets, and a few of them land just out of reach. In release
2.1's first layouts two spine cells were short on the final layout: a
buffer on the raw ``rst_n`` trunk, which also feeds the ``pclk`` side's
reset synchronizer and so needs a ``pclk`` module, and a slew buffer at the
spine's east edge with one module in reach. The top's global route stage, the
last that adds or moves cells, therefore moves every logic cell that is
short to the nearest place, within 12 um, where it is in reach with 1 um in
hand, before it legalizes. After legalization it checks every logic cell at
the full reach and stops on a short one. The spare report checks the final
layout.

10.4 Connections
----------------

Every spare input is tied to a tie cell of its own module. The inputs of
INV, NOR2, XOR2 and BUF and the flip-flops' D inputs are tied low. The
inputs of NAND2, AOI21, OAI21 and AOI22 are tied high. The loads on each tie
cell are listed below. A change takes its constant from the same tie cells.
Gate outputs are unconnected.

=====  ========  =========
level  tie low   tie high
=====  ========  =========
spine  15        14
bank   13        12
=====  ========  =========

A spare flip-flop is clocked from its domain's clock tree, as any other
register is: its clock pin is on the domain's root net when the tree is
built, so it ends on an ungated leaf of that tree. Its scan enable is that of
the chain flip-flop that it follows. It enters the chain of its domain after
the nearest chain flip-flop whose output drives a single scan input, and the
tree's scan reorder then walks it with its leaf. No chain ends on a spare,
whose fixed x1 cell would drive the scan output's wire. A used spare
flip-flop keeps its clock, its scan enable and its place in the chain, and
only its D input and its output loads change, so the design stays full scan.
A change that needs a register on a gated leaf takes a hold mux from the
spare gates. The spine has 147 spare flip-flops and each bank 30, about 1% of
the registers, which adds less than 1% to their clock power.

10.5 Timing of a used spare
---------------------------

A used spare is a small fixed cell that drives up to 42 um of wire to the
logic that it joins, and each of its inputs taps a net that its own driver,
which a metal change cannot resize, must then carry as well. A change on a
path with less slack than that stage's delay cannot close in metal alone.
The spine's BUFx2 lets a tap on such a net cost one input pin.

A trial change of release 1.3's size was built from the spares on a copy of
the release 1.4 top (``make eco-spare-trial`` of release 1.4's commit):
``CTRL`` bit 3 as a
register loaded from ``apb_pwdata[3]``, from an AOI22, a NOR2, two
inverters and a ``pclk`` flip-flop of one module, with a two-stage copy into
``clk`` from two NOR2 and two flip-flops of a module 14 um away. At SS the
used AOI22x1 took 34.7 ps and the NOR2x1 23.1 ps inside their module, and the
spare flip-flop drove 4.6 fF across to the other module in 120 ps. The nets
that the change tapped lost at most 61 ps of setup slack, on paths with
microseconds in hand, and the ``clk`` reset net 18 ps (from 359 to 341 ps).
Sign-off's frozen check passed with the base layers kept.

10.6 Bank slack for the next base
---------------------------------

Release 1.4's bank closed setup at +39.9 ps against release 1.3's +54.3 ps,
with the same netlist and placement up to the spare stage. The reports of
both releases show where the margin went. Release 1.3's timing repair on
the global routes started a bank-wide sizing pass, which upsized the
``in_depth`` and ``convert_depth`` registers and the gates between them
(2,141 cells resized, 33 of the 128 ``in_depth`` registers to SDFHx4). In
release 1.4 the same repair found no endpoint within its margin, changed no
cell and was taken back, so that cone reached sign-off with the sizes that
the clock tree stage left: 11 ps more logic and 2.3 ps more setup time on
the worst path. The 30 spare flip-flops on the bank's clock root gave the
tree builder 2,076 sinks in place of 2,046, and it built another tree
(depth 5 in place of 6 to 7, skew 19.6 ps in place of 8.3 ps), after which
the worst endpoint at the global-route repair stood at 21.5 ps in place of
14.9 ps. Release 1.3's margin on the cone was therefore a side effect of
that pass, not a sizing made for it.

A later base should size the cone on purpose: a global-route setup repair
margin that covers the difference between estimated and routed timing (25
ps in place of 10), or a tree built over the registers alone with the spare
flip-flops hung on its leaves afterwards, as the SRAM clock pins are.
Neither was tried. Why release 1.3's pass started at 14.9 ps, above the 10
ps margin, is not shown by its log.

11 Stretched interrupt
======================

Release 1.5 adds ``CTRL.irq_stretch`` (interface specification, 4.3, 6 and
7): while it is 1 in the ``clk`` domain, each cycle in which release 1.4
drives ``stat_irq`` high is followed by one more high cycle, so that a
collector that samples ``stat_irq`` at half the rate of ``clk`` sees every
pulse. It is the first change built from the spares of section 10. The top's
base layers stay those of release 1.4, the change is made in metal and vias
from spine spares alone, and the bank is not changed. From release 2.0 on
the same logic is written in the RTL (section 12), and the sections below
describe release 1.5's change as it was made.

11.1 Logic
----------

The RTL change is a patch on release 1.4 (``eco/irq_stretch``). The APB
register file gains bit 3 of ``CTRL``, written and reset as bits 1 and 2 and
read back at bit 3. The completion unit gains a two-stage synchronizer of
its own for the bit and a register ``irq_pulse_previous`` that holds release
1.4's interrupt value of the cycle before. The interrupt register then
takes ``pulse | (irq_stretch_synced & irq_pulse_previous)``, where ``pulse``
is release 1.4's next value, and every new register is cleared by its
domain's synchronized reset. In gates the clear of a register is a term of
its D input: release 1.4's next value already carries the ``clk`` reset in
its AO32, which clears ``irq_pulse_previous`` too, and the stretch term is
gated by the synchronized ``rst_n`` in the AOI21, so that both registers
take 0 on an edge in reset as the RTL does.

In the layout, release 1.4's ``stat_irq`` register keeps its name, its place
and the port, and takes the stretched value at its D input. Its old input,
release 1.4's next value behind a hold buffer, goes to a spare flip-flop,
which becomes ``irq_pulse_previous``. Written in the spare kinds, the change
takes the cells listed below by part. The scan flip-flop has only an
inverted output, so a register whose true value is read needs an inverter.

===========================  ============================================  =====  =====
part                         spare cells                                   gates  flops
===========================  ============================================  =====  =====
``CTRL.irq_stretch``         SDFH, INV (true value), INV (reset, active    4      1
                             high), AOI22 (load), NOR2 (reset)
``CTRL`` read of bit 3       OAI21 (decode and bit), INV                   2      0
synchronizer                 2 SDFH, 2 NOR2 (``clk`` reset clears)         2      2
stretch                      SDFH (previous pulse), NOR2 (both),           3      1
                             AOI21 (pulse or both, reset), INV
total                        INV 4, NOR2 4, AOI22, OAI21, AOI21, 4 SDFH    11     4
===========================  ============================================  =====  =====

The read path follows release 1.4's netlist: ``apb_prdata[3]`` is a NOR2 of
the read strobe's complement and of ``read_data[3]``'s complement, so the
OAI21 ORs the complement of the ``CTRL`` address decode with the register's
QN and ANDs the result with ``read_data[3]``'s complement, and the inverter
gives the NOR2 its new input. The ``pclk`` part fits one ``pclk`` module (7
of its 18 cells, all three of its inverters), and the ``clk`` part one
``clk`` module (8 of its 18 cells, all three flip-flops and all three NOR2).

11.2 Spares
-----------

The stage takes the ``pclk`` module nearest to ``CTRL.irq_enable`` and the
``clk`` module nearest to the interrupt register that still hold the
spares of their part, and within a module the spare nearest to the cell
that it joins. The spares of the run of release 1.5 are listed below, with
the distance between cell centres to that cell.

=========================  ========================================  ================================  ========
spare                      role                                      joins                             distance
=========================  ========================================  ================================  ========
``spare_pclk_02_dff_0``    ``CTRL.irq_stretch`` register             ``irq_enable`` register           13.9 um
``spare_pclk_02_inv_1``    true value                                the register                      0.8 um
``spare_pclk_02_inv_2``    APB reset, active high                    the register                      1.1 um
``spare_pclk_02_aoi22_0``  load, complement                          the register                      1.4 um
``spare_pclk_02_nor2_1``   next state                                the register                      0.6 um
``spare_pclk_02_oai21_0``  read of bit 3                             ``apb_prdata[3]`` NOR2            18.5 um
``spare_pclk_02_inv_0``    ``read_data[3]``, complement              ``apb_prdata[3]`` NOR2            19.4 um
``spare_clk_14_dff_1``     synchronizer, first stage                 ``stat_irq`` register             18.8 um
``spare_clk_14_dff_0``     synchronizer, second stage                first stage                       0.5 um
``spare_clk_14_nor2_1``    first stage input, clk reset clear        first stage                       0.7 um
``spare_clk_14_nor2_0``    second stage input, clk reset clear       second stage                      1.4 um
``spare_clk_14_dff_2``     ``irq_pulse_previous``                    ``stat_irq`` register             20.5 um
``spare_clk_14_nor2_2``    stretch and previous pulse                ``stat_irq`` register             18.9 um
``spare_clk_14_aoi21_0``   stretched value, complement               ``stat_irq`` register             18.6 um
``spare_clk_14_inv_0``     ``stat_irq`` register input               ``stat_irq`` register             18.1 um
=========================  ========================================  ================================  ========

Constants come from each module's own tie cells only, and no used gate keeps
a tied input. Every used flip-flop keeps its clock leaf, its scan enable and
its place in its chain, and only its D input and its output loads change.
The ``pclk`` register sits on an ungated ``pclk`` leaf and the three others
on ungated ``clk`` leaves, so the clock tree is unchanged.

11.3 Taps and their timing
--------------------------

The change taps the nets listed below. Each one's driver, which a metal
change cannot resize, carries the added pins and wire. The release 1.4
interrupt value is tapped ahead of its hold buffer for the AOI21: behind
the buffer, with the two added gates and their wire, the path from
``stat_ready`` missed setup by 5.3 ps in the stage's first run, and ahead of
it the gates' own delay gives back the hold that the buffer gave. The
figures are the stage's worst slack through each net before and after the
change, from both corners timed in one session with the stage's own
extraction, so they are estimates until sign-off times the layout.

==========================================  ================  ==============  ===========
net (signal)                                setup ps          hold ps         joins
==========================================  ================  ==============  ===========
``net16471`` (pulse, behind buffer)         86.5 to 32.7      51.5 to 68.2    previous D
``_41261_`` (pulse, ahead of buffer)        86.5 to 25.2      51.5 to 68.2    AOI21 B
``net4822`` (``rst_n`` synchronized)        371.4 to 298.2    125.0 to 129.2  AOI21 A2
``net6712`` (``clk`` reset, high)           359.4 to 341.3    137.4 to 143.6  both NOR2 B
``net12287`` (``presetn`` synchronized)     9253.7 to 9244.1  133.7 to 135.2  INV
``_20601_`` (``CTRL`` not written)          4567.2 to 4530.3  94.3 to 111.0   AOI22 A1
``_41032_`` (``CTRL`` written)              5465.1 to 5385.7  94.3 to 125.5   AOI22 B1
``net34`` (``apb_pwdata[3]``)               5679.8 to 5660.6  62.0 to 68.0    AOI22 B2
``net6953`` (``read_data[3]``, complement)  1301.0 to 1179.8  102.1 to 139.8  OAI21 B
``_15569_`` (not the ``CTRL`` address)      1412.1 to 1392.6  94.3 to 111.0   OAI21 A1
==========================================  ================  ==============  ===========

The new registers' D inputs have the slack listed below in the same run.
The worst setup is the interrupt register's, from ``stat_ready`` through
release 1.4's interrupt logic and the AOI21 and inverter, and the worst
hold is the second synchronizer stage's, fed from the first through one
NOR2.

=============================  ==========  ==========  =========  =========
register                       setup SS    setup FF    hold SS    hold FF
=============================  ==========  ==========  =========  =========
``CTRL.irq_stretch``           5389.5      5683.2      131.8      67.1
synchronizer, first stage      451.2       652.2       285.1      144.6
synchronizer, second stage     446.8       649.9       89.8       36.5
``irq_pulse_previous``         32.7        279.3       146.0      68.2
``stat_irq`` register          25.2        277.3       117.3      52.9
=============================  ==========  ==========  =========  =========

The figures include the 27 ps setup and 8 ps hold uncertainty. Sign-off
times the routed change with each corner's own extraction and 5% OCV, and a
partial sign-off run (run 28) read +23.2 ps of setup at SS for the path from
``stat_ready`` to the interrupt register, now the top's worst setup path
(release 1.4: +32.6 ps elsewhere), and +12.5 ps of hold.

The first stage's setup from the ``pclk`` register (720.7 ps) is the
crossing's and is not a timing requirement. The crossing net, the
``pclk`` register's QN, runs 16 um from one module to the other and has
four loads (the chain's next scan input, the true value's inverter, the
read's OAI21 and the first stage's NOR2): 5.2 fF with a slew of 80 ps at
SS. The QN nets of the three ``clk`` flip-flops carry 1.4 to 1.9 fF with
slews under 40 ps. The resets reach the new
registers as data: the ``clk`` reset clears both stages through their NOR2,
the synchronized ``rst_n`` gates the stretch term in the AOI21, and the
synchronized ``presetn`` clears the ``pclk`` register through its inverter
and NOR2, each with the slack of the table above. ``stat_irq`` itself keeps
release 1.4's register and output path (293.6 ps of setup and 56.3 ps of
hold at the port).

11.4 Layers and nets
--------------------

The change is planned on metal 1 to metal 4 and the vias between them:
the touched nets are routed on metal 2 to metal 4, and metal 1 and V1 to
V3 carry their ways into pins. Every touched net is routed without timing
and held to those layers, since the routers otherwise raise a net to the
layers that its slack asks for (a first run put new nets on metal 5 to
metal 7). One tapped net cannot stay
there: ``apb_pwdata[3]`` already runs on metal 5 from its west pin, and the
incremental route takes off the wire of every net whose pins change, so its
new route may use metal 5 again. That net alone is held to metal 2 to
metal 5, and the frozen layers are metal 6 to metal 9 and the vias from V5
up. No other touched net had wire above metal 4 in the base. Since the
frozen check leaves metal 5 and V4 open to every net, ``make
stretch-layers`` compares the routes of both layouts net by net and fails
where any other net changed there.

The change makes 11 nets and changes the pins of 18 base nets: the ten taps
of 11.3, the QN nets of the four used flip-flops, which are also scan nets,
and the two tie nets of each module, which lose pins. Its sign-off goal
bounds the rerouted nets at twice these 29 (58), and no cell may be added,
removed, moved or resized.

12 1.2 GHz speed grade
======================

Release 2.0 adds a speed grade at 1.2 GHz: ``clk`` at 833 ps at the same SS
corner, with the same uncertainty, derates, modes and names. One design and
one layout of each level serve both grades, so the layout is closed at
833 ps and signed off at 833 ps and at 909 ps. The RTL is release 1.5's,
with the stretched interrupt of section 11 written into it. Outlines, pins,
pin order, SRAM places and bank placements stay those of release 1.4.

12.1 Budgets
------------

The budgets of both grades are listed below. The fabric, descriptor and
status budgets keep the shares of the period that 455 ps and 360 ps are of
909 ps, so each grade's constraints compute them from the period as
455/909 and 360/909 of it. APB and scan keep their 4 ns.

==============================  ==========  ==========
boundary                        909 ps      833 ps
==============================  ==========  ==========
``fab_`` outside the top        455.0 ps    416.9 ps
``desc_``, ``stat_`` outside    360.0 ps    329.9 ps
``apb_`` on ``pclk``            4 ns        4 ns
``scan_`` in shift              4 ns        4 ns
bank port, inside the bank      309 ps      309 ps
bank port, outside the bank     600 ps      524 ps
==============================  ==========  ==========

The bank's share is a port register's setup or clock-to-output and its pin
wire, which does not shrink with the period, so the bank keeps 309 ps and
the spine's side of every bus path loses the 76 ps. A flat slack alone
cannot show that split, since a short bank side hides a long spine side,
so flat timing also measures the spine's side of the worst path through
the inputs and through the outputs of each bank, against the outside
budget of the grade: the late arrival at the bank pin less the mean clock
arrival at the bank's registers, and for an output the mean arrival plus
the period, less the setup uncertainty and the pin's required time. Every
bus path keeps its cycle count, and a miss of that check would call for a
bus stage on all four banks' buses alike (design review, V3).

12.2 Release 1.5 at 833 ps
--------------------------

Release 1.5's routed bank and changed top, timed at 833 ps with the grade's
constraints (run 31), miss setup in the classes listed below. The figures
are OpenSTA's, as sign-off times: the bank misses by 36.1 ps at 93
endpoints, the top alone by 34.2 ps at 52 and the flat design by 36.1 ps at
410, of which 372 are the bank's 93 in each copy and 38 the spine's. The
spine has 14 fewer flat than alone, because the port budgets count from
another reference register there (section 2.32 of the run record). Depth counts the logic cells of
each class's worst path and, after the plus sign, its buffers and
inverters. Wire is the net delay's share of the path.

============================  ======  =====  ======  =====  =====  =========================
class                         level   ends   worst   depth  wire   cause
============================  ======  =====  ======  =====  =====  =========================
conversion lanes              bank    51     -36.1   16+1   0.3%   gate delay
resolve                       bank    23     -29.7   12+3   0.7%   gate delay
range tracker                 bank    14     -17.3   13+1   0.5%   gate delay
merge loop                    bank    5      -5.5    12+3   1.4%   gate delay
front end                     top     16     -34.2   17+4   0.8%   tile address product
back end                      top     13     -27.8   14+4   0.8%   encoder into write queue
control, APB, completion      top     2      -24.7   3+6    1.3%   spare gates, 53% buffers
descriptor and status ports   top     2      -11.4   6+4    1.4%   45.9 ps less inside
request register              top     3      -10.7   14+5   1.5%   decoder into request
fabric ports                  top     16     -5.8    6+4    3.1%   38.0 ps less inside
============================  ======  =====  ======  =====  =====  =========================

No bank bus, SRAM read or write path, bank port register or drain path
misses. Every miss but one runs through 6 to 17 gates with at most 3.1% of
its delay in the nets (a figure that leaves the wire load's share of each
driver's delay in the gates), so each needs faster gates, not fewer wire
stages. The exception is release 1.5's metal-only change, whose path from
``stat_ready`` into the interrupt register runs through the spare gates
19 um away and through hold buffers. The time inside the design on a port
path shrinks with the period, by 45.9 ps on the west edge (549 to 503.1 ps)
and by 38.0 ps on the fabric ports (454 to 416.0 ps), and the port classes
miss by less than that. The merge loop's worst path runs from an entry's
valid register to an entry's word register, in one cycle; no path from an
SRAM output misses.

12.3 Fixes
----------

Each class is fixed at its cause as listed below. None needs a pipeline
stage, so no cycle count of the design changes.

============================  ===========================================================
class                         fix
============================  ===========================================================
conversion lanes, resolve,    timing repair swaps the cells of the late paths to their
range tracker                 SLVT twins; the bank's repair on the global routes sizes
                              the conversion cone with a 25 ps margin (section 10.6)
merge loop                    the same swap; the compare and forward select stay in one
                              cycle
front end, back end,          the same swap at the top
request register
control, APB, completion      the stretched interrupt is written in the RTL and
                              synthesized with the rest, so the spare gates and their
                              detour are gone
descriptor, status and        the same swap on the port register paths, under the
fabric ports                  grade's shorter budgets
============================  ===========================================================

Synthesis keeps to RVT and LVT cells, and the layout reads the SLVT
libraries as well, so SLVT cells come only from timing repair on a late
path. The limit is 35% of the cells. A conversion lane runs 16 gates in
about 780 ps, so the 36 ps it misses are 5% of its gate delay, and the
swap of the gates on the worst paths recovers that.

A stage in the conversion lanes was considered and not taken. It would
move the write's SRAM edge one cycle later while the read count stayed 5
(design review, V4), so the sequencer's drain slots and the partial write's
reserved edge would move with it. The swap closes the lanes without that.

12.4 Latency and schedule
-------------------------

Since no stage is added, every figure that the sequencer schedules on
stays as in the interface specification (8.3 and 8.4): a read returns from
the spine's request register to its capture register in 5 cycles in every
bank and both orientations, every write reaches its SRAM edge at the same
offset from its request, the merge buffer's compare and forward select fits
in one cycle, and the four-entry descriptor queue still covers a fabric
latency of 12 cycles at the S8 rate. The bank-latency check and the rate
runs of the testbench measure these on the release's layout.

12.5 Flow and sign-off
----------------------

The flow's final extraction and timing now run as sign-off runs them
(tools, section 3): parasitics from the DEF and the LEFs with the kit's via
resistances, in OpenROAD, and one session for each period, mode and corner.
On release 1.5's bank this extraction equals sign-off's SPEF net for net
and gives its slack. The router's stages still repair on the router's own
estimates, which read the setup of the bank's worst paths a few ps lower.
The goal is the flow's final slack within 5 ps of sign-off's, setup and
hold, at both levels.

12.6 Spares and base digest
---------------------------

The spares are placed again by the stage of section 10 with the same kinds,
modules and rules, and release 2.0's base digest is
``tests/cases/base/release_2_0.json``, the base of the next metal-only
change.

The spares are RVT gates of the smallest size, and a change made from them
costs the paths that it joins more than one in the base would. Release
1.5's change took the path from ``stat_ready`` into the interrupt register
from +86.5 ps to +25.2 ps by the stage's estimate (+23.2 ps at sign-off),
about 61 ps, through gates 19 um from the logic. At 833 ps the base keeps
less, so a later change can close only on paths that hold about 61 ps of
setup slack at 833 ps before it, or it needs new base layers. Such a change
is signed off at both grades, each with a [frozen] configuration of its own
on release 2.0's base. Faster spare kinds (LVT, or twice the drive) were
not tried.

12.7 Power and static drop
--------------------------

The grade's limits scale the SRAM power that the bank's drop analysis
assumes by 1200/1100, to 8.73 mW for each 256x128 macro and 3.28 mW for each
256x32 macro, and the cells' switching power scales with the clock. Each
grade is judged at its own power, from the sustained workload clocked at
its own period, and the top counts each bank at its own grade's bank power.
The drop limits stay (bank 1%, top 2%, sum 3%). SLVT cells raise leakage,
but at the typical corner, where sign-off reads power, the leakage of the
whole top is under 1 mW. The figures of the development sign-off (run 35)
are listed below.

=======================  ===========  ===========
figure                   909 ps       833 ps
=======================  ===========  ===========
bank power               39.49 mW     43.06 mW
top power, banks in      176.50 mW    192.35 mW
bank static drop         0.40%        0.43%
top static drop          1.67%        1.82%
sum                      2.07%        2.26%
=======================  ===========  ===========

The top's drop at 833 ps keeps 0.18 points below its limit, and the sum
0.74 points.

13 Power recovery
=================

Release 2.1 lowers the power of both levels at both grades. No cycle count,
outline, pin, pin order, SRAM place or bank placement changes, and both
grades are again signed off on one layout of each level closed at 833 ps.
The power that counts is that of the flat design on the sustained workload,
which ``make flat-power`` measures (13.1). Each sink is fixed at its cause
below, with the saving expected from release 2.0's table.

13.1 Measure
------------

``make flat-power`` simulates the top testbench's ``workload`` run on the
flat final netlists of both levels, from a two-state power-up, and times
their power in OpenROAD with the typical libraries, the final extraction of
both levels and each SRAM's assumed power from the grade's limits (8 and
3 mW a macro at 909 ps, 8.73 and 3.28 mW at 833 ps). Two windows of the one
run are reported. The steady state spans the statuses over which the bench
measures cycles per tile (37 to 262 of 300, 3,600 cycles). The idle window
runs from the end of reset to the first descriptor (the APB set-up and the
settings capture, 682 cycles at 909 ps), with the clock running and no copy
in flight. Release 2.0's layouts give the table below (run 37).

=========================================  ==========  ==========  ==========  ==========
figure (mW)                                909 steady  909 idle    833 steady  833 idle
=========================================  ==========  ==========  ==========  ==========
SRAMs' assumed power                       88.00       88.00       96.08       96.08
depth SRAMs, Liberty (8)                   24.71       24.71       26.87       26.87
stencil SRAMs, Liberty (8)                 24.71       24.71       26.87       26.87
bank logic and clock tree (4 banks)        17.87       8.48        19.36       9.25
spine                                      21.68       9.04        23.57       9.85
total                                      176.98      154.93      192.74      168.90
dynamic power without the assumed power    86.79       64.72       94.48       70.62
=========================================  ==========  ==========  ==========  ==========

The SRAM views charge 1.345 pJ for each clock edge whether or not the macro
is enabled, so each macro costs 2.96 mW at 909 ps in every window. In the
steady state each bank makes two depth accesses a cycle (one write of the
filling tile, one drain read of an earlier one) and one stencil access, a
read on every drain word, although the workload's destination has no stencil
surface. At idle no macro is accessed.

13.2 SRAM clocks
----------------

Each macro's clock passes through the clock gate wrapper inside its SRAM
wrapper, enabled by the access register that drives its ``ce_in``, so the
macro takes an edge only in a cycle in which it is read or written. The
enable is a register output, a full cycle before the gate's edge less the
gate's early clock. The wrapper opens the gate in reset and in shift
(design review, R6). Between accesses the macro holds its last read data,
and no logic reads it outside the cycle after a read (interface
specification, 8.7), so the held data is never seen.

The gate drives the macro's 25 fF clock pin and about 10 fF of wire. The
smallest gate takes about 170 ps there at SS, the strongest plain one
(ICGx5) about 75 ps. If the gate stood where the bare pin's clock is tapped
in release 2.0, behind its own tree leaf, the macro's clock would arrive
that much after the registers that launch its address and data, and every
SRAM input would need that much more hold delay at FF. The clock tree
stage therefore takes each macro's gate off the clock net before the tree
is built, sizes it ICGx5 and hangs it on the tree net that feeds its pair's
data gate, ahead of that gate and beside the net's driver, where release
2.0 hung the bare pin's buffer. The registers that write the macro sit
behind the data gate, so the macro's clock still arrives with or before
theirs. The stage reports each macro's clock against its launching and
capturing registers at both corners (the SRAM clock report), and the cell
kinds count the hold buffers on SRAM inputs.

The gating saves the stencil macros' clock power only where they are idle,
and in the steady state every depth macro is accessed in every cycle, so
the gates alone save nothing there. At idle they save all 47.4 mW of the
macros' clock power (51.7 mW at 833 ps).

13.3 Stencil plane
------------------

The bank enabled a stencil macro on every drain word whenever the
destination format has separate planes, since it is not told whether the
destination has a stencil surface. The request bus has no free field in a
cycle that carries a write, and the bank's own testbench fills every field
that a request does not use with random bits, so the fact is carried by the
one code that no requester sends: a write that covers neither part (8.3 of
the interface specification). The spine sends it once after each capture of
settings whose destination is X8D24 or D32F without a stencil surface, in a
cycle without a write or ``last``, and every bank then leaves its stencil
SRAMs idle on drains until a stencil write or a reset. No pin is added, and
the bank's testbench, which never sends the code, sees the bank as before.
With the gates, the stencil macros take no edge in the workload, which saves
their clock power, 23.7 mW at 909 ps (25.8 mW at 833 ps), 13.4% of the
steady-state total. Their leakage (1.03 mW) stays.

13.4 Register clock gating
--------------------------

In release 2.0, 876 of the bank's 2,078 registers (42.2%) and 3,986 of the
spine's 14,847 (26.8%) have no clock gate (``make clock-gating``). A held SDFHx1 clock pin takes 1.21 fJ an edge at the typical
corner, and an ICGx1 0.34 fJ closed and 1.37 fJ open. A group is gated
where at least eight registers share one enable and, on the workload's
duty, at least four of them skip each edge on average (registers times the
share of cycles with the enable low). That keeps every gate at least 3.5
times its own cost. Port registers stay ungated, because the gate's delay
would come out of the port budget, and so do registers loaded in every
cycle and groups whose enable comes only from a port. The rule gates 3,332
spine registers behind 36 new gates and 116 registers of each bank behind
the merge entries' gates, for about 2.8 mW on the spine and 0.15 mW a bank
at 909 ps.

13.5 Buffers and sizing
-----------------------

The router's stages repair hold with 10 ps in hand on their own estimates,
which read more capacitance than the final extraction; the hold buffers of
each class are counted against release 2.0 (cell kinds). Hold buffers draw
little in the workload (0.14 mW in the banks and 0.42 mW in the spine in
release 2.0's steady state), so the margin stays. Power recovery by sizing
was not run: the repair buffers draw 3.3 mW and the leakage of every cell
2.2 mW in release 2.0's steady state, and the top keeps less than 30 ps of
setup at 833 ps, so timing repair keeps its SLVT cells.

13.6 Power and static drop at the top
-------------------------------------

The top's sign-off counts each bank at its own sign-off power, which comes
from the bank testbench's ``formats`` run and its random gaps. With gated
SRAM clocks that run's power falls far below the bank's share of the
workload, so the top's configurations set each bank's power to the larger
of the two at that grade, and the top's power and static drop stand for the
workload. The SRAM power that the drop analysis assumes stays that of the
limits. A copy stream into a destination with a stencil surface clocks the
stencil macros on about 16 of 17 cycles and draws about 5.2 mW a bank more
than the workload. Release 2.0 clocked every macro on every cycle, so its
drops (bank 0.43% and top 1.82% at 833 ps, 2.26% together) bound that
traffic and stand as the worst case.

13.7 Targets
------------

The targets are listed below with the saving expected from the fixes
above. Sign-off holds the power of each level, and ``make flat-power`` the
flat figures.

=========================================  ==============================  ================
target                                     figure                          expected
=========================================  ==============================  ================
flat power, steady state                   at least 10% below release      about 15% below
                                           2.0's, at 909 and 833 ps
flat dynamic power at idle, assumed SRAM   at most half of release 2.0's   about a fifth
power left out
sign-off power of each level and grade     at most release 2.0's (bank     lower
                                           39.49 and 43.06 mW, top 176.50
                                           and 192.35 mW)
SRAM-input hold buffers                    at most release 2.0's (32 a     no more
                                           bank)
timing, rates, latency, IR, SLVT share     as in release 2.0               unchanged
=========================================  ==============================  ================
