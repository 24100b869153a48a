==========================
Abaft-ZROP release 1.2 run
==========================

1 Run
=====

Release 1.2 is commit ``c402870``. The release run (run 19 of the run
record) was ``make signoff RELEASE=1`` on a fresh clone of that commit, with
an empty build folder and eight threads. It rebuilt both levels from RTL to
GDS, wrote the hand-off views, ran the sign-off command with the release
bars on the bank and then on the top, whose ``levels`` check read that
bank, and ran every check of the project's own. It took 37 minutes.

The last lines of both sign-off reports and of the run are listed below.

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS

Both levels came out exactly as in run 18, which had built them from the
same RTL and scripts in a build folder: the final DEFs are equal, and every
figure of both sign-off reports matches but the simulation time.

2 Area recovery
===============

Release 1.2 sets ``MERGE_ENTRIES`` to 4, the least accepted value, and
derives both floorplans again (plan, sections 2, 3.1 and 5). The figures of
release 1.1 (run 17) and of this release are listed below. Cells are
counted without the SRAM macros, and the top's own cells without those
inside the banks. Power is the sign-off figure of each level on the
testbench run ``workload`` at the typical corner, and the top's includes
its four banks.

=========================================  ==================  ==================
figure                                     release 1.1         release 1.2
=========================================  ==================  ==================
merge entries                              10                  4
bank cells, synthesized                    17,289              10,864
bank cells, placed                         19,741              12,348
top cells, synthesized                     38,766              40,111
top cells, placed                          51,060              55,117
design cells, placed (4 banks and top)     130,024             104,509
bank standard-cell area                    2,930.2 um2         1,837.9 um2
top standard-cell area                     9,281.6 um2         9,512.5 um2
bank die and core                          126.36 x 92.07 um   105.894 x 92.07 um
                                           (11,634.0 um2)      (9,749.7 um2)
top die                                    396 x 198 um        396 x 198 um
                                           (78,408 um2)        (78,408 um2)
top core, spine rows                       25,434.8 um2        33,491.4 um2
bank starting utilization                  53%                 53%
bank utilization, placed                   55.9%               55.6%
top utilization, die less the notch        75.1%               65.3%
bank power                                 40.30 mW            39.46 mW
bank power without its SRAMs               5.71 mW             4.94 mW
top power, four banks included             178.50 mW           175.27 mW
bank setup, hold                           +45.8 ps, +12.4 ps  +54.3 ps, +14.4 ps
top setup, hold                            +6.3 ps, +16.8 ps   +36.4 ps, +6.6 ps
flat setup (SS), hold (FF)                 +6.3 ps, +12.4 ps   +40.9 ps, +6.6 ps
bank registers behind a clock gate         64.7% (1,970)       58.7% (1,202)
top registers behind a clock gate          73.9% (10,861)      73.9% (10,861)
=========================================  ==================  ==================

The banks grew no cells elsewhere: the bank's drop in cells is the merge
buffer's six entries. The spine's synthesis gave 1,345 cells more than in
release 1.1, because it reads the bank's timing views, whose pins now have
other delays, and the top's repair added more buffers in the wider spine.
The bank's power falls by 0.84 mW only, because its four SRAMs take
34.5 mW of its 39.5 mW. The top utilization meets the plan's 65% because
the die stays 396 by 198 um (plan, section 5.2): its height is set by the
banks and the west pins in the channel between them, and the 2:1 shape
then sets the width.

3 Partial copies
================

The rates of the locked testbench's ``partial_rate`` run at each accepted
entry count are listed below in cycles a tile, from ``make partial-rates``
in the release run, which builds scratch copies of the RTL at each count
(the design stays at 4). The pass rule is that of release 1.1: at most 45
at ten entries, and no rate worse with more entries.

=================  =========================  ======================
``MERGE_ENTRIES``  depth-only D24S8 (cycles)  S8 quad masks (cycles)
=================  =========================  ======================
4                  41.00                      16.00
6                  41.00                      16.00
8                  41.00                      16.00
10                 41.00                      16.00
=================  =========================  ======================

The other rates of the testbench did not change: delta8 16, S8 8 and raw 32
cycles a tile.

4 Figures
=========

The worst paths of each level (the slowest and the fastest corner) are
listed below, from the sign-off reports and from flat timing.

=========  =====  ============  =========  ==================================================================
level      check  mode, corner  slack      path
=========  =====  ============  =========  ==================================================================
zrop_bank  setup  func, SS      +54.3 ps   ``in_depth[119]`` to ``convert_depth[117]`` (conversion lane)
zrop_bank  hold   func, FF      +14.4 ps   ``u_merge.g_entry[3].word[34]`` to ``u_merge.g_entry[2].word[38]``
                                           (scan link)
zrop       setup  func, SS      +36.4 ps   ``fab_rreq_ready`` to ``u_engine.u_front.u_queue.request_view[16]``
zrop       setup  shift, SS     +109.2 ps  ``rst_n`` to ``fab_rreq_valid``, round the reset synchronizer
zrop       hold   func, FF      +6.6 ps    ``presetn`` to the ``pclk`` reset synchronizer's clear (removal)
flat       setup  func, SS      +40.9 ps   ``fab_rreq_ready`` to ``u_engine.u_front.u_queue.request_view[16]``
flat       hold   FF            +6.6 ps    ``presetn`` to the ``pclk`` reset synchronizer's clear (removal),
                                           func and shift
=========  =====  ============  =========  ==================================================================

The testbenches gave the figures below at each level.

=========  ============  ===================  ===================  ========  ========
level      bench         mutants, all         mutants, control     lines     branches
=========  ============  ===================  ===================  ========  ========
zrop_bank  12 runs pass  30 of 30 (100%)      17 of 20 (85%)       99.3%     98.7%
zrop       12 runs pass  27 of 30 (90%)       14 of 20 (70%)       98.7%     98.5%
=========  ============  ===================  ===================  ========  ========

The top's control mutants are caught exactly at the bar of 70% with the
locked testbench, which the project does not change. Every survivor of the
top's draw was examined (design review H1, top-level testbench notes, sections 3.1 and
5.8). The five in the bank are caught by the bank testbench, one in the
spine by the engine back testbench, and the other three change no output
for any legal input, which three proofs back (``make unit-formal``). The
bank's three survivors of its own draw are explained in the top-level testbench notes.

The project's own checks gave the results below.

==========================  ==============================================================
check                       result
==========================  ==============================================================
scan shift                  every chain: 4 in the bank (511 or 512 flip-flops), 9 at the
                            top (2,804 or 2,807 and 421 flip-flops)
four-state reset            bank and top RTL, bank netlist: no control output unknown
floorplan                   bank 105.894 x 92.07 um at a start of 53.0%, top 64.0% of
                            the die less the notch placed, banks R0 and MY, channels
                            9.978 um, 606 north and 231 west pins, notch free on every
                            layer
flat timing                 func and shift, SS and FF, pass
bank latency                5 cycles in every bank, R0 and MY (limit 8)
SLVT share                  0% at both levels
IR share                    bank 0.40%, top 1.67%, sum 2.07%
hand-off views              read back, worst slacks positive and within 5 ps of the
                            flow, paths into output ports aside
cell kinds                  every placed cell of a known kind
clock gating                bank 58.7%, spine 73.9% of registers behind a gate
partial rates               41 and 16 cycles a tile at 4, 6, 8 and 10 entries
==========================  ==============================================================

5 Layouts
=========

.. image:: zrop_routed.png
   :width: 600

.. image:: zrop_bank_routed.png
   :width: 400

6 Not run
=========

The release run does not run ``make ci`` or ``make model``, which ran
apart on the same RTL: CI on a clean clone of commit ``c402870`` passed its
8 groups in 16 minutes, and ``make model`` by hand passed every model, with
every mutant of the models failing as it must. DRC ran on sampled windows,
as the sign-off command draws them, and the SRAMs are black boxes in DRC
and LVS. Timing through the SRAMs rests on typical-only views and is an
estimate. Dynamic drop was not measured.
