=====================================
Hand-off views of zrop_bank and zrop
=====================================

1 Views
=======

Both levels hand their routed layout to the next level as a GDS, an abstract
LEF, Liberty views at SS, TT and FF, the final netlist with scan, SPEF and
stand-alone constraints for func and shift. ``make views`` writes them from
the routed results of run 08 to ``build/views/zrop_bank/`` and
``build/views/zrop/``, and ``make views-check`` reads them back. The top was
routed from commit aa05cce, and its banks from commit 70de4d2, whose bank RTL
is the same. Each folder holds a ``MANIFEST`` with the sums of the routed
results and of the views. The views are build outputs and are not committed.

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
registers of run 08 are listed below, with the arrivals in ps.

=========  =====  ================================================  ==============  ==============
level      clock  reference register                                SS early, late  FF early, late
=========  =====  ================================================  ==============  ==============
zrop_bank  clk    ``resolve_byte_enable[0]``                        218.69, 267.25  116.57, 139.24
zrop       clk    ``u_engine.u_back.u_store.g_slot[13].stored_base  399.79, 472.69  220.97, 257.75
                  [0]``
zrop       pclk   ``u_control.u_apb_regs.dst_base[11]``             211.74, 246.56  107.31, 124.06
=========  =====  ================================================  ==============  ==============

The fabric inputs of the top thus take 455 + 472.69 = 927.69 ps for setup,
and its fabric outputs 455 - 399.79 = 55.21 ps. The files hold for setup at
SS and hold at FF. At other corners the delays keep the arrivals of these
two, and the slack read there means nothing (section 3).

3 Read-back
===========

The read-back loads the kit, the bank's hand-off LEF and Liberty and each
level's netlist, SPEF and func constraints in a fresh session a corner, and
compares the worst slack with the flow's final report
(``reports/6_final_corners.txt``). It fails on a difference over 5 ps. It
also reads both abstracts, the six Liberty views, both GDS files and the
shift constraints, and checks the pins against the netlists, the blocked
layers, the notch and the bank placements in the GDS. The results are listed
below. All timing rests on the typical-only SRAM views and is an estimate.

=========  ============  ============  ========  ===========  ==================================================
level      check         read back ps  flow ps   difference   worst path read back
=========  ============  ============  ========  ===========  ==================================================
zrop_bank  setup, SS     +22.85        +26.4     -3.55        ``rsp_depth[24]$_DFFE_PP_`` to ``rsp_depth[24]``
zrop_bank  hold, FF      +10.07        +10.1     -0.03        ``u_merge.age[37]`` to ``u_merge.age[36]/SI``
zrop       setup, SS     -2.90         -2.9      0.00         ``fab_rreq_ready`` to ``request_view[21]``
zrop       hold, FF      +5.10         +5.1      0.00         ``desc_data[69]`` to ``descriptor_q[69]``
=========  ============  ============  ========  ===========  ==================================================

Port by port, every input path reads within 0.01 ps of the flow, which is
the rounding of the delays. Paths to output ports read lower, by 15.2 to
23.2 ps at SS and up to 11.3 ps at FF on the bank, and by up to 37.7 ps and
19.9 ps on the top, where some read the same. In the flow the reference
register captures the output, and the timer credits the clock path that it
shares with the launching register inside the block. A register outside the
block shares no such path, and a delay given as a number has none to
credit. The bank's worst setup therefore moves from ``req_stencil[24]``
(26.41 ps in both) to ``rsp_depth[24]``, whose credit was 15.23 ps, and it
is the one difference over rounding. The flow's own figures on output paths
are optimistic by the same credit. Sign-off reads the same constraints and
should carry the same credit, which has not been checked against its
reports.

The read-back report of that path ends as below.

.. code-block:: text

    909.0  909.0   clock clk (rise edge)
      0.0  909.0   clock network delay (propagated)
    -27.0  882.0   clock uncertainty
      0.0  882.0   clock reconvergence pessimism
   -381.3  500.7   output external delay
           500.7   data required time

The sessions that read the other views time them as well, but their slack
is not judged. In func at TT the top reads -8.80 ps of setup and -56.76 ps
of hold, and the bank's shift read at SS reads -55.69 ps of hold, since the
delays keep the SS and FF arrivals there.

The read-back was seen to fail on each bad input in ``tests/cases/views/``
(``make views-check-cases``), as listed below.

===================  ==============================================  =====================================================
case                 bad view                                        failure
===================  ==============================================  =====================================================
``dropped_delay``    top func SDC without the -max delay of          ``fab_rreq_ready has no -max input delay``
                     ``fab_rreq_ready``
``shifted_delay``    the same delay 20 ps late                       ``zrop setup at SS: -22.90 ps read back, -2.9 ps in
                                                                     the flow``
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
