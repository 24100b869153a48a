==============================
Abaft-ZROP integration notes
==============================

1 Outline and placement
=======================

Abaft-ZROP is the depth format conversion and resolve engine of one render
backend. The hard block ``zrop`` is built in ASAP7 for a core clock of
1.1 GHz at the SS corner (0.63 V, 100 C). It holds the spine logic and four
copies of the hardened partition ``zrop_bank``, with 16 SRAM macros in all.
Its function, ports and registers are given in the Abaft-ZROP interface
specification.

The figures in these notes come from the release 1.3 top and the release 1.2
bank. Release 1.3 is release 1.2's routed top with the error_irq ECO, a
functional change that adds bit 2 of ``CTRL`` (``error_irq_enable``), so
that ``stat_irq`` also signals rejected descriptors (section 6). The ECO
added 11 cells in free sites and kept every pin, the outline and every
placed cell of release 1.2, and the bank is unchanged (section 1.5).

Run 18 of the Abaft-ZROP run record built the release 1.2 layouts of both
levels, with four merge buffer entries in each bank, from the RTL and
constraints of commit ``84c77bc``. Run 19, the release run of release 1.2
(commit ``c402870``), rebuilt them from a clean checkout with the same
figures and gave SIGNOFF PASS at both levels. Run 20, a development run,
signed off the release 1.3 top, built by the ECO on run 18's top, with
every check but those of the testbench. The bank's figures are those of
run 18. The top's figures are those of run 20 wherever the ECO can change
them, and those that it leaves alone are marked as unchanged since run 18.
Each table names the run and the report that it was read from, so that it
can be refreshed from a later build.

1.1 Outline
-----------

The block is a rectangle of 396 um by 198 um with a notch for the blend
unit cut from the middle of the south edge. The outline is the same as in
release 1.1, because the banks and the west pins in the channel between
them set the height, and the 2:1 shape then sets the width. Coordinates in
these notes are measured from the south-west corner of the rectangle. The
outline is listed below.

===========================  ==========================================
item                         value
===========================  ==========================================
bounding box                 396 x 198 um = 78,408 um2
notch                        99 x 39.6 um = 3,920.4 um2
notch position               x = 148.5 to 247.5 um, y = 0 to 39.6 um
block area less the notch    74,487.6 um2
===========================  ==========================================

1.2 Banks and spine
-------------------

The banks stand as two pairs against the west and east edges, 2 um in from
the edge, and the spine fills the space between them. The eastern pair is
mirrored about the vertical axis, which turns the pins of all four banks
toward the spine. The notch lies inside the spine, and the southern banks
reach the spine above it. The bank positions in the final DEF of run 18
(``build/zrop/6_final.def``), for a bank of 105.894 um by 92.070 um, are
listed below. The released top keeps them.

=========  ======  ===========  ==================  ==================
instance   corner  orientation  lower left (um)     upper right (um)
=========  ======  ===========  ==================  ==================
u_bank0    NW      R0           (2.000, 104.016)    (107.894, 196.086)
u_bank1    SW      R0           (2.000, 1.968)      (107.894, 94.038)
u_bank2    NE      MY           (288.106, 104.016)  (394.000, 196.086)
u_bank3    SE      MY           (288.106, 1.968)    (394.000, 94.038)
=========  ======  ===========  ==================  ==================

Each pair has a channel of 9.978 um between its banks, the planned 10 um
less the snap of the banks to the rows. Rows are cut 5 um around each bank, so the channels carry wires only.
The spine's rows run from x = 112.914 to 283.068 um (170.154 um) and from
the south edge to y = 196.83 um, and they stop at the notch edges. The
spine takes the whole width that the narrower banks leave. The floorplan
places the banks by rule from the bank's abstract, so these coordinates
move with the bank outline.

The bank's abstract of run 18 (``build/views/zrop_bank/zrop_bank.lef``) is
listed below, in the bank's own coordinates.

=====================  ===================================================
item                   value
=====================  ===================================================
outline                105.894 x 92.070 um = 9,749.7 um2
signal pins            369 on M4, all on the east edge (189 inputs, 180
                       outputs)
pin centres            y = 38.076 to 91.068 um, 0.144 um apart
pin shape              0.24 um deep, 0.024 um wide
supply pins            17 straps of each net on M6 across the outline
                       (east-west, 0.288 um wide, 5.4 um pitch), the M1
                       and M2 rails, and for VSS nine M5 strap ends on
                       the south edge
routing obstruction    M1 to M6 over the outline, M7 to Pad free
=====================  ===================================================

The pins fill the upper 55 um of the east edge, and the lowest pin edge
stands 54.006 um below the north edge. From the north down the column holds
the depth request and response bits in turn, then the stencil bits, the
control and side bits, ``clk``, ``rst_n``, the settings and the scan ports.
Mirroring about the vertical axis keeps this order along the edge, so one
pin order serves both orientations. Inside the bank the two depth macros
stand side by side against the west edge, each with a channel set to
4.32 um in front of its pins (4.34 um once the macros stand on the sites),
and the stencil macros form a third column. The macro columns end 50.48 um
from the west edge.

The area figures of the release 1.3 top, from the final area report of the
layout that run 20 signed off (``build/zrop_error_irq/reports/6_final_area.txt``),
are listed below with those of run 18.

==========================================  ==============  ==============
figure                                      run 20          run 18
==========================================  ==============  ==============
spine cells and taps                        9,620.8 um2     9,619.0 um2
banks                                       38,998.6 um2    38,998.6 um2
utilization over the block less the notch   65.3%           65.3%
utilization over the bounding box           62.0%           62.0%
placed cells of the top                     55,128          55,117
flip-flops of the spine                     14,690          14,687
==========================================  ==============  ==============

1.3 Layers
----------

The use of each layer over the block is listed below, with the top's signal
wire on each layer as run 20 measured it (``build/so_eco_dev/report.json``).
The ECO added 88 um of wire to the 514,372 um of run 18, all of it in
the spine, and M7 is unchanged.

=====  =================================  ===============================  ============
layer  over the spine                     over the banks                   top wire um
=====  =================================  ===============================  ============
M1     rails                              bank                             0
M2     signals, rails                     bank                             74,117
M3     signals                            bank                             125,192
M4     signals                            bank, SRAM and bank pins         149,276
M5     signals, straps                    bank                             79,180
M6     signals, straps                    bank, bank supply pins           67,150
M7     signals, straps                    signals of the top, straps       19,545
M8     supply mesh (east-west)            supply mesh (east-west)          0
M9     supply mesh (north-south)          supply mesh (north-south)        0
Pad    free                               free                             0
=====  =================================  ===============================  ============

The top routes its signals on M2 to M7. The bank's abstract blocks M1 to M6
over each bank, so wires of the top cross the banks on M7 alone. No layer
from M1 to M9 is left free over the block. The kit's Pad layer above M9
holds no shape of the block but the notch's obstruction.

1.4 Notch, halo and routing over the block
------------------------------------------

The notch belongs to the blend unit on every layer. A placement blockage and
an obstruction on each routing layer from M1 to Pad keep it free of cells,
wires, vias and supply, and the final stage of run 18 found it free. The
supply grid is built with the notch blocked 0.05 um wider on M2 and 0.2 um
wider from M3 up, so its shapes stand at least that far from the notch.
Rails on M1 and signal wires may reach the notch edges. The ECO's cells and
wires stand more than 45 um north of the notch (section 1.5).

No chip-level wire may be routed over the block below the Pad layer. M1 to
M7 carry signals and straps over the whole outline, and M8 and M9 hold the
supply mesh over the block less the notch, with no track kept free in its
gaps for chip signals. Chip wires therefore pass around the block.

The block keeps no margin inside its outline. The spine's rows reach the
south edge beside the notch and the notch edges, the M6 and M8 straps reach
the west edge, and the pins stand at the outline. The halo around the
block, along the notch edges as well, is left to the chip floorplan. It
must at least meet the kit's spacing rules between the edge shapes of the
block and the cells and wires of its neighbours.

1.5 Spare cells
---------------

Both levels carry spare cells in their base layers, so that a late logic
change can be made in metal only (Abaft-ZROP implementation plan, section
10). Spares come in modules of gates, scan flip-flops and two tie cells,
placed together in free sites and fixed. Their kinds are listed below. Every
cell is RVT.

=========  ===========  =====  ====
kind       cell         spine  bank
=========  ===========  =====  ====
inverter   INVx1        3      3
NAND2      NAND2x1      2      1
NOR2       NOR2x1       3      3
AOI21      AOI21x1      1      2
OAI21      OAI21x1      1      0
AOI22      AOI22x1      1      1
XOR2       XOR2x2       1      1
buffer     BUFx2        1      0
flip-flop  SDFHx1       3      2
tie high   TIEHIx1      1      1
tie low    TIELOx1      1      1
=========  ===========  =====  ====

The spine holds 49 modules of 18 cells (882 cells), 43 on ``clk`` and 6 on
``pclk``, spread over the spine from x = 114.7 to 278.9 um and y = 40.4 to
190.3 um, with the ``pclk`` modules by the APB registers and the ``pclk``
side of the crossings. Every bank holds 15 modules of 15 cells (225 cells):
three in the channel in front of the western depth macro (x = 19 um in the
bank's own coordinates), five in the channel in front of the eastern one
(x = 40 um) and seven among the lanes and port registers east of the
stencil column. The mirrored banks (MY) carry their spares mirrored. Every
logic cell of the spine has two spine modules within 30 um, one of each of
its clock domains, and every logic cell of a bank one bank module within
20 um, as the project's spare report measures on the final layouts.

Spares follow one tie convention. The inputs of INV, NOR2, XOR2 and BUF and
the D inputs of the flip-flops are tied to the module's TIELO cell, and the
inputs of NAND2, AOI21, OAI21 and AOI22 to its TIEHI cell. Gate outputs are
unconnected. A spare flip-flop is clocked from an ungated leaf of its
domain's tree, takes its scan enable from the chain, and stands in a chain
of its domain, so it is a scan cell like any other and the chains of
section 7.2 count it. Spares and their tie nets are kept from resizing,
buffering and removal, and no chain ends on a spare. Instances are named
``spare_DOMAIN_NN_KIND_K``, and tie cells ``spare_DOMAIN_NN_tielo`` and
``spare_DOMAIN_NN_tiehi``.

The hand-off views list every spare of each level with its module, domain,
kind, cell, place and orientation (``zrop_spares.txt`` and
``zrop_bank_spares.txt``, section 8.1). A change inside a bank changes all
four copies alike, since they are one netlist. The spares take 1.6% of the
spine's placed cells and 1.8% of each bank's, and their leakage and clock
load are part of the power figures of section 3.4.

2 Pins
======

All signal pins lie on the north and west edges, 606 on the north edge and
231 on the west. No pin lies on the east or south edge or on the edges of
the notch. The pin groups are listed below with their layers, the centres
of their first and last pins along the edge (x on the north edge, y on the
west edge) and the mean step between their pins. The table was printed by
``scripts/pin_map.py`` from ``build/zrop/6_final.def`` of run 18, and the
script prints the same table from the released top's DEF
(``build/zrop_error_irq/6_final.def``). Against run 16 the north groups
spread over the wider spine, and the west groups stayed in place.

=====  ==============  ====  ==========  =======  =======  =======
edge   group           pins  layers      from um  to um    step um
=====  ==============  ====  ==========  =======  =======  =======
north  ``fab_rreq_*``  48    M3, M5      114.021  126.780  0.271
north  ``fab_rdat_*``  258   M3, M5      127.053  196.860  0.272
north  ``clk``         1     M5          198.012  198.012  single
north  ``rst_n``       1     M5          198.492  198.492  single
north  ``fab_wr_*``    298   M3, M5      199.629  281.964  0.277
west   ``stat_*``      30    M2, M4, M6  94.544   95.676   0.039
west   ``desc_*``      98    M2, M4, M6  95.696   99.477   0.039
west   ``apb_*``       81    M2, M4, M6  99.516   102.645  0.039
west   ``presetn``     1     M4          102.684  102.684  single
west   ``pclk``        1     M2          102.717  102.717  single
west   ``scan_out``    9     M2, M4, M6  102.736  103.068  0.042
west   ``scan_in``     9     M2, M4, M6  103.095  103.410  0.039
west   ``scan_mode``   1     M4          103.452  103.452  single
west   ``scan_en``     1     M2          103.491  103.491  single
=====  ==============  ====  ==========  =======  =======  =======

The same script gives the closest pitch between pins of one layer on each
edge, listed below.

=====  =====  ====  ============
edge   layer  pins  min pitch um
=====  =====  ====  ============
north  M3     302   0.540
north  M5     304   0.480
west   M2     97    0.072
west   M4     77    0.096
west   M6     57    0.128
=====  =====  ====  ============

The north pins are spread evenly over the spine's stretch of the north edge,
on M3 and M5 in turn, with 1 um kept clear at the ends and around the clock
pins. ``clk`` stands on the M5 track nearest the middle of the spine, which
is the middle of the edge whatever the bank width, and ``rst_n`` 0.5 um east
of it. The west pins sit at the mouth of the channel between the western
banks, 0.5 um clear of both, on every second track of M2, M4 and M6, and
their wires run along the channel into the spine. Each interface keeps its
bits together.

Each pin is 0.24 um deep from the edge and as wide as a minimum wire on its
layer (0.018 um on M2 and M3, 0.024 um on M4 and M5, 0.032 um on M6). The
budgets of section 4.3 assume a small driver and load at each pin, so the
chip wire should be buffered close to the block.

The DEF also gives ``VDD`` and ``VSS`` a pin each, made of the ends of their
M6 and M8 straps on the west edge (35 shapes on M6 and 31 on M8 for each
net). These are not the supply entry. The supplies enter at the M9 feed
points of section 3.2, which are the only sources of the IR analysis.

The floorplan places the pins by rule. The clock pins stay at the middle of
the north edge, the west band follows the channel between the western
banks, and the north spread moves with the bank width.

3 Power
=======

3.1 Supply mesh
---------------

The block has one supply domain with the nets ``VDD`` and ``VSS``. Both
levels use rails on M1 and M2 and straps on M5 and M6. The top joins the M6
supply pins of the banks from M7 and carries a mesh on M8 and M9 over the
block less the notch. The grid of run 18, read from the special nets of
``build/zrop/6_final.def``, is listed below. The special nets of the
released top are the same.

=====  ==================  ===========  ========  ========  ==========================
layer  extent              direction    width um  pitch um  strap centres of each net
=====  ==================  ===========  ========  ========  ==========================
M1     rows of the spine   east-west    0.018     0.54      on the row boundaries
M2     rows of the spine   east-west    0.018     0.54      on the row boundaries
M5     outside the banks   north-south  0.12      5.4
M6     outside the banks   east-west    0.288     5.4
M7     outside the banks   north-south  0.544     10.8
M7     over each bank      north-south  0.544     5.4       over the bank's M6 pins
M8     block less notch    east-west    2.0       6.4       VSS y = 2.5 + 6.4k,
                                                            VDD y = 5.7 + 6.4k
M9     block less notch    north-south  2.0       6.4       VSS x = 2.5 + 6.4k,
                                                            VDD x = 5.7 + 6.4k
=====  ==================  ===========  ========  ========  ==========================

The pitch is that of one net, and the straps of the two nets alternate with
1.2 um between them on M8 and M9.

3.2 Feed points
---------------

The supplies enter on M9 at feed points 50 um apart in both directions, VSS
half a pitch from VDD, each moved onto the nearest M9 strap of its net. The
lattice starts a quarter pitch (12.5 um) in from the south-west corner, so
that each net has four rows of eight points. The two points of each net that
would fall in the notch are replaced by points on the straps just north of
its corners. The points of run 18, the same as in run 16, are listed below.
The grid stage writes them to ``build/zrop/reports/feed_points.toml``, and
the sign-off configurations of both tops, release 1.2's and the released
one, repeat them as the sources of the IR analysis.

=====  ==========================================  ==========================  ======  ==========================
net    columns, x (um)                             rows, y (um)                points  notch replacements
=====  ==========================================  ==========================  ======  ==========================
VDD    12.1, 63.3, 114.5, 165.7, 210.5, 261.7,     12.5, 62.5, 112.5, 162.5    32      (146.5, 44.1) and
       312.9, 364.1                                                                    (248.9, 44.1)
VSS    34.5, 85.7, 136.9, 188.1, 239.3, 290.5,     37.5, 87.5, 137.5, 187.5    32      (149.7, 47.3) and
       335.3, 386.5                                                                    (245.7, 47.3)
=====  ==========================================  ==========================  ======  ==========================

The chip grid must supply every feed point. The drop in the chip grid up to
the points lies outside the block's budget.

3.3 Static drop
---------------

The specification allows a static IR drop of 3% on each rail, counted from
the feed points. It is shared as 1% inside the bank and 2% at the top,
because the drops of the two levels add. The drops of the bank in run 18
and of the top in run 20 are listed below, from the ``ir`` checks of
``build/signoff/zrop_bank/report.json`` and ``build/so_eco_dev/report.json``.
The top's drops are unchanged since run 18. Both analyses are static at the
TT corner (0.70 V), with ideal supplies at the bank's M6 supply pins and at
the top's feed points.

=========  ======  ======  =====  =========================================  =====
level      net     drop    mV     worst point                                limit
=========  ======  ======  =====  =========================================  =====
zrop_bank  VDD     0.398%  2.79   stencil SRAM of pair 0, (46.300, 21.168)   1%
zrop_bank  VSS     0.398%  2.79   stencil SRAM of pair 0, (46.300, 20.784)   1%
zrop       VDD     1.670%  11.7   in u_bank2, (301.569, 152.754)             2%
zrop       VSS     1.663%  11.6   in u_bank1, (92.979, 49.408)               2%
both       worst   2.07%          bank and top added (``ir_share.py``)       3%
=========  ======  ======  =====  =========================================  =====

The bank's points are in the bank's own coordinates. The bank's sign-off
configuration sets 8 mW for each ``fakeram_256x128`` and 3 mW for each
``fakeram7_256x32``, and the power of the macros rests on these figures and
their Liberty views. The dynamic drop is not measured.

3.4 Power on the workload
-------------------------

The power of run 20 is measured on the testbench run ``workload``, a stream
of delta8 X8D24 to delta8 D32F copies over 5,334.6 ns, in ``func`` at the TT
corner. The figures of the ``power`` check of
``build/so_eco_dev/report.json`` are listed below. Each bank counts with
the power of its own sign-off run (run 18), which is measured on the bank
testbench's run ``formats`` over 5,119.5 ns. The figures in the table are
unchanged since run 18 at the precision shown.

=========================================  ==========
part                                       power mW
=========================================  ==========
spine, internal                            11.64
spine, switching                           5.77
spine, leakage                             0.02
spine, total                               17.43
four banks, 39.46 mW each                  157.84
of which the SRAM macros, 34.52 mW a bank  138.07
block                                      175.3
=========================================  ==========

Of the spine's power, 4.46 mW is in the clock network, 8.50 mW in the
registers and 4.48 mW in the logic (4.45, 8.49 and 4.48 mW in run 18), and
the block uses 935.0 nJ over the run. The activity comes from a simulation
without cell delays, so glitch power is left out. The SRAM power rests on their typical-only views and the
assumed figures above, so the bank and block figures are estimates. Power
at the SS and FF corners is not measured.

4 Clocks
========

4.1 Clocks and entry points
---------------------------

The clocks are listed below. Each clock is named in the constraints after
its port.

=======  ======  =====  =================  ======  =======  ===================================
clock    edge    layer  pin centre (um)    func    shift    relation
=======  ======  =====  =================  ======  =======  ===================================
clk      north   M5     (198.012, 197.88)  909 ps  10 ns    core clock
pclk     west    M2     (0.12, 102.717)    10 ns   10 ns    APB clock, asynchronous to ``clk``
=======  ======  =====  =================  ======  =======  ===================================

``clk`` enters at the north pin and runs down the spine as a trunk of
``BUFx12f_ASAP7_75t_R`` cells, with one branch to the clock pin of each bank
and the rest to the spine's registers. The bank clock pins are sinks whose
timing view carries the bank's own tree as insertion delay, so the pins are
clocked early by that much and the banks' registers line up with the
spine's. ``pclk`` has its own tree to the APB registers and the ``pclk``
side of the crossings. All paths between ``clk`` and ``pclk`` cross inside
the block, through the synchronized handshakes of the settings and the
status and through the two-stage synchronizers of the interrupt enables, so
``pclk`` may come from any source with no phase relation to ``clk``.

Release 1.3 adds one crossing. ``CTRL.error_irq_enable`` is a single
register bit on ``pclk``, and the ``clk`` domain reads it only through a
two-stage synchronizer of its own
(``u_control.u_completion.u_error_irq_enable_sync``), built like that of
``CTRL.irq_enable``. The sign-off configuration of the released top
(``signoff/zrop_error_irq.toml``) lists it as a synchronizer crossing, and
the ``crossings`` check of run 20 found it there and no crossing unlisted.
Run 20 counted 1,508 crossings against 1,504 in run 18, the other three
being reset paths of the new registers in ``shift``. The constraints are
those of release 1.2, and their 909 ps bound between the two clocks covers
the new path.

4.2 Insertion delay and skew
----------------------------

The clock arrivals of the release 1.3 top are listed below in ps, measured
from the clock pin. The sign-off figures come from the ``clocks`` check of
run 20 (``build/so_eco_dev/report.json``) on extracted parasitics. The
layout figures come from the final clock report of the released top
(``build/zrop_error_irq/reports/6_final_clock.txt``), whose bank rows are
unchanged since run 18. The flat figures are those of run 18, from flat
timing of release 1.2's top with the four banks, run on the netlists and
parasitics that sign-off wrote (``build/so_scripts/flat/flat_timing.log``).
Flat timing was not repeated on the released top.

=====================================================  ===============  ===============  ==============
figure                                                 SS               FF               source
=====================================================  ===============  ===============  ==============
``clk``, mean arrival at the registers                 426.1            238.8            sign-off, 20
``pclk``, mean arrival at the registers                201.8            100.3            sign-off, 20
``clk`` port registers, worst offset from the mean     11.3             7.2              sign-off, 20
``pclk`` port registers, worst offset from the mean    2.8              2.8              sign-off, 20
``clk``, spine registers, earliest and latest          415.9, 436.2     230.5, 246.8     layout, 20
``pclk``, spine registers, earliest and latest         189.5, 194.7     92.2, 97.5       layout, 20
bank clock pins                                        201.3 to 210.2   118.2 to 123.8   layout, 20
bank's own tree, from its timing view                  179.3 to 180.1   98.6 to 99.1     layout, 20
bank registers against the spine's mean                -47.1 to -37.4   -21.9 to -15.8   layout, 20
bank registers                                         409.4 to 417.8   232.2 to 237.8   flat, 18
spine registers                                        419.6            234.8            flat, 18
=====================================================  ===============  ===============  ==============

Against run 18 the latest ``clk`` spine register at SS is 0.1 ps later, and
the worst ``clk`` port offset at FF fell by 0.004 ps, so that it rounds to
7.2 ps instead of 7.3 ps. The other figures are unchanged. The spine's ``clk``
registers thus spread over 20.3 ps at SS and 16.3 ps at FF. Sign-off
reports a clock skew of 19.9 ps, and a clock slew of 31.5 ps at TT against
a limit of 60 ps, both unchanged since run 18. The flow builds the tree for
a skew of 20 ps. The skew report of the timer (``6_final_skew.txt``) counts
the bank clock pins without the bank's own tree, so the bank rows above
stand for it.

The layout rows of the bank take the bank's own tree as the midpoint of the
early and late clock tree tables of its timing view. Each SRAM is
clocked ahead of its pair's data gate, so the early table (123.9 ps for a
rising clock at SS at the smallest slew) ends well before the bank's
earliest register (212.3 ps in the bank's own clock report). These rows
therefore read 27.5 to 29.2 ps low at SS and 14.9 to 15.6 ps low at FF
against flat timing, which times every register. By flat timing the bank
registers lead the spine's mean by 1.8 to 10.2 ps at SS. At FF they stand
within 3.0 ps of it, u_bank0 and u_bank2 ahead and u_bank1 and u_bank3
behind.

The ECO rebuilt no part of either tree. The new ``CTRL`` register hangs on
the ``pclk`` leaf of ``CTRL.irq_enable`` (``clknet_leaf_3_pclk``), and the
two stages of its synchronizer on the ``clk`` leaf of the ``irq_enable``
synchronizer (``clknet_leaf_90_clk``). The late arrivals at SS on these
leaves before and after the ECO
(``build/zrop_error_irq/reports/eco_clock_skew.txt``) are listed below in
ps. They carry the timer's derate, so they read higher than the rows above.
The spread is the latest late arrival less the earliest early arrival on
the leaf.

======================  =========  ===============  ===============  ============  ==========  ==========
leaf                    registers  before           after            new           spread SS   spread FF
======================  =========  ===============  ===============  ============  ==========  ==========
``clknet_leaf_3_pclk``  36 + 1     207.1 to 209.0   206.5 to 208.9   207.0         33.7, 34.0  16.8, 17.2
``clknet_leaf_90_clk``  33 + 2     466.4 to 467.8   467.2 to 468.6   468.1, 467.9  70.5, 70.6  38.2, 38.2
======================  =========  ===============  ===============  ============  ==========  ==========

The new loads moved the late arrivals of the registers already on these
leaves by -0.8 to +1.4 ps on the ``pclk`` leaf and by +0.4 to +1.3 ps on
the ``clk`` leaf, and the new registers arrive within the range of their
leaf. The spread of each leaf grew by 0.4 ps at most.

4.3 Port budgets
----------------

A budget is the share of the period taken outside the block. It is counted
from the mean clock arrival at the block's registers (426.1 ps after the
``clk`` pin at SS in run 18 and in run 20), with a ``BUFx2_ASAP7_75t_R``
driver on each input and a 4 fF load on each output. The minimum outside delay is 0 on
every top port in every sign-off mode. The chip clock tree must therefore
balance the neighbouring registers against that mean arrival and not
against the ``clk`` pin. Sign-off holds every port register within 5% of
the period of the mean (45.5 ps for ``clk`` in ``func``).

The layout flow repairs hold with 20 ps in hand at the tree and at global
route, and while it does so the west inputs (``desc_valid``, ``desc_data``,
``stat_ready``) arrive 40 ps earlier. Their port nets cross a west bank to
the spine, and the wire estimates before routing read them slower than
extraction does.

Inside the block, the bank's own constraints give its bus and scan inputs a
minimum outside delay of 25 ps, because each is driven by a spine register
with about 34 ps of clock-to-output at FF. Only the bank's ``scan_en``,
which is held in ``func``, keeps 0. Flat timing of the top with the banks
checks the real paths.

The budgets are listed below. Those marked as locked are the specification's
limits, which sign-off takes from the locked limits file, and the project's
sign-off configuration adds the rest. The ECO moved no budget, and the
sign-off configuration of the released top repeats those of release 1.2.
``stat_irq`` keeps the budget of the ``stat_*`` outputs.

=================================  ======  ==========  ==========  ==============
ports                              clock   func        shift       locked in
=================================  ======  ==========  ==========  ==============
``fab_*``                          clk     455 ps      455 ps      func
``desc_*``, ``stat_*``             clk     360 ps      360 ps      func
``apb_*``                          pclk    4 ns        4 ns        func
``presetn``                        pclk    4 ns        4 ns        none
``scan_in``, ``scan_out`` 0 to 7   clk     360 ps      4 ns        shift
``scan_in``, ``scan_out`` 8        pclk    4 ns        4 ns        shift
``scan_en``, ``scan_mode``         clk     held at 0   4 ns        shift
``rst_n``                          clk     909 ps      909 ps      none
                                           maximum     maximum
=================================  ======  ==========  ==========  ==============

``rst_n`` has no clocked budget. Its paths are bounded by one core period,
and it has no hold check.

5 Resets
========

5.1 Reset inputs
----------------

Both resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer in the domain that it resets, and a third
synchronizer carries ``rst_n`` into the ``pclk`` domain. The resets are
listed below. Their minimum lengths are those of the interface
specification, section 7, and count the two synchronizer stages, the clock
gate's latch and the deepest pipeline that the reset must clear.

=========  ======  =================  =================  =============================================
reset      domain  pin                minimum length     driven by
=========  ======  =================  =================  =============================================
rst_n      clk     north, M5          16 ``clk`` cycles  any source, because its release is
                                                         synchronized inside
presetn    pclk    west, M4           8 ``pclk`` cycles  the APB system, released with ``pclk``
                                                         (timed as an APB input)
=========  ======  =================  =================  =============================================

The registers have synchronous resets, because the kit's scan flip-flops
have no reset pin, so each clock must run while its reset is held.

``rst_n`` must also reset the fabric port that serves the engine, so that no
read data requested before a ``clk`` reset is delivered after it. Beats
still owed at the reset would otherwise be decoded as the first tiles after
it, and every later tile would be shifted without an error (the Abaft-ZROP
design review, finding R4).

5.2 Ports during reset
----------------------

The outputs behave as listed below while a reset is held and after its
release.

==========================================  ===========================================  ======================================
outputs                                     during the reset                             after the release
==========================================  ===========================================  ======================================
``desc_ready``, ``stat_valid``,             0 as soon as ``rst_n`` falls, without a      0 until the second ``clk`` edge,
``fab_rreq_valid``, ``fab_rdat_ready``,     clock edge                                   ``desc_ready`` also until the first
``fab_wr_valid``                                                                         settings capture
``apb_pready``                              0 as soon as ``presetn`` falls               1 from the second ``pclk`` edge
``stat_irq``                                0 from the first ``clk`` edge                pulses as specified
``fab_rreq_addr``, ``fab_rreq_beats``,      no defined value while their valid is 0      the same
``fab_wr_addr``, ``fab_wr_data``,
``stat_tile``, ``stat_encoding``,
``stat_error``
``apb_prdata``, ``apb_pslverr``             follow the APB inputs, and no transfer       the same
                                            completes while ``apb_pready`` is 0
==========================================  ===========================================  ======================================

A valid output can thus fall before it has been taken, and the fabric, the
descriptor source and the APB bridge must accept that during a reset. A
``clk`` reset alone clears every copy in flight, the descriptor queue, the
captured settings and the counters, and the copies in flight are lost
without status. The descriptor source must then treat each descriptor that
has no status as lost. A ``presetn`` reset alone returns the registers to
their defaults, and a copy in flight keeps its captured settings and
completes. Since it clears both interrupt enables, ``stat_irq`` then stops
pulsing within a few ``clk`` cycles (Abaft-ZROP interface specification,
section 7).

6 Interface rules
=================

The block relies on the rules below from the fabric, the descriptor source
and the software that drives its registers. The last column gives the
section of the Abaft-ZROP interface specification.

==================  ======================================================================  =============
party               rule                                                                    specification
==================  ======================================================================  =============
fabric              Read data returns in request order, and read requests are answered in   section 5.2
                    the order they were accepted.
fabric              The data of an accepted write beat is returned to every read of its     section 5.2
                    address requested after the acceptance.
fabric              The port that serves the engine is reset by ``rst_n``.                  section 5.2
fabric              The first beat of a read returns at most 12 cycles after the request    section 5.2
                    is accepted, for the full tile rate. A longer latency slows S8 copies
                    first.
descriptor source   The status of a copy is received before a later descriptor for the      section 4.2
                    same tile index is presented, and that descriptor gives the encodings
                    that the tile holds at that time.
software            ``stat_irq`` is an idle and an error interrupt whose pulses can merge,  section 4.3
                    so the handler reads ``STATUS.busy`` and ``TILES_ERROR`` on every
                    rising edge.
software            A driver written for release 1.2 writes bit 2 of ``CTRL`` as 0.         sections 4.3
                                                                                            and 6
==================  ======================================================================  =============

The engine sends the status of a copy only after its last write beat has
been accepted, and relies on the read-after-write order when a later copy
reads the same tile. If the rule for one tile is broken, the engine still
holds the later descriptor until the earlier copy's last write beat has been
accepted, so the two copies never overlap in the banks, but the data of the
later copy is undefined when its encodings are stale.

Release 1.3 adds bit 2 of ``CTRL``, ``error_irq_enable``, which resets to 0
(sections 4.3 and 6). While it is 1 in the ``clk`` domain, ``stat_irq``
also pulses after each status transfer with ``stat_error`` 1, beside the
idle pulse that ``CTRL.irq_enable`` allows. The bit reaches the ``clk``
domain through its own synchronizer, so a write takes effect on the third
or fourth ``clk`` edge after it (section 6). With the bit at 0 the block
behaves as in release 1.2. ``stat_irq`` keeps its pin, its budget and its
place as a register output of ``clk``. The chip's interrupt controller must
therefore still catch a pulse of one ``clk`` cycle, and must take each
rising edge as one interrupt, because pulses in adjacent cycles merge.

7 Test
======

7.1 Scan control
----------------

The block has full scan at both levels, and its test ports lie on the west
edge. The test settings are listed below (the Abaft-ZROP implementation
plan, section 4).

========================  ==================  ==================  =================================================
port                      func                shift               use
========================  ==================  ==================  =================================================
``scan_mode``             0                   1                   bypasses the three reset synchronizers, so
                                                                  ``rst_n`` and ``presetn`` reach the registers
``scan_en``               0                   1, and 0 for a      selects the scan inputs and opens every clock
                                              capture cycle       gate as its test enable
``rst_n``, ``presetn``    as in section 5     held at 1           reach the registers directly while shifting
``clk``, ``pclk``         909 ps, 10 ns       10 ns each          chains 0 to 7 on ``clk``, chain 8 on ``pclk``
========================  ==================  ==================  =================================================

In ``func`` both test ports are held still at 0, and the constraints give
them no time outside the block. In ``shift`` only ``scan_mode`` is held.
``scan_en`` is timed against the 10 ns clocks with 4 ns outside, so its tree
reaches every scan flip-flop before the next edge, and capture paths are
timed at the shift clock. The scan shift simulation drives ``clk`` and
``pclk`` from one 10 ns clock. The banks' own scan inputs are tied to 0 in the RTL and joined to
the chains by the layout.

7.2 Chains
----------

The top has nine chains, and none mixes clocks. Each bank has four chains,
which the top links in pairs ahead of a spine segment. The flow reorders
each chain by clock leaf once the tree is built, and keeps its flip-flops
and its ends. The chains of the release 1.3 top are listed below with the
flip-flops and inversions that the scan shift simulation traced in the
final netlists of the layout of run 20 and of the run 18 bank (``make
scan-shift-top`` with ``SIM_TOP_DB=build/zrop_error_irq/6_final.odb``),
where a walking one passed every chain.

=====  =====  ========================================  ==========  ==========  ======  ==========
chain  clock  path from ``scan_in`` to ``scan_out``     bank flops  spine       length  inversions
=====  =====  ========================================  ==========  ==========  ======  ==========
0      clk    chain 0 of u_bank0 and u_bank1, west      2 x 511     1,782       2,804   2,828
1      clk    chain 1 of u_bank0 and u_bank1, west      2 x 512     1,783       2,807   2,883
2      clk    chain 2 of u_bank0 and u_bank1, west      2 x 511     1,782       2,804   2,904
3      clk    chain 3 of u_bank0 and u_bank1, west      2 x 512     1,785       2,809   2,845
4      clk    chain 0 of u_bank2 and u_bank3, east      2 x 511     1,782       2,804   2,828
5      clk    chain 1 of u_bank2 and u_bank3, east      2 x 512     1,783       2,807   2,883
6      clk    chain 2 of u_bank2 and u_bank3, east      2 x 511     1,782       2,804   2,904
7      clk    chain 3 of u_bank2 and u_bank3, east      2 x 512     1,783       2,807   2,843
8      pclk   the ``pclk`` flip-flops of the spine      none        422         422     422
=====  =====  ========================================  ==========  ==========  ======  ==========

The ECO put the new ``CTRL`` register into chain 8 after ``CTRL.irq_enable``,
and the two stages of its synchronizer into chain 3 after the
``irq_enable`` synchronizer (Abaft-ZROP implementation plan, section 9.3).
Against run 18, chain 3 is thus two flip-flops and two inversions longer,
and chain 8 one of each. The six flip-flops of the three reset
synchronizers have no scan twin in the kit and stay off the chains, which
hold 14,684 of the spine's 14,690 flip-flops. No chain ends on a
synchronizer's first stage. The kit's scan flip-flop has an inverted output
only, so each stage inverts the shifted bit, and inverters on the links add
more. A chain with an odd count returns its input inverted, which in the
release 1.3 top makes chains 1, 3, 5 and 7 inverting and the others not.
Chain 8, which inverted in release 1.2, no longer does. The bank chains
count 511, 512, 511 and 512 flip-flops with 523, 550, 561 and 530
inversions (``make scan-shift-bank``, run 18). With the smaller merge
buffer each bank chain is 250 flip-flops shorter than in release 1.1, and
earlier runs inverted on other chains, so the test program must take the
lengths and inversions from the final netlist of the layout that it tests.
A test program made for release 1.2 fails on chains 3 and 8 of release
1.3.

8 Hand-off views and results
============================

8.1 Views
---------

``make views`` writes the hand-off views of both levels from the routed
results to ``build/views/zrop_bank/`` and ``build/views/zrop/``, with a
``MANIFEST`` of the sums of the results and of the views. The bank's views
come from the run 18 bank (``build/zrop_bank``). The top's views now come
from the released top (``build/zrop_error_irq``), the layout of run 20,
and no longer from release 1.2's top (``build/zrop``), so they hold the
ECO's cells. Their ``MANIFEST`` names the released top's final database,
DEF, netlist, SPEF and GDS, and commit ``3593059`` at writing. A view set
written from ``build/zrop`` lacks the error interrupt. The views of release
1.3 are listed below.

==================  =====  ====================================  ===========================
view                level  file                                  state
==================  =====  ====================================  ===========================
GDS                 bank   ``zrop_bank.gds``                     written
abstract LEF        bank   ``zrop_bank.lef``                     written
Liberty SS, TT, FF  bank   ``zrop_bank_{ss,tt,ff}.lib``          written, estimate
netlist             bank   ``zrop_bank.v``                       written
SPEF                bank   ``zrop_bank_{ss,tt,ff}.spef``         written
SDC func, shift     bank   ``zrop_bank_{func,shift}.sdc``        written, stand-alone
GDS                 top    ``zrop.gds``                          written
abstract LEF        top    ``zrop.lef``                          written
Liberty SS, TT, FF  top    ``zrop_{ss,tt,ff}.lib``               written, estimate
netlist             top    ``zrop.v``                            written
SPEF                top    ``zrop_{ss,ff}.spef``                 written, one extraction
SDC func, shift     top    ``zrop_{func,shift}.sdc``             written, stand-alone
DEF                 top    ``build/zrop_error_irq/6_final.def``  written by the ECO stage
==================  =====  ====================================  ===========================

The GDS holds the SRAM macros as empty cells, and the netlists leave out
taps and fillers. The kit has one set of extraction rules, so each level
has one extraction for all corners. The top's abstract has 837 signal pins
on M2, M4 and M6 (west) and M3 and M5 (north), blocks M1 to M9 over the
outline and the notch on every routing layer, and blocks Pad over the notch
alone. The Liberty views of both levels are written one corner a session
from the constraints without driving cells. The top's views leave out the
max-delay and hold exceptions between ``clk`` and ``pclk``, which bound
crossings inside the block, and the five tied low bits of ``fab_wr_addr``
have no arc.

The stand-alone constraints resolve every port budget to a delay from the
clock edge at the port, and need no script of the sign-off command. A -max
delay takes the SS arrival of the reference register and a -min delay its
FF arrival, so the files hold for setup at SS and hold at FF only. The
fabric inputs of the top, for example, take their 455 ps budget plus the
reference register's late SS arrival of 470.23 ps, 925.23 ps in all, for
setup.

``make views-check`` reads every view back in fresh sessions and times each
level from its netlist, SPEF and func constraints, against the final
reports of the bank of run 18 and of the released top. It passed on the
views of release 1.3, read the 837 pins of the top in its abstract and its
three Liberty views, and found the four banks placed in its GDS as in the
DEF. Its results are listed below (``summary.txt``, ps), with those of run
18's views for the top.

=========  ============  =========  ====  ==========  ============================================  ========
level      check         read back  flow  difference  worst path read back                          run 18
=========  ============  =========  ====  ==========  ============================================  ========
zrop_bank  setup, SS     +27.23     39.6  -12.37      a conversion register to ``scan_out[2]``      +27.23
zrop_bank  hold, FF      +14.75     14.7  +0.05       a conversion register into the resolve stage  +14.75
zrop       setup, SS     +29.52     29.5  +0.02       ``fab_wr_ready`` into the drain               +29.53
zrop       hold, FF      +3.63      3.6   +0.03       removal of ``presetn`` at its synchronizer    +7.32
=========  ============  =========  ====  ==========  ============================================  ========

The check printed the summary line below.

::

    views-check: PASS, worst setup at SS and hold at FF positive and within 5.0 ps of the flow, paths into output ports aside

A delay given as a number has no clock common-path credit, so a path into
an output port reads lower than in the flow, by 12.37 ps on the bank's
worst path. The check passes such a difference while the slack stays
positive, and fails on any negative slack (Hand-off views of zrop_bank and
zrop, section 3).

The top's hold figure fell from +7.32 to +3.63 ps on the same path, and the
flow's final report of the released top gives +3.6 ps where run 18 gave
+7.3 ps. The path itself did not change. The layout flow and the hand-off
constraints count the ``pclk`` budgets from a reference register near the
mean arrival. After the ECO this is ``u_control.u_apb_regs.dst_base[12]``,
whose early FF arrival of 85.04 ps is 3.7 ps earlier than that of the
register used in run 18. The -min delay of
``presetn`` and the other ``pclk`` inputs fell by as much. Sign-off, which
does not count from that register, gives +6.6 ps in run 18 and +6.5 ps in
run 20 on the same path.

The committed constraints (``constraints/zrop_bank.sdc`` and
``constraints/zrop.sdc``) remain the sign-off's. Each serves both modes,
named by the environment variable ``SIGNOFF_MODE`` (``func`` or
``shift``). Without it the file gives the setting of the layout flow, with
``scan_en`` free and its setup check dropped, which is not a sign-off mode.
These files take the mean clock arrival from a script installed with the
sign-off command, and can be read only where that command is installed.

8.2 Sign-off figures
--------------------

The main figures are listed below, for the bank from its ``report.json``
of run 18 (``build/signoff/zrop_bank/report.json``), for the released top
from that of run 20 (``build/so_eco_dev/report.json``), and from flat
timing of release 1.2's top with the four banks in run 18, on the netlists
and parasitics that sign-off wrote (``build/so_scripts/flat/flat_timing.log``).

=================  ===============================  ===============================  ===============================
figure             zrop_bank, run 18                zrop, run 20                     flat, both levels, run 18
=================  ===============================  ===============================  ===============================
setup slack        +54.3 ps at SS, ``in_depth``     +36.2 ps at SS in func, from     +40.9 ps at SS in func, from
                   into the conversion lanes        ``fab_rreq_ready`` into the      ``fab_rreq_ready`` into the
                                                    descriptor queue, +109.2 ps      descriptor queue, +109.2 ps
                                                    in shift, from ``rst_n`` to      in shift, from ``rst_n`` to
                                                    ``fab_rreq_valid``               ``fab_rreq_valid``
hold slack         +14.4 ps at FF, a scan link      +6.5 ps at FF, removal of        +6.6 ps at FF, removal of
                   between merge buffer entries     ``presetn`` at its               ``presetn`` at its
                                                    synchronizer, +18.2 ps on a      synchronizer
                                                    scan link into the range store
flow's final       +39.6 ps setup at SS,            +29.5 ps setup at SS,            none
report             +14.7 ps hold at FF              +3.6 ps hold at FF
checks passed      28 of 29, all but ``record``     24 of the 26 that ran, all but   func and shift passed
                                                    ``goals`` and ``record``, and
                                                    the 5 testbench checks not run
=================  ===============================  ===============================  ===============================

In run 18 every check that applies passed at both levels except
``record``, which still compared with the figures of release 1.1, and the
top's ``levels``, which follows the bank's verdict. Every project check of
the run passed as well. Commit ``3e6ffa4`` records the figures of run 18,
and run 19, the release run of release 1.2, rebuilt the layouts from a clean
checkout and passed.

Run 20 ran every check of the sign-off command on the released top except
the five testbench checks (``design``, ``bench``, ``coverage``, ``mutants``
and ``gatesim``), and its verdict is therefore FAIL. Of the 26 checks that
ran and apply, 24 passed, ``frozen`` and ``levels`` among them. ``goals``
ended in an error because three of the design's goals are tile rates that
only the testbench measures, while the die area and the four goals of the
ECO passed (section 1.5). ``record`` ended in an error because
``runs/signoff.csv`` has no figures of the released top yet. The
testbench checks of the released top, its tile rates among them, were not
part of run 20 and come with the release run of release 1.3, so no figure
of them is given here. Flat timing and the other project checks that
``make signoff`` adds are not part of run 20 either and come with that run.
The view read-back, the scan shift simulation and the IR share quoted in
these notes were run separately on the layout of run 20.

The top's worst paths are those of run 18. Its worst setup slack at SS
fell by 0.2 ps to +36.2 ps, from ``fab_rreq_ready`` into the descriptor
queue in ``func``. In ``shift``, where ``scan_mode`` takes ``rst_n`` round
its synchronizer, the path from ``rst_n`` to ``fab_rreq_valid`` keeps
+109.2 ps. The worst hold figure is still the removal check of ``presetn``
at its synchronizer at FF, at +6.5 ps against +6.6 ps. Flow and sign-off
differ on this path as section 8.1 explains.

9 Known limits
==============

The limits of the present figures are listed below.

==========================================  ==========================================================
limit                                       effect
==========================================  ==========================================================
The SRAM macros have typical-only timing    Paths through the macros are derated by 10% and are
views.                                      estimates, and so are the bank's Liberty views and every
                                            timing figure that passes through a bank.
The kit ships no layout of the SRAMs.       They are empty cells in the GDS and black boxes, taken as
                                            their LEF pins, in DRC and LVS.
ASAP7 has no LVS deck.                      LVS traces metal and vias to the cell pins and extracts no
                                            device. The top traces the banks to their pins only.
The DRC deck runs on sampled windows.       160 of the top's 800 windows and 36 of the bank's 110.
                                            Markers in rules that stock blocks also break are not
                                            judged (165,985 in 17 rules at the top in run 20,
                                            14,402 in 10 at the bank in run 18).
The kit has no antenna rules.               Antenna is not checked.
Power rests on activity without delays      Glitch power is left out, and the power and drop figures
and on the assumed SRAM power.              are estimates.
Dynamic drop and power at SS and FF.        Not measured.
The hand-off constraints are resolved for   Hold at SS and setup at FF read the other corner's
setup at SS and hold at FF.                 arrival, and would need a file of their own.
Resolved output delays carry no clock       Paths into output ports read lower in the hand-off views
common-path credit.                         than in the flow (12.37 ps on the bank's worst path).
The hand-off constraints count from one     A port delay moves when another register becomes the
reference register near the mean arrival.   reference, as the ``pclk`` inputs' -min delay did by 3.7 ps
                                            with the ECO (section 8.1).
The released top's testbench checks and     Not run in run 20. They come with the release run of
flat timing.                                release 1.3, and until then the function of the ECO rests
                                            on equivalence with the patched RTL.
==========================================  ==========================================================
