=================================
Abaft-ZROP cell growth in layout
=================================

In run 11 the routed bank holds 20,607 standard cells against 17,757 in its
synthesized netlist (16% more), and the routed top holds 52,207 against
40,292 (30% more). In run 08 the growth was 25% and 44% (22,276 against
17,757 and 58,047 against 40,325). Run 11 carries the fixes of the three
causes of hold buffers that run 08 showed (section 2), and the top also
carries the tile record count of finding F5, which adds seven registers.

The figures below are counted by ``make cell-kinds``. The run 08 layouts
were built on commit aa05cce and counted at commit 11255c5. The run 11
layouts were built on commit d414612 and counted at commit 5467146, with no
change of RTL, constraints or layout flow in between.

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

The bank's cells by kind are listed below. The synthesized netlist is the
same in both runs.

==========================  ===========  ========  ========  ==========  ==========
kind                        synthesized  placed    placed    area (um2)  area (um2)
                                         run 08    run 11    run 08      run 11
==========================  ===========  ========  ========  ==========  ==========
logic                       14,697       14,049    14,043    1,493.7     1,495.6
logic rebuilt by repair     0            906       905       96.9        97.1
tie cells                   1            0         0         0.0         0.0
flip-flops                  3,045        3,045     3,045     1,124.5     1,139.4
clock gates                 14           14        14        3.7         3.7
clock tree buffers          0            156       156       40.9        40.9
hold buffers                0            2,429     727       207.1       61.0
setup and slew buffers      0            1,309     1,349     104.5       107.7
port buffers                0            368       368       28.5        30.3
standard cells              17,757       22,276    20,607    3,099.9     2,975.8
taps                        0            387       387       11.3        11.3
end caps                    0            1,938     1,938     56.5        56.5
fill and decap              0            156,568   160,929   4,470.3     4,594.4
SRAM macros                 4            4         4         3,511.2     3,511.2
==========================  ===========  ========  ========  ==========  ==========

1.2 zrop
--------

The top's cells by kind are listed below. The banks are counted as four
instances.

==========================  ===========  ========  ===========  ========  ==========  ==========
kind                        synthesized  placed    synthesized  placed    area (um2)  area (um2)
                            run 08       run 08    run 11       run 11    run 08      run 11
==========================  ===========  ========  ===========  ========  ==========  ==========
logic                       25,533       24,908    25,493       24,912    2,642.9     2,652.8
logic rebuilt by repair     0            804       0            977       79.9        105.7
tie cells                   2            6         2            6         0.3         0.3
flip-flops                  14,680       14,680    14,687       14,687    5,389.0     5,381.3
clock gates                 110          110       110          110       28.9        28.9
clock tree buffers          0            838       0            768       219.9       201.6
hold buffers                0            9,602     0            3,337     780.8       280.3
setup and slew buffers      0            6,421     0            6,732     524.5       549.5
port buffers                0            678       0            678       55.2        56.2
standard cells              40,325       58,047    40,292       52,207    9,721.3     9,256.6
taps                        0            1,460     0            1,460     42.6        42.6
end caps                    0            1,752     0            1,752     51.1        51.1
fill and decap              0            408,107   0            423,628   11,646.5    12,111.3
bank instances              4            4         4            4         46,575.6    46,575.6
==========================  ===========  ========  ===========  ========  ==========  ==========

2 Hold buffers
==============

In run 08 hold buffers were the largest added class at both levels, 54% of
the bank's growth and 54% of the top's, and with four banks the chip held
19,318 of them. In run 11 they are 25% of the bank's growth and 28% of the
top's, and the chip holds 6,245. They are inserted at the clock tree and at
global route, both with 10 ps of margin.

The hold buffers of both runs are listed below by endpoint. Run 08 took
each chain of hold buffers from the final databases with extracted
parasitics, by the endpoint of the shortest path through it. Run 11 was
traced in the final netlists, forward from each buffer through logic to the
registers, SRAM pins and ports that it reaches, and back through buffers to
its source. The two methods can differ only where a chain reaches more than
one kind of endpoint, which at the top holds for 3 buffers of run 11 that
reach both a register and a scan input (counted with other registers).

===================================  ==========  ==========  ==========  ==========
endpoint                             bank        bank        top         top
                                     run 08      run 11      run 08      run 11
===================================  ==========  ==========  ==========  ==========
scan input of a scan flip-flop       622         76          6,925       819
SRAM input pin                       1,252       368         0           0
port register, from an input port    551         264         2,011       1,327
spine register, from a bank output   0           0           288         360
other register                       4           19          378         831
all                                  2,429       727         9,602       3,337
===================================  ==========  ==========  ==========  ==========

2.1 Scan inputs
---------------

A scan link joins one flip-flop's ``QN`` to the next one's ``SI`` with no
logic between. In run 08 the chains were ordered by location at global
placement, before the clock tree existed. No link between two flip-flops of
the same leaf net held a hold buffer (1,451 such links in the bank, 6,494
at the top). Of the links that crossed leaf nets, 610 of 1,577 in the bank
and 5,478 of 7,997 at the top held hold buffers. On those links the
capturing clock arrived a median of 24 to 25 ps after the launching one at
FF. Part of this was the spread between gated and plain branches of the
tree, and part the 5% derates on the clock path that the two flip-flops do
not share. The shortest clock-to-``QN`` at FF then no longer covered the
uncertainty and the margin. The merge buffer's entries held 442 of the
bank's 622, and the write queue and the decoder 4,577 of the top's.

The flow now reorders each chain by leaf net once the tree is built, and
keeps each chain's flip-flops and ends. Hold buffers on scan inputs fall
from 622 to 76 in the bank and from 6,925 to 819 at the top.

2.2 SRAM inputs
---------------

The SRAM views give a hold time of 50 ps on every input at every corner,
and the macros have no view but the typical one. In run 08 each macro's
clock was hung one level above the leaves with a long wire, while its write
data registers sat behind their pair's data gate on an early branch. The
macro's clock therefore arrived 35 to 50 ps after theirs at FF, derates
included, and 357 of the 360 SRAM inputs carried 3.5 buffers on average.

Each SRAM is now clocked ahead of its pair's data gate. The 368 buffers
that remain are about one on each of the 360 SRAM inputs. The Abaft-ZROP
run record (run 10) estimates that the 50 ps hold time of the views asks
for about that many even at zero skew, so this share is forced by the kit.

2.3 Port registers
------------------

In run 08 every input port of the bank had a minimum delay of 0 from the
mean clock arrival of its registers. The derates on the reference and
capture clock paths then asked for about 50 ps of delay, three buffers on
each of 183 inputs. In the routed top, the spine's request and capture
registers reached the bank's pins no sooner than 33 ps after the bank's
mean register clock at FF (81 ps at SS), and the top's paths into the banks
kept at least 76 ps of hold slack.

The bank's bus and scan inputs now take a minimum delay of 25 ps, and flat
timing checks the real paths from the spine. Buffers behind the bank's
input ports fall from 551 to 264 (220 behind ``req_depth``, 43 behind
``req_stencil`` and one behind ``rst_n``), which were not traced further.
At the top, 1,326 buffers sit on ``fab_rdat_data`` (2,005 in run 08), whose
minimum delay of 0 is a locked limit of the specification. This share is
forced by the specification.

2.4 Trial
---------

Before the fixes went into the flow, the three causes in the bank were
removed in a trial from detailed placement to the final stage, and the top
was rerun with the reordered chains on the trial bank's views. The results
are listed below (ps, flow's own extraction).

=========================  ==========  ==========  ==========  ==========
figure                     bank, 08    bank trial  top, 08     top trial
=========================  ==========  ==========  ==========  ==========
hold buffers               2,429       727         9,602       4,055
standard cells             22,276      20,607      58,047      52,690
setup slack, SS            +26.4       +27.6       -2.9        +27.0
hold slack, FF             +10.1       +12.2       +5.1        +10.9
=========================  ==========  ==========  ==========  ==========

Detailed routing of the trial layouts ended with no violation. Flat timing
of the trial's top and banks met setup by 28.5 ps at SS and hold by 11.5 ps
at FF, in func and shift. Sign-off was not run on the trial. Run 11 gives
the same bank as the trial, and a top of 3,337 hold buffers and 52,207
cells with +29.0 ps of setup slack at SS and +9.2 ps of hold slack at FF.

2.5 Open points
---------------

The 360 hold buffers between the banks' outputs and the spine's capture
registers and the 831 on other register paths at the top were not traced
to their cause. Nor were the 264 behind the bank's input ports, which
remain in spite of the 25 ps minimum delay.

3 Setup and slew buffers
========================

In run 11 the largest added class at the top is the setup and slew
buffers, 6,732 of the 11,915 added cells (56%), and in the bank it is 1,349
of 2,850 (47%). At the top they split into 3,367 ``rebuffer*`` and 3,365
``load_slew*`` cells, and in the bank into 1,348 and one. Each was traced
back through buffers to its first driver that is not a buffer, in the final
netlists. The result is listed below.

=====================================  ==========  ==========
first driver                           zrop_bank   zrop
=====================================  ==========  ==========
``scan_en`` input port                 177         1,510
logic cell                             904         3,515
register                               268         1,203
bank output                            0           305
other input ports                      0           199
all                                    1,349       6,732
=====================================  ==========  ==========

The ``scan_en`` tree takes 177 buffers in the bank, as the bank's final
area report also counts, and 1,510 at the top. The paths that the other
buffers serve were not traced, and the class was not analysed further.
