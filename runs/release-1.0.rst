==========================
Abaft-ZROP release 1.0 run
==========================

1 Run
=====

Release 1.0 is commit ``f704d28``. The release run (run 13 of the run record)
was ``make signoff RELEASE=1`` on a fresh clone of that commit, with an empty
build folder and eight threads. It rebuilt both levels from RTL to GDS,
wrote the hand-off views, ran the sign-off command with the release bars on
the bank and then on the top, whose ``levels`` check read that bank, and ran
every check of the project's own. It took 37 minutes.

The last lines of both sign-off reports and of the run are listed below.

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS

2 Figures
=========

The worst paths of each level (func, the slowest and the fastest corner)
are listed below, from the sign-off reports.

=========  =====  ======  =========  ==================================================================
level      check  corner  slack      path
=========  =====  ======  =========  ==================================================================
zrop_bank  setup  SS      +34.8 ps   ``in_depth[88]`` to ``convert_depth[76]`` (conversion lane)
zrop_bank  hold   FF      +12.0 ps   ``u_merge.slot[8]`` to ``drain_access_slot[2]`` (scan link)
zrop       setup  SS      +31.7 ps   ``fab_wr_ready`` to ``u_engine.u_back.u_drain.fits``
zrop       hold   FF      +11.3 ps   ``descriptor_q[43]`` of queue entry 1 to ``descriptor_q[19]`` of
                                     entry 2 (scan link)
flat       setup  SS      +34.8 ps   ``u_bank1/in_depth[88]`` to ``u_bank1/convert_depth[76]``
flat       hold   FF      +11.3 ps   the top's scan link above, in func and shift
=========  =====  ======  =========  ==================================================================

The project's own checks gave the results below.

==========================  ==============================================================
check                       result
==========================  ==============================================================
scan shift                  every chain: 4 in the bank (761 or 762 flip-flops), 9 at the
                            top (1,782 or 1,783 and 421 flip-flops)
four-state reset            bank and top RTL, bank netlist: no control output unknown
floorplan                   bank start 53.0%, top 74.0% of the die less the notch, banks
                            R0 and MY, channels 9.978 um, 606 north and 231 west pins,
                            notch free on every layer
flat timing                 func and shift, SS and FF, pass
bank latency                5 cycles in every bank, R0 and MY (limit 8)
SLVT share                  0% at both levels
IR share                    bank 0.39%, top 1.57%
hand-off views              read back, worst slacks positive and within 5 ps of the
                            flow, the bank's path into ``rsp_depth[24]`` aside
cell kinds                  every placed cell of a known kind
clock gating                bank 64.7%, spine 73.9% of registers behind a gate
==========================  ==============================================================

3 Layouts
=========

.. image:: zrop_routed.png
   :width: 600

.. image:: zrop_bank_routed.png
   :width: 400

4 Not run
=========

The release run does not run ``make ci`` or ``make model``, which ran
apart (CI on the same commit, the models by hand). DRC ran on sampled
windows, as the sign-off command draws them, and the SRAMs are black boxes
in DRC and LVS. Timing through the SRAMs rests on typical-only views and is
an estimate. Dynamic drop was not measured.
