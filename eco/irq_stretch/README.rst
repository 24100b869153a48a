===================================================
Testbench of the stretched interrupt of release 1.5
===================================================

1 Testbench
===========

Release 1.5 adds ``CTRL.irq_stretch`` (bit 3), which lengthens each pulse
of ``stat_irq`` by one cycle so that a collector sampling at half the rate
of ``clk`` cannot miss one (Abaft-ZROP interface specification, sections
4.3, 6 and 7). The top-level testbench stays as release 1.4 locked it, and
the change's testbench is a patch to it. The build applies the RTL patch
and the testbench patch to a copy of the sources under ``build/`` and runs
the sign-off checks of the change on that copy.

The patch keeps the twelve runs and their plusargs, and it adds no
plusarg. Its content goes into the errors and reset runs, whose subjects it
shares, as release 1.3 did for the error interrupt (Abaft-ZROP top-level
testbench, section 6). The other ten runs write bit 3 as 0, so only the
checks of release 1.4 and the check of ``stat_irq`` during a ``clk`` reset
(section 2) can fail there.

The commands are listed below, each with a folder of its own as
``STRETCH_DIR``, since every run empties its folder.

================================================================================  ==========================================
command                                                                           runs
================================================================================  ==========================================
``make stretch-bench STRETCH_DIR=DIR``                                            both patches, then lock, design, bench,
                                                                                  coverage and mutants
``make stretch-bench STRETCH_DIR=DIR STRETCH_PATCHES=eco/irq_stretch/tb.patch``   the testbench patch alone on release 1.4's
                                                                                  RTL
================================================================================  ==========================================

2 Model of the stretch
======================

The testbench follows CTRL bits 1 to 3 at its APB port as release 1.3's
model does. A write changes a bit at the ``pclk`` edge that ends it, and
``presetn`` clears all three on the first or the second ``pclk`` edge after
it falls. For bit 3 the value taken at a ``clk`` edge is the old one on the
first and second edges after the first ``pclk`` edge of the change, the new
one from the fourth edge after its last ``pclk`` edge, and either value in
between. That edge is the one that ends the cycle of the pulse being
stretched. Either value is also allowed on the first six edges after a
``clk`` reset, while the synchronizers refill.

With the stretch on, the port no longer shows the pulse value (``stat_irq``
as release 1.4 drives it), and an idle pulse may hide under an error pulse
or a stretch cycle. The testbench therefore keeps every reading of the
cycle just judged that agrees with the port so far. A reading holds the
pulse value and whether the idle pulse has been used since the last status,
so there are four at most. In each cycle every reading is extended by the
error pulse (1, 0 or either, from the error enable's window), by an idle
pulse where the checks of release 1.4 would accept one, and by the stretch
bit, and ``stat_irq`` is formed by the rule of section 4.3 of the
specification. Readings that give another value than the port are dropped,
and the run fails when none is left. An idle pulse that every reading has
used counts as sent, and each status starts a new idle event.

The checks of release 1.4 stay as they were. A high cycle that the stretch
may explain is counted as a stretch cycle, so it is judged neither as an
error pulse nor as an idle pulse. While ``rst_n`` is low, ``stat_irq`` as
set on the second ``clk`` edge after the fall and on every later edge must
be 0, and the readings restart at pulse value 0, so no stretch is allowed
after the release for a pulse before the reset.

The new checks are listed below with their messages. Where a check of
release 1.4 fails in the same cycle, its message is printed in place of
the first two.

==========================================  ============================================================
check                                       message
==========================================  ============================================================
the stretch cycle after a pulse with the    no stat_irq in the stretch cycle after a pulse with
bit at 1                                    CTRL.irq_stretch at 1
no high cycle beyond the pulses and their   stat_irq high in a cycle that neither a pulse nor the stretch
stretch                                     explains
``stat_irq`` 0 in a ``clk`` reset           stat_irq high on clk edge N after rst_n fell
CTRL read-back                              CTRL reads ... after writing ..., after a start with the
                                            stretch, after a start ignored while a capture is pending, or
                                            after rst_n alone, and first read of CTRL after presetn in a
                                            stretched pulse
cases reached                               stretched pulses reached: ..., stretch seen on clk edges ...,
                                            presetn did not fall in a stretched pulse, rst_n did not fall
                                            in a stretched pulse, no stretch seen on clk edges 1 and 2
                                            after the first pclk edge of presetn, no isolated error pulse
                                            stretched to two cycles after the clk reset
==========================================  ============================================================

3 Runs
======

The content added to each run is listed below. A status port that is ready
in every second cycle makes a backlog of rejected descriptors leave one
cycle apart, so that the stretch decides the level of every gap.

=============================  ============================================================
plusargs                       added content
=============================  ============================================================
+test=errors                   ``CTRL`` written with 8, 0xA, 0xC, 0xE and 0xFFFFFFF6 besides
                               release 1.3's values and read back through mask 0xE. With both
                               interrupts and the stretch on: an idle pulse alone, one error
                               and then three errors on consecutive cycles between good copies,
                               an error as the last status, and twelve errors one cycle apart
                               followed by a good status. Last, irq_stretch is cleared and set
                               by writes that end while 41 errors leave one cycle apart, at
                               most 16 writes, until a stretch has been seen on each of ``clk``
                               edges 1 to 5 after writes of both directions. Every second pair
                               of writes opens the status port one ``clk`` cycle later, since
                               a ``pclk`` cycle holds eleven ``clk`` cycles and the phase
                               would otherwise repeat.
+test=reset +seed=N            after release 1.3's content, ``presetn`` alone for 8 ``pclk``
                               cycles while errors one cycle apart hold a stretched pulse, and
                               a read of ``CTRL`` in the first ``pclk`` cycle after it, which
                               must give 0. Then ``rst_n`` alone for 16 ``clk`` cycles in the
                               same kind of pulse, with a descriptor waiting and a read of
                               ``CTRL`` (0xE) at once after the release, and one error between
                               good copies, whose pulse must again be two cycles long.
=============================  ============================================================

Release 1.4's content is kept with three changes of expectation:
``CTRL`` must read 0xE after 0xFFFFFFFE is written, the start that is
ignored while a capture is pending also sets bit 3 and must read 0xE, and
the read-back of release 1.3's values 0xFFFFFFFA and 0xFFFFFFFC now keeps
bit 3. With the patch the errors run simulates 18 us (15 us before) and the
reset run 17 us (15 us), and the bench check of the run of section 6 took
56 s with its build.

4 Counted cases
===============

A high run of ``stat_irq`` whose every cycle had the stretch at 1 is named
by the pulse values inside it. The run of section 6 counted the cases
below, on the errors run and the reset run with seed 11.

=================================================  ======================  ===========
case                                               required                count
=================================================  ======================  ===========
isolated idle pulse, two cycles                    1 or more               6
isolated error pulse, two cycles                   1 or more               1
n errors on consecutive cycles, n+1 cycles         1 or more               1 (n = 3)
errors one cycle apart, 2n cycles                  1 or more               1
error as the last status and the idle pulse, one   1 or more               1
pulse of four cycles
stretch seen on ``clk`` edges 1 to 5 after a       every edge, both ways   6 writes
write of irq_stretch
stretch seen on ``clk`` edge 1 or 2 after the      one of them             edge 1
first ``pclk`` edge of ``presetn``
``presetn`` falling in a stretched pulse           1                       1
``rst_n`` falling in a stretched pulse             1                       1
isolated error pulse after the ``clk`` reset       1                       1
=================================================  ======================  ===========

The errors run counted 12 stretched runs and 55 stretch cycles. In the
reset run ``stat_irq`` was last high as set before the fall of ``rst_n``,
so this RTL clears it on the first ``clk`` edge after the fall, one edge
before the bound of section 7.

The built testbench was also run on its own with seeds 1 to 24 for the
reset, errors, mixed, stalls, reset_capture, reset_edges and partial runs,
168 runs that all ended with ``BENCH PASS``. The crossing writes took 4 to
6 writes, and the stretch after ``presetn`` was seen on edge 1 for 12 seeds
and on edge 2 for the other 12.

5 Failures on release 1.4's RTL
===============================

The testbench patch alone was applied to a copy of release 1.4's RTL
(second command of section 1). The errors and reset runs fail and the other
ten pass. Coverage and mutants then stop, since every run must pass with no
mutant on. The first failures are listed below.

=============================  ============================================================
plusargs                       first failures
=============================  ============================================================
+test=errors                   ``CTRL reads 00000006 after a start ignored while a capture
                               is pending, expected e`` at cycle 10,347, then ``no stat_irq in
                               the stretch cycle after a pulse with CTRL.irq_stretch at 1`` at
                               cycles 10,451 and 10,829, the read-backs after 0xFFFFFFFE, 8,
                               0xA, 0xC, 0xE, 0xFFFFFFFA and 0xFFFFFFFC, and the missing
                               stretch cycles of the new content, where the run stops at 20
                               errors
+test=reset +seed=11           ``CTRL reads 00000006 after a start with the stretch, expected
                               e`` at cycle 17,147, four missing stretch cycles from cycle
                               17,230, ``presetn did not fall in a stretched pulse``, ``CTRL
                               reads 00000006 after rst_n alone, expected e``, ``rst_n did not
                               fall in a stretched pulse`` and ``no isolated error pulse
                               stretched to two cycles after the clk reset``
=============================  ============================================================

The checks that release 1.4 cannot fail were seen to fail on copies of the
patched testbench that change ``stat_irq`` between the design and the
checks. These copies stand under ``build/`` and are not part of the patch.
They are listed below.

===========================================  ====================  ===============================================
change of ``stat_irq``                       failing runs          first message
===========================================  ====================  ===============================================
stretched by two cycles                      errors, reset         stat_irq with no status sent since the last
                                                                   one
high for three edges into a ``clk`` reset    reset                 stat_irq high on clk edge 2 after rst_n fell
stretched at once on edges 1 and 2 after     errors                stat_irq with 37 copies in flight
a write that sets the bit
idle pulse dropped after an error as the     errors                stretched pulses reached: ... 0 error and idle
last status                                                        as one, expected each
===========================================  ====================  ===============================================

6 Coverage and mutants
======================

The first command of section 1 ran the patched testbench on the patched
design with lock, design, bench, coverage and mutants, and every check
passed. Every run ended with ``BENCH PASS``. The figures are listed below.

======================  =======================  =====
figure                  value                    bar
======================  =======================  =====
lines                   98.75% (1,582 of 1,602)  90%
branches                98.48% (714 of 725)      90%
mutants, whole draw     27 of 30                 26
mutants, control draw   14 of 20                 14
======================  =======================  =====

The nine survivors lie in the bank's merge buffer, range tracker and depth
write enable, the range deserializer and combine, a clock gate of the write
queue and the tile hold count, the places that release 1.4's draw left
(Abaft-ZROP top-level testbench, section 6.4). The draw placed no mutant in
the logic of the change. Two more draws of the same copy were run with
``signoff run`` of the change's configuration, ``--only mutants`` and
``--seed 2`` or ``--seed 3``. Seed 2 caught 26 of 30 and 17 of 20, and drew
one mutant in the change's logic, the value after reset of the second stage
of the irq_stretch synchronizer stuck at 0. The reset run catches it first,
with ``no stat_irq in the stretch cycle after a pulse with CTRL.irq_stretch
at 1`` at cycle 17,230. Seed 3 caught 26 of 30 and 18 of 20 and drew no
mutant there.

7 Readings of the specification
===============================

- The stretch of the pulse in cycle t follows the bit as synchronized in
  cycle t, so the edge count of section 6 is taken at the edge that ends
  cycle t. A synchronizer of three stages is allowed by the same rule, as
  for the two enables, because either value is allowed on the third edge.
  No such copy was run.
- The idle pulse has a window and no fixed cycle, so an idle pulse that
  every reading can place under an error pulse counts as sent, as in
  release 1.3. Only the counted case of the error and the idle pulse as one
  pulse of four cycles shows an idle pulse that is missing after an error
  as the last status while the stretch is on.
- A ``clk`` reset is at least 16 cycles long, and ``stat_irq`` must be 0
  from the second edge, so the register that holds the previous cycle's
  pulse value shows at the ports only through ``stat_irq`` after the
  release. That register takes the pulse value, which the reset holds at 0,
  on every edge, so a lost reset of it alone would change no port and the
  testbench cannot see one.
- The clear by ``presetn`` lands on the first or second ``pclk`` edge after
  the fall, as for the enables. The stretch is judged from the fourth
  ``clk`` edge after that edge, and the error pulses stop with it, so the
  testbench can see the old value only on edges 1 and 2.
- The testbench does not time the reads of ``TILES_ERROR``, ``TILES_DONE``
  and ``STATUS.busy`` after a merged pulse, which section 4.3 of the
  specification derives from the snapshot age, and it does not judge
  ``stat_irq`` on the first edge after ``rst_n`` falls.
