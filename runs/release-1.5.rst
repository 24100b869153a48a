==========================
Abaft-ZROP release 1.5 run
==========================

1 Run
=====

Release 1.5 is commit ``ac9b9be``. The release run (run 30 of the run
record) was ``make signoff RELEASE=1`` on a fresh clone of that commit, with
an empty build folder and eight threads. It rebuilt both levels of release
1.4 from RTL to GDS, compared the rebuilt layouts with release 1.4's digest
(``tests/cases/base/release_1_4.json``), applied the RTL and testbench
patches of ``eco/irq_stretch`` to a copy, synthesized the patched RTL as the
equivalence reference, built the change from the top's spares, wrote the
hand-off views of the bank and of the changed top, ran the sign-off command
with the release bars on the bank and on the changed top, and ran every
check of the project's own. It took 46 minutes, the first 19 of them beside a CI run on four threads.

The last lines of both sign-off reports and of the run are listed below.

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop_irq_stretch: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: PASS

The final DEFs of both levels and of the changed top equal those of the
development build (run 29) byte for byte, and the rebuilt base's digest
equals release 1.4's.

2 Change
========

The change makes ``CTRL`` bit 3 a register of ``pclk`` with its read-back,
a two-stage synchronizer into ``clk``, a register of the previous cycle's
interrupt pulse and the stretch term at the interrupt register's input
(Abaft-ZROP implementation plan, section 11). The spares that it used are
listed below with the cell that each joins and the distance between cell
centres (``reports/eco_spares.tsv``).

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
``spare_clk_14_dff_2``     previous cycle's pulse                    ``stat_irq`` register             20.5 um
``spare_clk_14_nor2_2``    stretch and previous pulse                ``stat_irq`` register             18.9 um
``spare_clk_14_aoi21_0``   stretched value, complement               ``stat_irq`` register             18.6 um
``spare_clk_14_inv_0``     ``stat_irq`` register input               ``stat_irq`` register             18.1 um
=========================  ========================================  ================================  ========

The cells and nets of the change against its sign-off goals, and the
frozen items, are listed below (``report.json`` of ``zrop_irq_stretch``).

==========================  ============  ===================================
figure                      goal          measured
==========================  ============  ===================================
cells added                 0             0
cells removed               0             0
cells moved                 0             0
cells resized               0             0
nets rerouted               58 at most    30
frozen                      kept          base layers, placement, clock
                                          tree, ports, pins, pin order,
                                          outline, V5 to M9 (15 of 15 items)
==========================  ============  ===================================

The 30 rerouted nets are the 11 that the change made, the 18 base nets
whose pins it changed (ten taps, four flip-flop outputs that are also scan
nets, and the two tie nets of each module) and one neighbour that the
router moved. The layers that changed, from ``make stretch-layers``, are
listed below.

=====  =====  ==========================================
layer  nets   note
=====  =====  ==========================================
M1     28     ways into pins
M2     30
M3     28
M4     20
M5     1      ``net34``, the buffered ``apb_pwdata[3]``
V1     28
V2     29
V3     19
V4     1      ``net34``
=====  =====  ==========================================

Without the allowance for ``net34`` the check fails, as below.

::

    layer changes: FAIL: net34 changed on M5, outside the planned layers

3 Slack before and after
========================

The slack of the tapped nets before and after the change, from the
change's stage (both corners in one session, the stage's own extraction,
uncertainty included), is listed below in ps. These are estimates that
sign-off's figures below supersede.


















``stat_irq`` keeps its register and output path, so its port slack stays
at 293.6 ps of setup at SS and 56.3 ps of hold at FF in the stage's
timing. The worst paths of both modes at sign-off are listed below.

=====================  =====================================  =====================================
check                  release 1.4 (run 24)                   release 1.5 (run 29)
=====================  =====================================  =====================================
setup, SS, func        +32.6 ps, ``fab_rreq_ready`` into the  +23.2 ps, ``stat_ready`` into the
                       descriptor queue                       interrupt register
setup, SS, shift       +95.8 ps, ``rst_n`` to                 +95.8 ps, the same path
                       ``fab_wr_valid``
hold, FF, func and     +11.9 ps, removal of ``presetn`` at    +12.5 ps, the same check
shift                  its synchronizer
flat setup, SS, func   +35.5 ps                               +26.0 ps, ``stat_ready`` into the
                                                              interrupt register
flat hold, FF          +11.1 ps, a scan link in a bank        +11.1 ps, a scan link in a bank
=====================  =====================================  =====================================

The new worst setup path runs from ``stat_ready`` through release 1.4's
hold buffers and interrupt logic, then to the AOI21 and inverter of
``spare_clk_14`` and back to the interrupt register, 19 um each way. The
lines of the sign-off report are below. The cause of the 0.6 ps of hold on
the ``presetn`` check, whose cells and wires the change left alone, was not
traced.

::

     2    4.4580    0.0609    0.0542    1.1457 ^ _66595_/Y (AO32x1_ASAP7_75t_L)
     1    0.6356    0.0232    0.0244    1.1702 v spare_clk_14_aoi21_0/Y (AOI21x1_ASAP7_75t_R)
     1    3.3371    0.0545    0.0345    1.2046 ^ spare_clk_14_inv_0/Y (INVx1_ASAP7_75t_R)
                    0.0547    0.0017    1.2063 ^ u_control.u_completion.stat_irq$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                        0.0232   slack (MET)

Power (175.65 mW) and the top's static drop (1.67%) are unchanged.

4 Function
==========

Sign-off's ``equiv`` and ``rtl`` checks proved the changed top equal to the
patched RTL's synthesis and to the patched RTL, with the spare flip-flops
matched to ``irq_stretch``, the synchronizer's stages and
``irq_pulse_previous``, and ``crossings`` passed the new synchronizer
(1,513 crossings, none unlisted). The change's testbench passed on the
patched RTL and, in ``gatesim``, on its synthesis and the changed top's
netlist. On release 1.4's RTL it fails, as below (testbench of the stretched interrupt,
section 5).

::

    CTRL reads 00000006 after a start ignored while a capture is pending, expected e

The bars of the patched testbench are lines 98.75%, branches 98.48%,
mutants 27 of 30 and 14 of 20 of the control draw. The default draw put no
mutant in the change's logic. A draw with seed 2 put one there, the value
after reset of the synchronizer's second stage stuck at 0, and the reset
run caught it. The scan shift simulation passed a walking one through all
nine chains of the changed top, whose lengths and inversions equal release
1.4's, since the used flip-flops kept their places.

5 Spares that remain
====================

The spare report of the changed top lists the 15 used spares with their
roles. Of the 867 unused spares, every logic cell of the spine still has
two modules within 30 um, one of each of its domains, but 183 cells by the
two used modules no longer have three spare flip-flops of their domain
within 30 um, which the statement of work asks (``make spare-report``,
``build/so_scripts/spare_short_list.tsv``). The bank's spares are unused.
``make spare-report-bad`` showed the report failing on a roles file that
leaves out a used spare, names an unused or absent one, gives a wrong cell
or cannot be read, and on a layout with a used spare held at another
module's tie. The report has known gaps: it counts a partly used module as
a whole module for the plan's rule, so that rule shows no budget; it
displays the roles file's distances and joined cells without judging them;
it accepts a used gate that taps a net and drives nothing; and no bad case
holds a flip-flop's D input at another module's tie.

6 Bank slack of release 1.4
===========================

The reports of releases 1.3 and 1.4 were read to trace why the bank's worst
path took 11 ps more logic in release 1.4. The netlist, floorplan and
placement are the same up to the spare stage. Release 1.3's setup repair on
the global routes ran a bank-wide sizing pass (2,141 cells resized, 43
buffers), which upsized the ``in_depth`` and ``convert_depth`` registers and
the gates between them. In release 1.4 that repair found no setup
violation, changed nothing and was taken back, as its log shows.

::

    1.3  [INFO RSZ-0051] Resized 2141 instances: 1246 up, 0 up match, 292 down, 603 VT
    1.4  [INFO RSZ-0098] No setup violations found
    1.4  [INFO RSZ-9930] The repair is taken back (WNS 21.536, TNS 0.0, area +0.0%): ...

The 30 spare flip-flops on the bank's clock root gave the tree builder
2,076 sinks in place of 2,046, and it built another tree (depth 5 in place
of 6 to 7, skew 19.6 ps in place of 8.3 ps), after which no endpoint came
near the repair's margin. The cone thus kept the sizes of the clock tree
stage: on release 1.4's worst path the launch register is SDFHx2 (SDFHx4 in
1.3), the capture register SDFHx1 (SDFHx2) and three gates are smaller or
LVT. The plan (section 10.6) records what the next base should do.

7 Not run
=========

- ``make model`` was not run, since no Murphi model covers the registers
  or the spares.
- The top's four-state simulation runs from the patched RTL, as for release
  1.4. The changed top's netlist ran in sign-off's ``gatesim`` from random
  and all-ones starts.
- The bank and the base top were not signed off again on their own: the
  base top's layout is release 1.4's by its digest, and the bank's
  sign-off ran in this run.
- The testbench does not see a lost reset of the previous pulse's
  register, and does not time reads of the counters after a merged pulse
  (testbench of the stretched interrupt).
- The fix proposed for the bank's slack (section 6) was not tried.
