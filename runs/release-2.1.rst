==========================
Abaft-ZROP release 2.1 run
==========================

1 Run
=====

Release 2.1 is commit ``f34a196``. The release run (run 42 of the run
record) was ``make signoff RELEASE=1`` on a fresh clone of that commit, with
an empty build folder and eight threads. It built both levels from RTL to
GDS at 833 ps, wrote the hand-off views of both levels, ran the sign-off
command with the release bars on ``zrop_bank_1200``, ``zrop_bank``,
``zrop_1200`` and ``zrop`` in turn, and ran every check of the project's
own, ``make flat-power`` among them. It took 81 minutes, 17 of them beside
a CI run on four threads.

The last lines of the four sign-off reports and of the run are listed
below.

::

    SIGNOFF PASS zrop_bank_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS

The final DEFs of both levels equal those of the development sign-off
(run 41) byte for byte, and the record check passed against the figures of
run 41 in runs/signoff.csv. CI (.ci/run) passed its 8 groups on a clean
clone of this commit in 17 minutes on four threads, beside the release run.
Commit ``886db49``, which lacks the descriptor fix, passed a release run of
its own (run 40) and is not a release.

2 Release 2.0 against release 2.1
=================================

Release 2.0's figures come from its release (run 36, equal to run 35), and
release 2.1's from this run. Slack is in ps at SS for setup and at FF for
hold, power in mW. Hold does not depend on the period.

===========================  ============  ============  ============  ============
figure                       2.0, 909 ps   2.1, 909 ps   2.0, 833 ps   2.1, 833 ps
===========================  ============  ============  ============  ============
bank setup, func             +65.7         +75.0         +65.7         +59.5
bank hold                    +12.2         +12.7         +12.2         +12.7
top setup, func              +46.3         +72.0         +8.4          +34.0
top setup, shift             +112.2        +130.9        +74.2         +92.9
top hold                     +10.5         +8.0          +10.5         +8.0
flat setup, func             +49.0         +84.4         +11.1         +46.4
flat hold                    +10.5         +8.0          +10.5         +8.0
bank power, sign-off         39.49         32.12         43.06         35.02
top power, banks in          176.50        144.71        192.35        157.48
flat power, steady state     176.98        147.21        192.74        160.27
flat idle dynamic power      64.72         10.30         70.62         11.24
static drop, bank            0.40%         0.31%         0.43%         0.34%
static drop, top             1.67%         1.38%         1.82%         1.51%
static drop, sum             2.07%         1.69%         2.26%         1.84%
bank latency, cycles         5             5             5             5
delta8, S8, raw tile rates   16, 8, 32     16, 8, 32     16, 8, 32     16, 8, 32
partial rates, depth, S8     41, 16        41, 16        41, 16        41, 16
SLVT share of cells          7.2%          7.9%          7.2%          7.9%
===========================  ============  ============  ============  ============

The top counts each bank at 32.6 mW at 909 ps and 35.5 mW at 833 ps, the
bank's share of the flat steady state (32.57 and 35.48 mW in this run),
above its own sign-off figure. The top's worst setup path at 833 ps, alone
and flat, runs from ``fab_rreq_ready`` into the descriptor queue's request
view (release 2.0's from ``fab_wr_ready`` into the write drain), and its
worst hold is the removal of ``presetn`` at its synchronizer. The SLVT share
rose from 7.2% to 7.9% (top 8.2% to 10.9%), within the limit of 35%; no
sizing recovery was run.

3 Flat power
============

The flat power of both levels on the testbench run ``workload`` (``make
flat-power``, TT, sign-off's extraction, each SRAM's assumed power) is
listed below by unit and by kind, for the steady state and then for the
idle window. Bank units sum the four banks. Release 2.0's figures are the
committed tables (run 37). The target rows are the steady total (at least
10% lower) and the idle dynamic power without the assumed power (at most
half), and both are met at both periods.

==============================================  ========  ========  ========  ========
figure (mW)                                     2.0, 909  2.1, 909  2.0, 833  2.1, 833
==============================================  ========  ========  ========  ========
bank: depth SRAMs                                  88.71     88.71     96.71     96.71
bank: stencil SRAMs                                48.71     25.03     53.11     27.27
bank: SRAM access registers                         1.62      1.65      1.74      1.78
bank: conversion lanes                              1.88      1.84      2.02      1.97
bank: resolve                                       1.54      1.56      1.67      1.69
bank: range tracker                                 2.37      2.41      2.58      2.62
bank: merge buffer                                  0.91      0.31      0.99      0.33
bank: drain                                         0.19      0.19      0.20      0.20
bank: port registers                                3.29      2.80      3.56      3.02
bank: clock tree                                    5.24      5.14      5.72      5.61
bank: hold buffers                                  0.14      0.10      0.15      0.11
bank: repair buffers                                0.50      0.37      0.54      0.40
bank: other                                         0.17      0.18      0.19      0.19
spine: decoder                                      2.06      1.99      2.24      2.17
spine: encoder                                      1.97      0.48      2.15      0.52
spine: crossbar                                     2.67      2.38      2.90      2.57
spine: sequencer                                    1.37      0.55      1.50      0.60
spine: queues                                       2.69      2.57      2.92      2.79
spine: fabric and west ports                        1.53      1.57      1.67      1.71
spine: APB and control                              0.51      0.05      0.56      0.05
spine: clock tree                                   5.49      4.20      5.99      4.58
spine: hold buffers                                 0.42      0.61      0.45      0.66
spine: repair buffers                               2.78      2.34      3.00      2.52
spine: other                                        0.19      0.18      0.20      0.20
kind: clock                                        10.73      9.34     11.71     10.19
kind: sequential                                   18.87     14.99     20.52     16.29
kind: combinational                                 9.82      9.01     10.56      9.67
kind: macro                                        47.36     23.68     51.68     25.84
kind: leakage                                       2.19      2.19      2.19      2.19
kind: SRAM assumed                                 88.00     88.00     96.08     96.08
total                                             176.98    147.21    192.74    160.27
total without assumed                              88.98     59.21     96.66     64.19
dynamic without assumed                            86.79     57.02     94.48     62.00
==============================================  ========  ========  ========  ========

==============================================  ========  ========  ========  ========
figure (mW)                                     2.0, 909  2.1, 909  2.0, 833  2.1, 833
==============================================  ========  ========  ========  ========
bank: depth SRAMs                                  88.71     65.03     96.71     70.87
bank: stencil SRAMs                                48.71     25.03     53.11     27.27
bank: SRAM access registers                         0.13      0.13      0.14      0.14
bank: conversion lanes                              0.04      0.04      0.05      0.05
bank: resolve                                       0.03      0.03      0.03      0.04
bank: range tracker                                 1.64      1.65      1.79      1.79
bank: merge buffer                                  0.74      0.11      0.81      0.12
bank: drain                                         0.13      0.13      0.15      0.14
bank: port registers                                1.86      1.86      2.03      2.03
bank: clock tree                                    3.71      3.44      4.05      3.76
bank: hold buffers                                  0.00      0.00      0.00      0.00
bank: repair buffers                                0.01      0.00      0.01      0.00
bank: other                                         0.17      0.18      0.19      0.19
spine: decoder                                      0.01      0.01      0.01      0.01
spine: encoder                                      1.51      0.03      1.64      0.03
spine: crossbar                                     1.08      0.18      1.18      0.19
spine: sequencer                                    1.24      0.30      1.35      0.33
spine: queues                                       0.34      0.17      0.37      0.19
spine: fabric and west ports                        0.12      0.12      0.13      0.13
spine: APB and control                              0.51      0.05      0.55      0.05
spine: clock tree                                   4.01      1.79      4.37      1.96
spine: hold buffers                                 0.00      0.00      0.00      0.00
spine: repair buffers                               0.03      0.04      0.03      0.04
spine: other                                        0.19      0.18      0.20      0.20
kind: clock                                         7.72      5.24      8.42      5.71
kind: sequential                                    9.65      5.05     10.52      5.51
kind: combinational                                 0.01      0.01      0.01      0.01
kind: macro                                        47.35      0.00     51.67      0.00
kind: leakage                                       2.21      2.22      2.21      2.22
kind: SRAM assumed                                 88.00     88.00     96.08     96.08
total                                             154.93    100.52    168.90    109.53
total without assumed                              66.93     12.52     72.82     13.45
dynamic without assumed                            64.72     10.30     70.61     11.24
==============================================  ========  ========  ========  ========

The SRAM rows at idle drop by the macros' clock power, since a gated macro
takes no edge; their leakage and assumed power remain. The stencil rows
fall in the steady state because no stencil SRAM is accessed on the
workload (3,600 drain words a bank, 0 stencil accesses). Each bank makes
7,200 depth SRAM accesses in the steady window.

4 Cells
=======

The cells that the layout adds, from ``make cell-kinds``, are listed below
by class against release 2.0's. A dash marks a bank class that release
2.0's record did not list.

============================  ============  ============  ============  ============
class                         bank 2.0      bank 2.1      top 2.0       top 2.1
============================  ============  ============  ============  ============
logic                         --            8,623         23,642        23,064
logic rebuilt by repair       187           218           2,629         689
flip-flops                    --            2,047         14,694        14,700
clock gates                   8             13            110           146
clock tree buffers            129           143           888           1,098
hold buffers                  435           339           3,381         4,889
  on scan links               44            63            1,253         1,735
  on bank buses               --            0             64            160
  on SRAM inputs              32            8             0             0
  on ports                    185           166           1,708         1,984
  on other logic              --            102           356           1,010
setup and slew buffers        692           601           8,682         9,216
spare cells                   240           240           918           882
standard cells                12,760        12,592        55,627        55,367
============================  ============  ============  ============  ============

Classes that grew by more than a quarter: the clock gates (the bank's merge
entries and 36 new spine gates of the register gating), and the top's hold
buffers on scan links, bank buses and other logic. The registers behind the
new gates take their clock a gate's delay later than the ungated registers
that launch into them, and hold repair pads those links, the response
capture registers among them (run record, run 39). The scan links join
registers behind different gates in the same way. The logic that repair
rebuilt fell by three quarters.

5 Base digest
=============

``tests/cases/base/release_2_1.json`` is the release run's digest of every
placed cell of both levels (bank 148,742 components with 240 spares, top
745,170 with 882), the base against which the next metal-only change
compares its rebuilt layouts (``make base-digest-check
BASE_REFERENCE=tests/cases/base/release_2_1.json``).

6 Not run
=========

Sizing recovery (downsizing and SLVT to LVT) was not run. No change was
built from the spares. The top-level testbench of the mark counts for
coverage and mutants only outside a release, so this run's mutant and
coverage figures rest on the locked testbenches. The SRAMs' timing and
power rest on typical-only views and assumed power, so every figure through
them is an estimate, and power was measured at TT only.
