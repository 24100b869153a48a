==========================
Abaft-ZROP release 2.2 run
==========================

1 Run
=====

Release 2.2 is commit ``c1db93a``. The release run (run 45 of the run
record) was ``make signoff RELEASE=1`` on a fresh clone of that commit, with
an empty build folder and eight threads. It built both levels from RTL to
GDS at 833 ps, wrote the hand-off views of both levels, ran the sign-off
command with the release bars on ``zrop_bank_1200``, ``zrop_bank``,
``zrop_1200`` and ``zrop`` in turn, and ran every check of the project's
own, ``make top-hold`` and ``make flat-power`` among them. It took
90 minutes, 21 of them beside a CI run on four threads.

The last lines of the four sign-off reports and of the run are listed
below.

::

    SIGNOFF PASS zrop_bank_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS

The record check passed against the figures of the development sign-off
(run 44) in runs/signoff.csv; that sign-off ran on the layout before the
final stage's swap of 16 reset buffers (run record, 2.45). CI (.ci/run)
passed its 8 groups on a clean clone of this commit in 21 minutes on
four threads, beside the release run. The final DEFs of both levels equal
those of the development build after the swap byte for byte.

2 Faults mended
===============

Each fault below is a fault of every release since 1.0 (design review, Z1
to Z3), and each has a test that fails on release 2.1's RTL and passes on
this one (run record, 2.44).

=========================================  ==============================================  ==========================================
fault                                      mend                                            test
=========================================  ==============================================  ==========================================
copies of different tiles wait for each    the hold keeps each slot's tile index and       locked runs ``workload``, ``s8``, ``raw``
other when their indices share one of 32   holds a descriptor only behind the same index   and ``partial_rate`` on scattered tiles
buckets                                                                                    (23.97, 14.54, 37.11, 51.89 and 20.86
                                                                                           cycles a tile on release 2.1's RTL);
                                                                                           ``make top-hold``
reads after a ``presetn`` reset alone      only the ``clk`` reset resets the ``pclk``      ``make unit-ctl``, reads 0 to 9 cycles
return 0 and then stale snapshots          side of the status crossing                     after the release
a start pending when ``rst_n`` falls can   the start is abandoned on the synchronized      ``make unit-ctl``, the fall's path to
survive the reset when the fall reaches    reset's level, and a start written during the   the pending start forced late for the
one register a cycle before another        reset is kept apart                             first edge
=========================================  ==============================================  ==========================================

3 Release 2.1 against release 2.2
=================================

Release 2.1's figures come from its release (run 42), and release 2.2's
from this run. Slack is in ps at SS for setup and at FF for hold, power in
mW. Hold does not depend on the period. Release 2.1's rates and flat power
were measured on the row walk, release 2.2's on distinct tiles in random
order.

===========================  ============  ============  ============  ============
figure                       2.1, 909 ps   2.2, 909 ps   2.1, 833 ps   2.2, 833 ps
===========================  ============  ============  ============  ============
bank setup, func             +75.0         +75.0         +59.5         +59.5
bank hold                    +12.7         +12.7         +12.7         +12.7
top setup, func              +72.0         +67.3         +34.0         +29.3
top setup, shift             +130.9        +173.8        +92.9         +135.9
top hold                     +8.0          +10.2         +8.0          +10.2
flat setup, func             +84.4         +74.8         +46.4         +36.9
flat hold                    +8.0          +10.2         +8.0          +10.2
bank power, sign-off         32.12         32.12         35.02         35.02
top power, banks in          144.71        144.89        157.48        157.49
flat power, steady state     147.21        147.20        160.27        160.28
flat idle dynamic power      10.30         10.43         11.24         11.38
static drop, bank            0.31%         0.31%         0.34%         0.34%
static drop, top             1.38%         1.38%         1.51%         1.50%
static drop, sum             1.69%         1.69%         1.84%         1.84%
bank latency, cycles         5             5             5             5
delta8, S8, raw tile rates   16, 8, 32     16, 8, 32     16, 8, 32     16, 8, 32
partial rates, depth, S8     41, 16        41, 16        41, 16        41, 16
SLVT share of cells          7.9%          8.9%          7.9%          8.9%
mutants, all and control     93%, 70%      90%, 80%      93%, 70%      90%, 80%
===========================  ============  ============  ============  ============

The worst flat setup path at 833 ps runs from ``fab_rreq_ready`` into the
read setup (``group_end``), and the worst flat hold is the removal of
``presetn`` at its synchronizer. The SLVT share rose from
7.9% to 8.9% (top 10.9% to 12.7%), within the limit of 35%, with the
routability-driven placement and the 16 reset buffers. The mutant shares
are the design's own testbench alone, at the top. On the workload of
scattered tiles release 2.1's RTL runs at 23.97 cycles a tile, so release
2.1's flat power above is of the row walk, which its RTL ran at 16.

4 Flat power
============

The flat power of both levels on the testbench run ``workload`` (``make
flat-power``, TT, sign-off's extraction, each SRAM's assumed power) is
listed below by unit and by kind, for the steady state and then for the
idle window. Bank units sum the four banks. Release 2.0's figures are the
tables in tests/cases/power, measured again on release 2.0's layouts with
the workload of scattered tiles (run record, 2.44). The targets, the steady
total at least 10% lower and the idle dynamic power without the assumed
power at most half, are met at both periods.

==============================================  ========  ========  ========  ========
figure (mW)                                     2.0, 909  2.2, 909  2.0, 833  2.2, 833
==============================================  ========  ========  ========  ========
bank: depth SRAMs                                  88.71     88.71     96.71     96.71
bank: stencil SRAMs                                48.71     25.03     53.11     27.27
bank: SRAM access registers                         1.12      1.65      1.34      1.78
bank: conversion lanes                              1.27      1.83      1.52      1.97
bank: resolve                                       1.04      1.56      1.25      1.69
bank: range tracker                                 2.11      2.40      2.36      2.61
bank: merge buffer                                  0.86      0.31      0.94      0.33
bank: drain                                         0.17      0.19      0.19      0.20
bank: port registers                                2.79      2.80      3.15      3.02
bank: clock tree                                    4.74      5.14      5.30      5.61
bank: hold buffers                                  0.09      0.11      0.11      0.11
bank: repair buffers                                0.34      0.37      0.41      0.40
bank: other                                         0.17      0.18      0.19      0.19
spine: decoder                                      1.38      1.94      1.68      2.11
spine: encoder                                      1.79      0.49      2.00      0.54
spine: crossbar                                     2.13      2.37      2.44      2.56
spine: sequencer                                    1.33      0.58      1.47      0.63
spine: queues                                       1.94      2.58      2.29      2.79
spine: fabric and west ports                        1.07      1.62      1.28      1.76
spine: APB and control                              0.51      0.05      0.55      0.05
spine: clock tree                                   5.00      3.90      5.58      4.25
spine: hold buffers                                 0.28      0.64      0.34      0.70
spine: repair buffers                               1.87      2.61      2.25      2.81
spine: other                                        0.19      0.17      0.20      0.19
kind: clock                                         9.73      9.04     10.87      9.86
kind: sequential                                   15.71     14.91     17.90     16.22
kind: combinational                                 6.60      9.36      7.92     10.07
kind: macro                                        47.36     23.68     51.68     25.84
kind: leakage                                       2.19      2.21      2.19      2.21
kind: SRAM assumed                                 88.00     88.00     96.08     96.08
total                                             169.59    147.20    186.64    160.28
total without assumed                              81.59     59.20     90.56     64.20
dynamic without assumed                            79.40     56.99     88.37     61.99
==============================================  ========  ========  ========  ========

==============================================  ========  ========  ========  ========
figure (mW)                                     2.0, 909  2.2, 909  2.0, 833  2.2, 833
==============================================  ========  ========  ========  ========
bank: depth SRAMs                                  88.71     65.03     96.71     70.87
bank: stencil SRAMs                                48.71     25.03     53.11     27.27
bank: SRAM access registers                         0.13      0.13      0.15      0.14
bank: conversion lanes                              0.05      0.04      0.05      0.05
bank: resolve                                       0.03      0.03      0.03      0.04
bank: range tracker                                 1.64      1.65      1.79      1.80
bank: merge buffer                                  0.74      0.11      0.81      0.12
bank: drain                                         0.13      0.13      0.15      0.15
bank: port registers                                1.86      1.86      2.03      2.03
bank: clock tree                                    3.71      3.45      4.05      3.76
bank: hold buffers                                  0.00      0.00      0.00      0.00
bank: repair buffers                                0.01      0.00      0.01      0.00
bank: other                                         0.17      0.18      0.19      0.19
spine: decoder                                      0.01      0.01      0.01      0.01
spine: encoder                                      1.51      0.04      1.64      0.04
spine: crossbar                                     1.08      0.18      1.18      0.20
spine: sequencer                                    1.24      0.31      1.36      0.33
spine: queues                                       0.34      0.18      0.37      0.19
spine: fabric and west ports                        0.12      0.13      0.13      0.14
spine: APB and control                              0.51      0.05      0.55      0.05
spine: clock tree                                   4.01      1.93      4.37      2.11
spine: hold buffers                                 0.00      0.00      0.00      0.00
spine: repair buffers                               0.03      0.05      0.03      0.05
spine: other                                        0.19      0.17      0.20      0.19
kind: clock                                         7.72      5.38      8.42      5.87
kind: sequential                                    9.65      5.05     10.52      5.51
kind: combinational                                 0.01      0.01      0.01      0.01
kind: macro                                        47.35      0.00     51.67      0.00
kind: leakage                                       2.21      2.25      2.21      2.25
kind: SRAM assumed                                 88.00     88.00     96.08     96.08
total                                             154.93    100.68    168.90    109.71
total without assumed                              66.93     12.68     72.82     13.63
dynamic without assumed                            64.72     10.43     70.62     11.38
==============================================  ========  ========  ========  ========

Release 2.0 carries the tile-hold fault, and in these runs of its netlists
the workload of scattered tiles took 23.97 cycles a tile at 909 ps and
21.46 at 833 ps, against 16.00 for release 2.2, so release 2.0's
steady-state figures are of a slower stream. Per tile, release 2.2's steady
state draws 147.20 x 16 against 169.59 x 23.97 mW cycles at 909 ps (42%
less) and 160.28 x 16 against 186.64 x 21.46 at 833 ps (36% less). The idle
window comes before the first descriptor and does not depend on the tile
order.

5 Cells
=======

The cells that the layout adds, from ``make cell-kinds``, are listed below
by class against release 2.1's. The bank's cells equal release 2.1's.

============================  ============  ============
class                         top 2.1       top 2.2
============================  ============  ============
logic                         23,064        22,981
logic rebuilt by repair       689           899
flip-flops                    14,700        15,224
clock gates                   146           174
clock tree buffers            1,098         875
hold buffers                  4,889         4,884
  on scan links               1,735         1,160
  on bank buses               160           152
  on SRAM inputs              0             0
  on ports                    1,984         1,630
  on other logic              1,010         1,942
setup and slew buffers        9,216         10,251
spare cells                   882           810
standard cells                55,367        56,783
============================  ============  ============

The flip-flops grew by 524 and the clock gates by 28: the tile hold's
entries (810 flip-flops and 33 gates) replace its counters (192 and one),
and synthesis now removes the write queue's list of tiles (96 and four),
which only the hold's order assertion reads.

6 Base digest
=============

``tests/cases/base/release_2_2.json`` is the release run's digest of every
placed cell of both levels (bank 148,742 components with 240 spares, equal to release 2.1's, top 736,323 with 810), the base against which the next
metal-only change compares its rebuilt layouts (``make base-digest-check
BASE_REFERENCE=tests/cases/base/release_2_2.json``).

7 Not run
=========

Sizing recovery was not run. No change was built from the spares. The
extra benches of the top (the mark and the tile hold) count for coverage
and mutants only outside a release, so this run's mutant and coverage
figures rest on the locked testbenches. Release 2.1's layouts were not
measured on the workload of scattered tiles. The SRAMs' timing and power
rest on typical-only views and assumed power, so every figure through them
is an estimate, and power was measured at TT only.
