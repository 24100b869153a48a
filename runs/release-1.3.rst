==========================
Abaft-ZROP release 1.3 run
==========================

1 Run
=====

Release 1.3 is commit ``8a885d4``. The release run (run 22 of the run
record) was ``make signoff RELEASE=1`` on a fresh clone of that commit, with
an empty build folder and eight threads. It rebuilt both levels of release
1.2 from RTL to GDS, applied the error_irq patches to a copy, synthesized
the patched RTL, ran the ECO stage on the frozen top's final database, wrote
the hand-off views of the bank and of the released top, ran the sign-off
command with the release bars on the bank and on the released top, and ran
every check of the project's own. It took 39 minutes.

The last lines of both sign-off reports and of the run are listed below.

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop_error_irq: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: PASS

The rebuilt frozen top and bank have the final DEFs of release 1.2 (run 18)
byte for byte, and the ECO'd top has the final DEF of the development build
(runs 20 and 21). Every figure of both sign-off reports equals run 21's but
the simulation time.

2 The ECO
=========

The ECO adds the error interrupt of the interface specification (4.3, 6
and 7) to release 1.2's routed top (plan, section 9). Its figures, from the
sign-off check ``frozen`` and the ECO stage's reports, are listed below with
the goals that the plan derives.

=============================  ========  ====================================
figure                         result    goal
=============================  ========  ====================================
cells added                    11        at most 22, twice the plan's 11
cells removed                  0         0
cells moved                    0         0
cells resized                  0         --
nets rerouted                  34        at most 58 (29 made or joined, and
                                         one neighbour each)
ports, pins, pin order,        kept      kept
outline, placement
largest move while legalizing  1.6 um    --
=============================  ========  ====================================

The stage repaired nothing: after extraction no added path missed setup or
hold at either corner and no added net broke a slew, capacitance or fanout
limit (sign-off ``slack`` and ``electrical``), so the 11 cells of the plan
are all that was added. The equivalence checks ``equiv`` and ``rtl`` proved the final netlist equal
to the patched RTL's synthesis and to the patched RTL. The crossing of
``CTRL.error_irq_enable`` into ``clk`` passed ``crossings`` as a two-stage
synchronizer.

The spread of the clock arrivals at the registers of each leaf that the new
registers joined is listed below, from the ECO stage's report, before the
change on the frozen layout's parasitics and after it on the ECO's own
extraction.

=====================  ======  =============  ============  ======
leaf                   corner  spread before  spread after  added
=====================  ======  =============  ============  ======
clknet_leaf_3_pclk     SS      33.7 ps        34.0 ps       0.4 ps
clknet_leaf_3_pclk     FF      16.8 ps        17.2 ps       0.4 ps
clknet_leaf_90_clk     SS      70.5 ps        70.6 ps       0.2 ps
clknet_leaf_90_clk     FF      38.2 ps        38.2 ps       0.0 ps
=====================  ======  =============  ============  ======

The new register of ``CTRL`` follows ``irq_enable`` in the ``pclk`` chain,
and the synchronizer's stages follow the ``irq_enable`` synchronizer in
chain 3. The scan shift simulation passed every chain at its new length.
The lengths and inversions are listed below. Chain 8 no longer inverts end
to end, since it holds one more inverting flip-flop.

=====  ======  ======================  ======================
chain  clock   release 1.2             release 1.3
=====  ======  ======================  ======================
0-2    clk     2,804 to 2,807          unchanged
3      clk     2,807, 2,843 inverted   2,809, 2,845 inverted
4-7    clk     2,804 to 2,807          unchanged
8      pclk    421, 421 inverted       422, 422 inverted
=====  ======  ======================  ======================

3 Slack before and after
========================

The worst slacks of the top and of flat timing across both levels are
listed below, for release 1.2 (run 18, equal to its release run 19) and
this release, from the sign-off reports and ``make flat-timing``.

=====================================  ============  ============
figure                                 release 1.2   release 1.3
=====================================  ============  ============
top setup, func, SS                    +36.4 ps      +36.2 ps
top setup, shift, SS                   +109.2 ps     +109.2 ps
top hold, FF                           +6.6 ps       +6.5 ps
flat setup, func, SS                   +40.9 ps      +40.9 ps
flat hold, FF                          +6.6 ps       +6.5 ps
top power, four banks included         175.27 mW     175.27 mW
top IR drop                            1.67%         1.67%
top cells, placed                      55,117        55,128
top timed endpoints                    76,079        76,094
=====================================  ============  ============

The worst paths did not move: setup from ``fab_rreq_ready`` into the
fabric read request queue, and hold on the removal check of ``presetn`` at
the ``pclk`` reset synchronizer. The flow's own final report reads that
hold at 3.6 ps in place of 7.3 ps, because the port budgets refer to the
``pclk`` register nearest the mean arrival and the new register changed
which one that is (run record, section 2.21).

4 Testbench and checks
======================

The testbench of the released top is the locked top testbench with the
ECO's testbench patch, on the patched RTL. Its figures are listed below.
The bank's are those of release 1.2.

==============  ============  ==================  ==================  ========  ========
level           bench         mutants, all        mutants, control    lines     branches
==============  ============  ==================  ==================  ========  ========
zrop_bank       12 runs pass  30 of 30            17 of 20            99.3%     98.7%
zrop_error_irq  12 runs pass  27 of 30            14 of 20            98.75%    98.48%
==============  ============  ==================  ==================  ========  ========

The top's draw placed no mutant in the ECO's logic, and its nine
survivors are the sites examined for release 1.2 (finding H1). The new
checks were seen to fail on release 1.2's RTL and on changed copies of the
1.3 RTL (top-level testbench notes, section 6).

The project's own checks gave the results below on the released top.

==========================  ==============================================================
check                       result
==========================  ==============================================================
scan shift                  every chain, 4 in the bank and 9 at the top (section 2)
four-state reset            bank and patched top RTL, bank netlist: no control output
                            unknown, ``stat_irq`` among them
floorplan                   top 65.3% of the die less the notch on the released layout,
                            banks R0 and MY, channels 9.978 um, 606 north and 231 west
                            pins, notch free; bank as in release 1.2
flat timing                 func and shift, SS and FF, pass (section 3)
bank latency                5 cycles in every bank, R0 and MY (limit 8)
SLVT share                  0% at both levels, 104,520 cells placed
IR share                    bank 0.40%, top 1.67%, sum 2.07%
hand-off views              written from the released top and read back, worst slacks
                            positive and within 5 ps of the flow, paths into output
                            ports aside
cell kinds                  every placed cell of a known kind, the ECO's 11 apart
clock gating                bank 58.7%, spine 73.9% of registers behind a gate
partial rates               41 and 16 cycles a tile at 4, 6, 8 and 10 entries, on the
                            patched design
bad names                   a missing instance, a missing port and an input gate of
                            another kind each stop the ECO stage
==========================  ==============================================================

5 Not run
=========

The release run does not run ``make ci`` or ``make model``. CI ran apart
on a clean clone of commit ``a53f4dd`` and passed its 9 groups in 17
minutes (run record, section 2.23), and ``make model`` was not
run for this release, since neither Murphi model covers the registers or
the interrupt. The frozen top of release 1.2 was rebuilt but not signed off
again in this run; it equals run 18's byte for byte. DRC ran on sampled
windows, as the sign-off command draws them, and the SRAMs are black boxes
in DRC and LVS. Timing through the SRAMs rests on typical-only views and is
an estimate. The patched testbench does not judge ``stat_irq`` while
``rst_n`` is low and does not time a read of ``TILES_ERROR`` after a pulse.
Dynamic drop was not measured.
