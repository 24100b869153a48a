==========================
Abaft-ZROP release 1.4 run
==========================

1 Run
=====

Release 1.4 is commit ``aa20100``. The release run (run 27 of the run
record) was ``make signoff RELEASE=1`` on a fresh clone of that commit, with
an empty build folder and eight threads. It built both levels from RTL to
GDS with their spare cells, wrote the hand-off views, ran the sign-off
command with the release bars on the bank and on the top, and ran every
check of the project's own. It took 34 minutes.

The last lines of both sign-off reports and of the run are listed below.

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS

Both final DEFs equal those of the development build (run 24) and of the
release run of commit ``7e81a39`` (run 25) byte for byte, and every figure
of both sign-off reports equals run 24's but the simulation time. Run 25
had passed as well, but CI's unit group failed on that commit, since the
control unit test still expected release 1.2's ``CTRL`` map. Commit
``26e2f79`` fixed the test, and the later commits change documents only.

2 Spare cells
=============

The spares of both final layouts, from ``make spare-report``, are listed
below by kind. Each module holds one set of the counts in the plan's table
(section 10.1).

=========  =============  ======  =========
kind       cell           spine   each bank
=========  =============  ======  =========
inverter   INVx1          147     45
NAND2      NAND2x1        98      15
NOR2       NOR2x1         147     45
AOI21      AOI21x1        49      30
OAI21      OAI21x1        49      0
AOI22      AOI22x1        49      15
XOR2       XOR2x2         49      15
buffer     BUFx2          49      0
flip-flop  SDFHx1         147     30
tie cells  TIEHI, TIELO   98      30
all                       882     225
=========  =============  ======  =========

Their modules, share and reach are listed below. Distances are straight
lines between cell centres, over every logic cell of the level (min,
median, 95th percentile and max).

=======================================  ========================  ========================
figure                                   spine                     bank
=======================================  ========================  ========================
modules                                  49 (43 clk, 6 pclk)       15 (clk)
share of placed standard cells           882 of 56,164 (1.57%)     225 of 12,843 (1.75%)
logic cells measured                     54,336                    12,504
nearest module, um                       0.0, 9.6, 17.9, 25.5      0.1, 9.1, 14.9, 18.6
nearest spare flip-flop of own domain    0.3, 10.4, 20.3, 26.2     0.3, 8.7, 14.7, 18.6
statement of work's rule                 all (8 gates, 3 flip-     all (4 gates, 2 flip-
                                         flops within 30 um)       flops within 20 um)
plan's rule                              all (two modules within   all (one module within
                                         30 um, one of each own    20 um)
                                         domain)
=======================================  ========================  ========================

``make spare-report-bad`` ran the report on copies of both final layouts
with the spares removed and with them moved to the die's south-west corner,
and each failed, as below.

::

    zrop_bank removed: exit 1, FAIL  no spare cells
    zrop_bank moved: exit 1, FAIL  12462 of 12504 logic cells miss the statement of work's rule (4 spare gates and 2 spare flip-flops of own domain within 20 um)
    zrop removed: exit 1, FAIL  no spare cells
    zrop moved: exit 1, FAIL  54336 of 54336 logic cells miss the statement of work's rule (8 spare gates and 3 spare flip-flops of own domain within 30 um)

3 Slack and power against release 1.3
=====================================

The main figures of both sign-off reports are listed below with those of
release 1.3 (run 22), in ps and mW.

==========================  ===========  ===========
figure                      release 1.3  release 1.4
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
IR drop, bank               0.40%        0.49%
IR drop, top                1.67%        1.67%
==========================  ===========  ===========

The bank's worst path is of the same kind as in release 1.3, from an
``in_depth`` input register into the conversion lanes, and takes 11 ps more
logic (runs/, section 2.25). The top's hold check is the removal of
``presetn`` at its synchronizer in both.

4 Cells
=======

The placed cells of the top against its synthesis, from ``make
cell-kinds``, are listed below. The design holds 105,754 placed cells
without spares and 107,536 with them (56,164 in the top and 12,843 in each
bank), against 104,520 in release 1.3.

=============================  ============  ======  ======
kind                           synthesized   placed  added
=============================  ============  ======  ======
logic                          25,360        24,793  -567
logic rebuilt by repair        0             852     +852
tie cells                      2             6       +4
spare cells                    0             882     +882
flip-flops                     14,690        14,690  0
clock gates                    110           110     0
clock tree buffers             0             836     +836
hold buffers, scan             0             1,132   +1,132
hold buffers, bank buses       0             136     +136
hold buffers, ports            0             1,763   +1,763
hold buffers, other logic      0             1,516   +1,516
repair buffers, scan           0             1,827   +1,827
repair buffers, bank buses     0             1,652   +1,652
repair buffers, ports          0             190     +190
repair buffers, other logic    0             5,101   +5,101
port buffers                   0             678     +678
standard cells                 40,162        56,164  +16,002
=============================  ============  ======  ======

Scan takes 2,959 of the buffers (the scan enable tree and the links between
the chains and the banks), the ports 2,631 with their own buffers, and the
bank buses 1,788. The rest of the repair buffers serve the spine's own
logic.

5 Floorplan
===========

``make views-floorplan`` compared the views of the release run with a
reference extracted from the views of release 1.3 (commit ``8a885d4``), and
found both outlines (105.894 x 92.07 um, and 396 x 198 um with its notch of
99 x 39.6 um), the 371 pins of the bank and the 839 of the top with their
shapes and order, the four SRAM places and the bank placements (R0, R0, MY
and MY) unchanged.

6 Not run
=========

- ``make model`` was not run, since no Murphi model covers the registers
  or the spares.
- No change built from the spares was released. The trial of run 26 was
  run on the development build, whose layout equals the release's, and its
  function was not checked.
- The base digest that the release run wrote is committed as
  ``tests/cases/base/release_1_4.json``. ``make base-digest-check
  BASE_REFERENCE=tests/cases/base/release_1_4.json`` passed on the
  development build of runs 24 and 26, and a later metal-only change runs it
  on its own rebuild.
