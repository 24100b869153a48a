==========================
Abaft-ZROP release 2.0 run
==========================

1 Run
=====

Release 2.0 is commit ``a9404dc``. The release run (run 36 of the run
record) was ``make signoff RELEASE=1`` on a fresh clone of that commit, with
an empty build folder and eight threads. It built both levels from RTL to
GDS at 833 ps, wrote the hand-off views of both levels with stand-alone
constraints for each grade and mode, ran the sign-off command with the
release bars on ``zrop_bank_1200``, ``zrop_bank``, ``zrop_1200`` and
``zrop`` in turn, and ran every check of the project's own. It took
72 minutes, 19 of them beside a CI run on four threads.

The last lines of the four sign-off reports and of the run are listed
below.

::

    SIGNOFF PASS zrop_bank_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS

The final DEFs of both levels equal those of the development sign-off
(run 35) byte for byte, and every figure that the record check compares
equals run 35's. CI (.ci/run) passed its 8 groups on a clean clone of
commit ``ea9922b``, which differs from this commit only in the recorded
power of ``zrop_1200``, in 20 minutes on four threads, and on a clean clone
of the documents commit ``3cf90f7`` in 19 minutes, both beside a sign-off
run.

2 Release 1.5 against release 2.0
=================================

Release 1.5's figures at 833 ps come from its routed layouts timed with the
grade's constraints (run 31), and its figures at 909 ps from its release
(run 30). Hold does not depend on the period, so its row holds for both.
Release 1.5's power and drop at 833 ps were not measured. Slack is in ps at
SS for setup and at FF for hold, power in mW.

===========================  ============  ============  ============  ============
figure                       1.5, 909 ps   2.0, 909 ps   1.5, 833 ps   2.0, 833 ps
===========================  ============  ============  ============  ============
bank setup, func             +39.9         +65.7         -36.1         +65.7
bank hold                    +11.1         +12.2         +11.1         +12.2
top setup, func              +23.2         +46.3         -34.2         +8.4
top setup, shift             +95.8         +112.2        --            +74.2
top hold                     +12.5         +10.5         +12.5         +10.5
flat setup, func             +26.0         +49.0         -36.1         +11.1
flat hold                    +11.1         +10.5         +11.1         +10.5
bank power                   39.40         39.49         --            43.06
top power, banks in          175.65        176.50        --            192.35
static drop, bank            0.49%         0.40%         --            0.43%
static drop, top             1.67%         1.67%         --            1.82%
static drop, sum             2.15%         2.07%         --            2.26%
bank latency, cycles         5             5             5             5
delta8, S8, raw tile rates   16, 8, 32     16, 8, 32     16, 8, 32     16, 8, 32
partial rates, depth, S8     41, 16        41, 16        41, 16        41, 16
SLVT share of cells          0%            7.2%          0%            7.2%
===========================  ============  ============  ============  ============

The top's worst setup path at 833 ps runs from ``fab_wr_ready`` into the
write drain's fit register, and the bank's from a settings input, whose
time inside the bank does not move with the period. The bank latency and
the rates are counted in cycles and do not depend on the period.

3 Cells
=======

The top's placed cells against its synthesis, from ``make cell-kinds``,
are listed below beside release 1.4's table (the placement that release 1.5
kept).

=============================  ===========  ===========  ======
kind                           release 1.4  release 2.0  change
=============================  ===========  ===========  ======
logic                          24,793       23,642       -5%
logic rebuilt by repair        852          2,629        +209%
tie cells                      6            6            0
spare cells                    882          918          +4%
flip-flops                     14,690       14,694       +4
clock gates                    110          110          0
clock tree buffers             836          888          +6%
hold buffers, scan             1,132        1,253        +11%
hold buffers, bank buses       136          64           -53%
hold buffers, ports            1,763        1,708        -3%
hold buffers, other logic      1,516        356          -77%
repair buffers, scan           1,827        1,782        -2%
repair buffers, bank buses     1,652        1,637        -1%
repair buffers, ports          190          217          +14%
repair buffers, other logic    5,101        5,046        -1%
port buffers                   678          677          0
standard cells                 56,164       55,627       -1%
=============================  ===========  ===========  ======

One kind grew by more than a quarter. The cells of logic that timing
repair rebuilt tripled, because at 833 ps the repair met failing endpoints
where release 1.4's met none: 119 at the clock tree stage and 244 on the
global routes, whose cones it rebuilt as well as sized and swapped. The
four added flip-flops are the stretched interrupt's register, its two
synchronizer stages and the register of the previous pulse. The hold
buffers on other logic fell by three quarters and those on the bank buses
by half. The scan hold buffers grew by 11%; run 33's layout had grown them
by 54%, after the clock tree stage's setup repair made launching scan
flip-flops faster ahead of its hold repair (run record, run 34).

4 Base digest
=============

``tests/cases/base/release_2_0.json`` is the release run's digest of every
placed cell of both levels, the base against which the next metal-only
change compares its rebuilt layouts (``make base-digest-check
BASE_REFERENCE=tests/cases/base/release_2_0.json``).

5 Not run
=========

No change was built from release 2.0's spares, so the cost of a used spare
at 833 ps rests on release 1.5's change (plan, section 12.6). Hold at SS
and setup at FF were not judged with the hand-off constraints, which are
resolved for setup at SS and hold at FF. The SRAMs' timing and power rest
on typical-only views and assumed power, so every figure through them is
an estimate.
