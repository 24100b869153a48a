=================================
Abaft-ZROP cell growth in layout
=================================

The routed bank holds 22,276 standard cells against 17,757 in its
synthesized netlist (25% more), and the routed top holds 58,047 against
40,325 (44% more). The figures below are counted by ``make cell-kinds`` on
the layouts of run 08 in the build folder, which were built on commit
aa05cce and counted at commit 11255c5, with no change of RTL, constraints
or flow in between. They will be refreshed from the clean sign-off run.

1 Cells by kind
===============

Synthesized cells keep their names through the layout and are counted by
their cell. The router names the cells that it inserts after the step that
made them, and these are counted by name, as listed below. A cell that fits
no kind fails the count.

==========================  ========================================  ==========================
kind                        instance names                            inserted by
==========================  ========================================  ==========================
clock tree buffers          ``clkbuf_*``, ``macro_clock*``            clock tree
hold buffers                ``hold*``                                 hold repair
setup and slew buffers      ``rebuffer*``, ``load_slew*``,            placement, setup and
                            ``max_length*``                           electrical repair
port buffers                ``input*``, ``output*``                   port buffering
logic rebuilt by repair     ``remap*``                                setup repair
tie cells                   ``<load>_<n>`` of a tie cell              repair
taps, end caps, fill        ``TAP_*``, ``PHY_EDGE_ROW_*``, fillers    floorplan, detailed route
==========================  ========================================  ==========================

Flip-flops keep their count, but their area is that of the scan twins
that replace them. Areas are the cells' LEF sizes.

1.1 zrop_bank
-------------

The bank's cells by kind are listed below.

==========================  ===========  ========  ==========
kind                        synthesized  placed    area (um2)
==========================  ===========  ========  ==========
logic                       14,697       14,049    1,493.7
logic rebuilt by repair     0            906       96.9
tie cells                   1            0         0.0
flip-flops                  3,045        3,045     1,124.5
clock gates                 14           14        3.7
clock tree buffers          0            156       40.9
hold buffers                0            2,429     207.1
setup and slew buffers      0            1,309     104.5
port buffers                0            368       28.5
standard cells              17,757       22,276    3,099.9
taps                        0            387       11.3
end caps                    0            1,938     56.5
fillers                     0            156,568   4,470.3
SRAM macros                 4            4         3,511.2
==========================  ===========  ========  ==========

1.2 zrop
--------

The top's cells by kind are listed below. The banks are counted as four
instances.

==========================  ===========  ========  ==========
kind                        synthesized  placed    area (um2)
==========================  ===========  ========  ==========
logic                       25,533       24,908    2,642.9
logic rebuilt by repair     0            804       79.9
tie cells                   2            6         0.3
flip-flops                  14,680       14,680    5,389.0
clock gates                 110          110       28.9
clock tree buffers          0            838       219.9
hold buffers                0            9,602     780.8
setup and slew buffers      0            6,421     524.5
port buffers                0            678       55.2
standard cells              40,325       58,047    9,721.3
taps                        0            1,460     42.6
end caps                    0            1,752     51.1
fillers                     0            408,107   11,646.5
bank instances              4            4         46,575.6
==========================  ===========  ========  ==========

2 Hold buffers
==============

Hold buffers are the largest added class at both levels, 54% of the bank's
growth and 54% of the top's. With four banks the chip holds 19,318 of them.
They are inserted at the clock tree and at global route, both with 10 ps of
margin. Each chain of hold buffers is listed below by the endpoint of the
shortest path through it, from the final databases with extracted
parasitics.

===================================  ==========  ==========
endpoint                             zrop_bank   zrop
===================================  ==========  ==========
scan input of a scan flip-flop       622         6,925
SRAM input pin                       1,252       0
port register, from an input port    551         2,011
spine register, from a bank output   0           288
other register                       4           378
all                                  2,429       9,602
===================================  ==========  ==========

2.1 Scan inputs
---------------

A scan link joins one flip-flop's ``QN`` to the next one's ``SI`` with no
logic between. The chains are ordered by location at global placement,
before the clock tree exists. No link between two flip-flops of the same
leaf net holds a hold buffer (1,451 such links in the bank, 6,494 at the
top). Of the links that cross leaf nets, 610 of 1,577 in the bank and 5,478
of 7,997 at the top hold buffers. On those links the capturing clock
arrives a median of 24 to 25 ps after the launching one at FF. Part of
this is the spread between gated and plain branches of the tree, and
part the 5% derates on the clock path that the two flip-flops do not
share. The shortest clock-to-``QN`` at FF then no longer covers the
uncertainty and the margin. The merge buffer's entries hold 442 of the
bank's 622, and the write queue and the decoder 4,577 of the top's.

2.2 SRAM inputs
---------------

The SRAM views give a hold time of 50 ps on every input at every corner,
and the macros have no view but the typical one. In addition, each macro's
clock is hung one level above the leaves with a long wire, while its write
data registers sit behind their pair's data gate on an early branch. The
macro's clock therefore arrives 35 to 50 ps after theirs at FF, derates
included, and 357 of the 360 SRAM inputs carry 3.5 buffers on average.

2.3 Port registers
------------------

Every input port of the bank has a minimum delay of 0 from the mean clock
arrival of its registers. The derates on the reference and capture clock
paths then ask for about 50 ps of delay, three buffers on each of 183
inputs. In the routed top, the spine's request and capture registers reach
the bank's pins no sooner than 33 ps after the bank's mean register clock
at FF (81 ps at SS), and the top's paths into the banks keep at least 76 ps
of hold slack. At the top, 2,005 buffers sit on ``fab_rdat_data``, whose
minimum delay of 0 is a locked limit of the specification.

2.4 Trial
---------

The three causes in the bank were removed in a trial from detailed
placement to the final stage: each chain reordered by leaf net once the
tree is built, each SRAM clock hung on the net ahead of its pair's data
gate, and a minimum input delay of 25 ps on the bank's buses and scan
inputs. The top was rerun with the reordered chains on the trial bank's
views. The results are listed below (ps, flow's own extraction).

=========================  ==========  ==========  ==========  ==========
figure                     bank, now   bank trial  top, now    top trial
=========================  ==========  ==========  ==========  ==========
hold buffers               2,429       727         9,602       4,055
standard cells             22,276      20,607      58,047      52,690
setup slack, SS            +26.4       +27.6       -2.9        +27.0
hold slack, FF             +10.1       +12.2       +5.1        +10.9
=========================  ==========  ==========  ==========  ==========

Detailed routing of the trial layouts ended with no violation. Flat timing
of the trial's top and banks met setup by 28.5 ps at SS and hold by 11.5 ps
at FF, in func and shift. Sign-off was not run on the trial.
