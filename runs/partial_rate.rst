===========================================
Run 14: partial-copy rate and merge entries
===========================================

1 Result
========

Masked depth-only D24S8 copies from delta8 took 63 cycles a tile in release
1.0 (run 13), and the merge buffer's entry count changed nothing. Without the
sequencer's gap after a partial write, and with the fill and source steps of
each quad in turn, they take 41 cycles a tile, the read port's bound, at
every accepted ``MERGE_ENTRIES``. The rates below are from ``make
partial-rates`` on commit a934db1 and later, which runs the locked
testbench's ``partial_rate`` run on scratch copies of the RTL at each count
(the design stays at 10).

=================  =========================  ======================
``MERGE_ENTRIES``  depth-only D24S8 (cycles)  S8 quad masks (cycles)
=================  =========================  ======================
4                  41.00                      16.00
6                  41.00                      16.00
8                  41.00                      16.00
10                 41.00                      16.00
=================  =========================  ======================

The bounds of each resource are derived in the plan (section 3.1) and
repeated below in cycles a tile. The read port sets both rates. The merge
buffer's bound is far below it from one entry on, so the rate cannot improve
from 4 entries, and it does not get worse with more.

=======================================  ===========  =======
resource                                 depth D24S8  S8
=======================================  ===========  =======
read port                                41           16
write port                               32           8
decoder, read beats                      41           16
decoder, samples or stencil bytes        32           16
encoder, samples or stencil bytes        16           8
bank request slot                        32           8
SRAM pair edges                          24.5         6.5
merge buffer at 4 / 10 entries           8 / 3.2      2 / 0.8
release 1.0 gap after a partial write    63           15
=======================================  ===========  =======

2 Diagnosis
===========

Each bank of the covered half of the checkerboard takes 16 fill parts and 16
source parts a tile, all on the tile's SRAM pair. Release 1.0 wrote nothing
to that pair in the cycle after a partial write, so the 32 partial writes
took 63 cycles (the last gap overlaps the next tile, which lies on the other
pair). That gap set the rate, and the bank never relied on it.

Removing the gap alone, on scratch copies of the release 1.0 RTL, gave the
rates below. The walk then still sent groups of ``MERGE_ENTRIES - 2`` fill
quads and then the same quads' source parts, and the rate got worse with
more entries.

=================  =============  =========================
``MERGE_ENTRIES``  group (quads)  depth-only D24S8 (cycles)
=================  =============  =========================
4                  2              41
6                  4              45
8                  6              46
10                 8              47
=================  =============  =========================

The cause is the decoder, which takes one read beat a cycle and can take the
next step's first beat early only while it sends a step that needs none. A
delta8 source quad needs half a beat, so in a run of G source steps about G/2
- 1 cycles take no beat, and the fill beats of the next group wait behind
them. A tile loses about 8 - 16/G cycles (4 at G = 4, 6 at G = 8), which the
figures follow. With ten entries and the gap removed, groups of 1, 2, 3, 4
and 8 quads gave 41, 41, 46, 45 and 47 cycles.

3 Fix
=====

The sequencer now sends the fill step and the source step of each quad in
turn, as S8 copies already did, and leaves no gap. The spine's limit on
partly written words rose from ``MERGE_ENTRIES - 2`` to ``MERGE_ENTRIES``,
and the buffer evicts incomplete entries only for a closed slot (interface
specification, section 8.5). A partial write now takes the place of an entry
in the cycle that entry is picked for its SRAM edge, which release 1.0's
bank could not do. A probe on the merge buffers' busy
flags, run on scratch copies with the locked testbench's ``partial_rate``,
``partial``, ``mixed`` and ``stalls`` runs, saw at most one entry busy in any
bank: the spine's walk keeps one word a bank partly written. The other
entries take no traffic from the spine, and the bank's own testbench fills
all of them.

The depth-only rate of 41 is within 10% of the read port's bound (45 at
most), the S8 rate is 16, and the full-tile rates of the locked testbench
were unchanged at 16 (delta8), 8 (S8) and 32 (raw) cycles a tile.

4 Not run
=========

The rates at 4, 6 and 8 entries come from RTL simulation only. Only the
design's own count (10) was synthesized and laid out.
