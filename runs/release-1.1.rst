==========================
Abaft-ZROP release 1.1 run
==========================

1 Run
=====

Release 1.1 is commit ``63b0888``. The release run (run 17 of the run record)
was ``make signoff RELEASE=1`` on a fresh clone of that commit, with an empty
build folder and eight threads. It rebuilt both levels from RTL to GDS,
wrote the hand-off views, ran the sign-off command with the release bars on
the bank and then on the top, whose ``levels`` check read that bank, and ran
every check of the project's own. It took 50 minutes.

The last lines of both sign-off reports and of the run are listed below.

::

    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS

Both levels came out exactly as in run 16, which had built them from the
same RTL and constraints in a build folder: the final DEFs are equal, and
every recorded figure matches runs/signoff.csv.

2 Partial copies
================

The release changes the partial-write rules (design review P1 to P9). The
rates of the locked testbench's ``partial_rate`` run at each accepted entry
count are listed below in cycles a tile, from ``make partial-rates`` in the
release run, which builds scratch copies of the RTL at each count (the
design stays at 10). The goal was at most 45 at ten entries, 10% over the
read port's bound of 41, and no rate worse with more entries.

=================  =========================  ======================
``MERGE_ENTRIES``  depth-only D24S8 (cycles)  S8 quad masks (cycles)
=================  =========================  ======================
4                  41.00                      16.00
6                  41.00                      16.00
8                  41.00                      16.00
10                 41.00                      16.00
=================  =========================  ======================

The bound of each resource is derived in the plan (section 3.1) and listed
below in cycles a tile. The read port sets both rates at every count, and
the merge buffer stops being the limit at one entry, so the rate is flat
from 4 to 10 entries. Release 1.0 took 63 cycles, set by the sequencer's
gap after each partial write.

=======================================  ===========  =======
resource                                 depth D24S8  S8
=======================================  ===========  =======
read port                                41           16
write port                               32           8
decoder, read beats                      41           16
decoder, samples or stencil bytes        32           16
encoder, samples or stencil bytes        16           8
bank request slot                        32           8
SRAM pair edges                          24.5         6.5
merge buffer at 4 / 10 entries           8 / 3.2      2 / 0.8
=======================================  ===========  =======

The other rates of the testbench did not change: delta8 16, S8 8 and raw 32
cycles a tile.

3 Figures
=========

The worst paths of each level (the slowest and the fastest corner) are
listed below, from the sign-off reports and from flat timing.

=========  =====  ============  =========  ==================================================================
level      check  mode, corner  slack      path
=========  =====  ============  =========  ==================================================================
zrop_bank  setup  func, SS      +45.8 ps   ``in_depth[98]`` to ``convert_depth[115]`` (conversion lane)
zrop_bank  hold   func, FF      +12.4 ps   ``in_depth[23]`` to ``in_depth[22]`` (scan link)
zrop       setup  shift, SS     +6.3 ps    ``rst_n`` to ``fab_wr_valid``, round the reset synchronizer
zrop       setup  func, SS      +23.8 ps   ``fab_rreq_ready`` to ``u_engine.u_front.u_queue.request_view[28]``
zrop       hold   func, FF      +16.8 ps   ``u_engine.u_back.u_combine.received_count[1][3][1]`` to
                                           ``g_bank[3].u_deserializer.message_slot[4]`` (scan link)
flat       setup  shift, SS     +6.3 ps    ``rst_n`` to ``fab_wr_valid``
flat       setup  func, SS      +30.7 ps   ``fab_rreq_ready`` to ``u_engine.u_front.u_queue.request_view[28]``
flat       hold   FF            +12.4 ps   ``u_bank0/in_depth[23]`` to ``u_bank0/in_depth[22]`` (scan link),
                                           func and shift
=========  =====  ============  =========  ==================================================================

The testbenches gave the figures below at each level.

=========  ============  ===================  ===================  ========  ========
level      bench         mutants, all         mutants, control     lines     branches
=========  ============  ===================  ===================  ========  ========
zrop_bank  12 runs pass  29 of 30 (96.7%)     17 of 20 (85%)       99.3%     98.7%
zrop       12 runs pass  27 of 30 (90%)       14 of 20 (70%)       98.7%     98.5%
=========  ============  ===================  ===================  ========  ========

The bank's survivors are explained in the top-level testbench notes. The top's control
mutants are caught exactly at the bar of 70% with the locked testbench,
which the project does not change. Its survivors are listed below, as the
sign-off report names them. None was examined further for this release.

========  =================================  ===========================================================
mutant    place                              change
========  =================================  ===========================================================
2         zrop_bank_merge.sv:277             bit 35 of one SRAM's read data inverted in the merge
10        zrop_range_deserializer.sv:46      bit 2 of the beat count's increment stuck at 1
21        zrop_range_combine.sv:95           bit 0 of the merged message's slot stuck at 0
90        zrop_bank_merge.sv:293             a byte's ``!valid`` stuck at 0 in one entry's word
92        zrop_bank_merge.sv:242             ``allocate[6]`` stuck at 1 for the entry's slot
98        zrop_bank.sv:388                   a full depth write's term stuck at 1 in the SRAM write
101       zrop_clock_gate.sv:17              one clock gate's reset term stuck at 1
102       zrop_bank_range.sv:165             ``kept_valid[0]`` stuck at 0 in the range queue
104       zrop_front_hold.sv:51              ``!increment`` stuck at 1 in the hold counter's decrement
========  =================================  ===========================================================

The project's own checks gave the results below.

==========================  ==============================================================
check                       result
==========================  ==============================================================
scan shift                  every chain: 4 in the bank (761 or 762 flip-flops), 9 at the
                            top (3,304 to 3,307 and 421 flip-flops)
four-state reset            bank and top RTL, bank netlist: no control output unknown
floorplan                   bank start 53.0%, top 73.9% of the die less the notch, banks
                            R0 and MY, channels 9.978 um, 606 north and 231 west pins,
                            notch free on every layer
flat timing                 func and shift, SS and FF, pass
bank latency                5 cycles in every bank, R0 and MY (limit 8)
SLVT share                  0% at both levels
IR share                    bank 0.39%, top 1.57%, sum 1.96%
hand-off views              read back, worst slacks positive and within 5 ps of the
                            flow, the bank's path into ``scan_out[0]`` aside
cell kinds                  every placed cell of a known kind
clock gating                bank 64.7%, spine 73.9% of registers behind a gate
partial rates               41 and 16 cycles a tile at 4, 6, 8 and 10 entries
==========================  ==============================================================

4 Layouts
=========

.. image:: zrop_routed.png
   :width: 600

.. image:: zrop_bank_routed.png
   :width: 400

5 Not run
=========

The release run does not run ``make ci`` or ``make model``, which ran
apart on the same RTL (CI on a clean clone, ``make model`` by hand, where
every model passed and every mutant of the models failed as it must). DRC ran on sampled
windows, as the sign-off command draws them, and the SRAMs are black boxes
in DRC and LVS. Timing through the SRAMs rests on typical-only views and is
an estimate. Dynamic drop was not measured.
