=====================================
Hand-off views of zrop_bank and zrop
=====================================

1 Views
=======

Both levels hand their routed layout to the next level as a GDS, an abstract
LEF, Liberty views at SS, TT and FF, the final netlist with scan, SPEF and
stand-alone constraints for func and shift. ``make views`` writes them from
the routed results of run 11 to ``build/views/zrop_bank/`` and
``build/views/zrop/``, and ``make views-check`` reads them back. Both levels
were routed from commit d414612, and the views were written at commit
1da6047, with no change of the flow in between. Each folder holds a
``MANIFEST`` with the sums of the routed results and of the views. The
views are build outputs and are not committed.

The views are listed below.

==================  ===========================================  ===========================================
view                zrop_bank                                    zrop
==================  ===========================================  ===========================================
GDS                 routed bank, SRAMs as empty referenced       the four banks placed, two R0 and two MY,
                    cells (the final GDS)                        SRAMs empty inside them (the final GDS)
abstract LEF        369 signal pins on M4 at the east edge,      837 signal pins on M2, M4 and M6 (west) and
                    M1 to M6 blocked over the outline, M7 up     M3 and M5 (north), M1 to M9 blocked over
                    free (the final stage's abstract)            the outline, Pad over the notch alone
Liberty             SS, TT, FF, one session a corner, from the   SS, TT, FF, one session a corner, from the
                    constraints without driving cells            constraints without driving cells
netlist             final Verilog with scan                      final Verilog with scan, banks as instances
SPEF                SS, TT, FF                                   SS and FF, one extraction
SDC                 func and shift, stand-alone                  func and shift, stand-alone
==================  ===========================================  ===========================================

The top's abstract is written by the router with every layer in use blocked
over the whole die, and a script then reads the notch from the routed DEF,
where the floorplan marks it as the only placement blockage. The router had
already blocked the notch on all ten routing layers, so no obstruction was
added. It had also blocked Pad over the whole die because the notch's own
blockage is the only shape there, and the script cuts Pad back to the notch.

The top's timing views leave out the max-delay and hold exceptions between
``clk`` and ``pclk``, which the router warns of as making the model tighter.
Those exceptions bound crossings inside the block. The five tied low bits of
``fab_wr_addr`` have no arc in the top's views, and the timer names them
when it reads a view. The kit has one set of extraction rules, so the top's
SS and FF SPEF are one file.

2 Hand-off constraints
======================

The project's constraints place every port budget at the clock arrival of a
reference register near the mean of the port registers, through a script of
the sign-off command, so they can be read only where that command is
installed. ``scripts/handoff_sdc.tcl`` reads them in the mode on the routed
database with both corners, as the final stage does, and writes the timer's
own plain SDC with the clock arrival at each reference register.
``scripts/handoff_sdc.py`` then resolves every delay to a number against the
clock edge at the port and checks that only plain SDC commands remain.

A -max delay takes the SS arrival and a -min delay the FF arrival. An input
adds the launch arrival (late for -max, early for -min), and an output takes
off the capture arrival (early for -max, late for -min). The reference
registers of run 11 are listed below, with the arrivals in ps.

=========  =====  ================================================  ==============  ==============
level      clock  reference register                                SS early, late  FF early, late
=========  =====  ================================================  ==============  ==============
zrop_bank  clk    ``g_pair[0].u_pair.depth_data_q[49]``             223.04, 272.99  119.40, 142.95
zrop       clk    ``u_engine.u_front.u_decoder.expand_base[11]``    379.05, 453.03  213.94, 251.48
zrop       pclk   ``u_control.u_apb_regs.dst_base[12]``             213.49, 247.82  110.11, 127.32
=========  =====  ================================================  ==============  ==============

The fabric inputs of the top thus take 455 + 453.03 = 908.03 ps for setup,
and its fabric outputs 455 - 379.05 = 75.95 ps. The bank's bus and scan
inputs take 25 + 119.40 = 144.40 ps for hold, from their 25 ps minimum
outside delay, and its ``scan_en`` takes 119.40 ps. The files hold for
setup at SS and hold at FF. At other corners the delays keep the arrivals
of these two, and the slack read there means nothing (section 3).

3 Read-back
===========

The read-back loads the kit, the bank's hand-off LEF and Liberty and each
level's netlist, SPEF and func constraints in a fresh session a corner, and
compares the worst slack with the flow's final report
(``reports/6_final_corners.txt``). It fails on any negative slack, and on a
difference over 5 ps unless the path ends at an output port and reads
lower, for the reason given below. It also reads both abstracts, the six
Liberty views, both GDS files and the shift constraints, and checks the
pins against the netlists, the blocked layers, the notch and the bank
placements in the GDS. The results of run 11 are listed below
(``build/views_check/summary.txt``). All timing rests on the typical-only
SRAM views and is an estimate.

=========  ============  ============  ========  ===========  ==================================================
level      check         read back ps  flow ps   difference   worst path read back
=========  ============  ============  ========  ===========  ==================================================
zrop_bank  setup, SS     +12.20        +27.6     -15.40       ``rsp_depth[24]$_DFFE_PP_`` to ``rsp_depth[24]``
zrop_bank  hold, FF      +12.15        +12.2     -0.05        ``u_merge.slot[8]`` to ``drain_access_slot[2]/SI``
zrop       setup, SS     +29.01        +29.0     +0.01        ``fab_wr_ready`` to ``u_back.u_drain.fits``
zrop       hold, FF      +9.16         +9.2      -0.04        ``desc_data[86]`` to ``descriptor_q[86]``
=========  ============  ============  ========  ===========  ==================================================

In the flow the reference register captures the output, and the timer
credits the clock path that it shares with the launching register inside
the block. A register outside the block shares no such path, and a delay
given as a number has none to credit. In run 11 the bank's worst setup path
in the flow is itself the path into ``rsp_depth[24]`` (27.6 ps), and it
reads 15.40 ps lower, which is the one difference over rounding. The top's
worst paths start at input ports and read the same. The flow's own figures
on output paths are optimistic by the same credit.

The read-back report of that path ends as below.

.. code-block:: text

    909.0  909.0   clock clk (rise edge)
      0.0  909.0   clock network delay (propagated)
    -27.0  882.0   clock uncertainty
      0.0  882.0   clock reconvergence pessimism
   -377.0  505.0   output external delay
           505.0   data required time

Port by port, the paths were compared on run 08 only. There every input
path read within 0.01 ps of the flow, which is the rounding of the delays,
and paths to output ports read lower, by 15.2 to 23.2 ps at SS and up to
11.3 ps at FF on the bank, and by up to 37.7 ps and 19.9 ps on the top,
where some read the same. This comparison was not repeated on run 11.

Sign-off's constraints take their own reference register
(``u_merge.g_entry[0].word[40]`` in the bank), and its report gives
+63.5 ps on the path into ``rsp_depth[24]`` at SS, 35.9 ps above the flow.
The credit in that figure was not traced.

The sessions that read the other views time them as well, but their slack
is not judged, since the delays keep the SS and FF arrivals there. The
figures are listed below (ps).

=========  ===========  =========  ========
level      view         setup      hold
=========  ===========  =========  ========
zrop_bank  func at TT   +76.21     -13.91
zrop_bank  shift at SS  +5,722.76  -71.73
zrop       func at TT   +24.44     -46.66
zrop       shift at SS  +218.38    -151.27
=========  ===========  =========  ========

The read-back was seen to fail on each bad input in ``tests/cases/views/``
(``make views-check-cases``), as listed below.

===================  ==============================================  =====================================================
case                 bad view                                        failure
===================  ==============================================  =====================================================
``dropped_delay``    top func SDC without the -max delay of          ``fab_rreq_ready has no -max input delay``
                     ``fab_rreq_ready``
``shifted_delay``    top func SDC with the -max delay of             ``zrop setup at SS: -10.99 ps read back``
                     ``fab_wr_ready``, which starts the worst path,
                     40 ps late
``missing_lef``      no top abstract                                 ``zrop.lef is missing or empty``
``open_notch``       top abstract without its M3 obstruction         ``the notch is not blocked on M3``
``truncated_gds``    bank GDS cut off half way                       ``Unexpected end-of-file``
===================  ==============================================  =====================================================

4 Open points
=============

The hand-off constraints hold for setup at SS and hold at FF only. Hold at
SS and setup at FF read the other corner's arrival, pessimistic on inputs
and optimistic on outputs, and one file a corner would be needed to time
them. The shift timing is read but has no flow figure to compare with. The
abstract blocks the notch on every layer, so a chip tool that honours it
also keeps its own wires out of the notch, which the integration notes give
to the blend unit.
