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

The figures in these notes come from release 1.4, a new base of both levels
with release 1.3's logic, error interrupt included (section 6), and spare
cells for metal-only changes (section 1.5), and from release 1.5, which is
release 1.4's top with ``CTRL.irq_stretch`` made in metal and vias from its
spares (section 1.6). The bank of release 1.5 is release 1.4's. The
outlines, pins, pin order, SRAM places and bank placements are those of
release 1.3, which the project's floorplan check compares with views built
from release 1.3's commit.

Run 24 of the Abaft-ZROP run record built both levels from the RTL and
flow of commit ``7e81a39`` and signed them off with every check passing but
the top's record. Run 27, the release run of release 1.4 (commit
``aa20100``, which changes a unit test and documents), rebuilt them from a
clean checkout with the same layouts and gave SIGNOFF PASS at both levels.
Figures below come from run 24 and hold for run 27. Run 29 built release
1.5's change on a rebuild of the same base and signed off the bank and the
changed top, and its figures are named as such where the change moved
them. Each table names the report that it was read from, so that it can be
refreshed from a later build.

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
reach the spine above it. The bank positions in the final DEF of run 24
(``build/zrop/6_final.def``), for a bank of 105.894 um by 92.070 um, are
listed below. They are those of release 1.3.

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

The bank's abstract of run 24 (``build/views/zrop_bank/zrop_bank.lef``) is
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

The area figures of the top, from the final area report of run 24
(``build/zrop/reports/6_final_area.txt``), are listed below with those of
release 1.3 (run 20).

==========================================  ==============  ==============
figure                                      run 24          run 20
==========================================  ==============  ==============
spine cells and taps                        9,727.9 um2     9,620.8 um2
banks                                       38,998.6 um2    38,998.6 um2
utilization over the block less the notch   65.4%           65.3%
utilization over the bounding box           62.1%           62.0%
placed cells of the top, spares included    56,164          55,128
spare cells of the top                      882             none
flip-flops of the spine, spares included    14,837          14,690
==========================================  ==============  ==============

1.3 Layers
----------

The use of each layer over the block is listed below, with the top's signal
wire on each layer as run 24 measured it (``build/signoff/zrop/report.json``),
517,651 um in all.

=====  =================================  ===============================  ============
layer  over the spine                     over the banks                   top wire um
=====  =================================  ===============================  ============
M1     rails                              bank                             0
M2     signals, rails                     bank                             81,218
M3     signals                            bank                             121,011
M4     signals                            bank, SRAM and bank pins         136,305
M5     signals, straps                    bank                             75,628
M6     signals, straps                    bank, bank supply pins           74,017
M7     signals, straps                    signals of the top, straps       29,473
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
wires, vias and supply, and the final stage of run 24 found it free. The
supply grid is built with the notch blocked 0.05 um wider on M2 and 0.2 um
wider from M3 up, so its shapes stand at least that far from the notch.
Rails on M1 and signal wires may reach the notch edges. The spine's lowest
spare modules stand just north of the notch, at y = 40.4 um.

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

1.6 Release 1.5 change
----------------------

Release 1.5 is release 1.4's routed top with ``CTRL.irq_stretch`` (section
6) built from 15 spares of two spine modules, in metal and vias only
(Abaft-ZROP implementation plan, section 11). Every cell, tap and fill
cell stands where release 1.4 put it, with the same master, and sign-off's
frozen check of run 29 held the base layers, the placement, the clock tree,
the ports, the pins, their order, the outline and the layers from V5 up,
with no cell added, removed, moved or resized. The spares used are listed
below by module.

=================  ======  ==============================================  ==================
module             domain  spares used                                     part
=================  ======  ==============================================  ==================
``spare_pclk_02``  pclk    ``dff_0``, ``inv_0``, ``inv_1``, ``inv_2``,     ``CTRL`` bit 3 and
                           ``aoi22_0``, ``nor2_1``, ``oai21_0``            its read-back
``spare_clk_14``   clk     ``dff_0``, ``dff_1``, ``dff_2``, ``nor2_0``,    synchronizer and
                           ``nor2_1``, ``nor2_2``, ``aoi21_0``, ``inv_0``  stretch
=================  ======  ==============================================  ==================

The change's nets are routed on M2 to M4, with their ways into pins on M1
and vias V1 to V3. The buffered net of ``apb_pwdata[3]``, whose route ran on
M5 from its west pin, was routed again on M2 to M5. The router changed the
routes of 30 nets: the 11 that the change made, the 18 whose pins it
changed and one neighbour, and a net-by-net comparison of both layouts
(``make stretch-layers``) found metal 5 and V4 changed on the
``apb_pwdata[3]`` net alone. The changed layers are therefore M1 to M5 and
V1 to V4.

The 15 used spares keep their clocks, scan enables and places in the
chains, so the chains of section 7.2 are unchanged in length and
inversion. The 867 unused spares still give every logic cell of the spine
the plan's reach (two modules within 30 um, one of each of its domains),
but 183 logic cells by the two used modules, all next to the APB registers
and the completion unit, no longer have three spare flip-flops of their
domain within 30 um, which the statement of work's rule asks. The spare
report of the released top lists them (``build/so_scripts/spare_short_list.tsv``),
and a later change near those registers must take its flip-flops from
modules farther away. The bank's spares are unused.

2 Pins
======

All signal pins lie on the north and west edges, 606 on the north edge and
231 on the west. No pin lies on the east or south edge or on the edges of
the notch. The pin groups are listed below with their layers, the centres
of their first and last pins along the edge (x on the north edge, y on the
west edge) and the mean step between their pins. The table was printed by
``scripts/pin_map.py`` from ``build/zrop/6_final.def`` of release 1.2, and
the pins of release 1.4 are the same, as the floorplan check against release
1.3's views shows (section 8.1).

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
block less the notch. The grid of run 18, which release 1.4 keeps, read from the special nets of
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
its corners. The points of run 18, the same as in runs 16 and 24, are listed below.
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
because the drops of the two levels add. The drops of run 24 are listed
below, from the ``ir`` checks of ``build/signoff/zrop_bank/report.json`` and
``build/signoff/zrop/report.json``. Both analyses are static at the TT
corner (0.70 V), with ideal supplies at the bank's M6 supply pins and at the
top's feed points.

=========  ======  =====  =========================================  =====
level      drop    mV     source                                     limit
=========  ======  =====  =========================================  =====
zrop_bank  0.49%   3.40   worst rail, ``ir`` check of the bank       1%
zrop       1.67%   11.67  worst rail, ``ir`` check of the top        2%
both       2.15%          bank and top added (``ir_share.py``)       3%
=========  ======  =====  =========================================  =====

Release 1.3 gave 0.40% in the bank and the same 1.67% at the top. The bank's
worst point lies by the stencil SRAM of pair 0, as in release 1.3. The bank's points are in the bank's own coordinates. The bank's sign-off
configuration sets 8 mW for each ``fakeram_256x128`` and 3 mW for each
``fakeram7_256x32``, and the power of the macros rests on these figures and
their Liberty views. The dynamic drop is not measured.

3.4 Power on the workload
-------------------------

The power of run 24 is measured on the testbench run ``workload``, a stream
of delta8 X8D24 to delta8 D32F copies over 5,334.6 ns, in ``func`` at the TT
corner. The figures of the ``power`` check of ``build/signoff/zrop/report.json``
are listed below. Each bank counts with the power of its own sign-off run,
which is measured on the bank testbench's run ``formats`` over 5,119.5 ns.

=========================================  ==========  ==========
part                                       run 24 mW   release 1.3
=========================================  ==========  ==========
spine, internal                            12.07       11.64
spine, switching                           5.94        5.77
spine, leakage                             0.02        0.02
four banks, 39.40 mW each                  157.61      157.84
of which the SRAM macros, 34.51 mW a bank  138.06      138.07
block                                      175.65      175.27
=========================================  ==========  ==========

Of the spine's power, 4.89 mW is in the clock network, 8.65 mW in the
registers and 4.50 mW in the logic, and the block uses 937.0 nJ over the
run. The spare flip-flops add their clock pins to the clock network. The
activity comes from a simulation without cell delays, so glitch power is
left out. The SRAM power rests on their typical-only views and the assumed
figures above, so the bank and block figures are estimates. Power at the SS
and FF corners is not measured.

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

``CTRL.error_irq_enable``, which came with release 1.3, is a single
register bit on ``pclk``, and the ``clk`` domain reads it only through a
two-stage synchronizer of its own
(``u_control.u_completion.u_error_irq_enable_sync``), built like that of
``CTRL.irq_enable``. ``signoff/zrop.toml`` lists it as a synchronizer
crossing, and the ``crossings`` check of run 24 counted 1,508 crossings and
none unlisted. ``CTRL.irq_stretch`` of release 1.5 is built the same way
from spare flip-flops: the register is ``spare_pclk_02_dff_0`` and its
synchronizer ``spare_clk_14_dff_1`` and ``spare_clk_14_dff_0``, each stage
cleared through a NOR2 by the ``clk`` reset. ``signoff/zrop_irq_stretch.toml``
lists it, and the ``crossings`` check of run 29 counted 1,513 crossings and
none unlisted. The spare flip-flops cross no clock: each is clocked, scanned
and tied within its own domain.

4.2 Insertion delay and skew
----------------------------

The clock arrivals of the top are listed below in ps, measured from the
clock pin. The sign-off figures come from the ``clocks`` check of run 24
(``build/signoff/zrop/report.json``) on extracted parasitics, the layout
figures from the final clock report (``build/zrop/reports/6_final_clock.txt``)
and the flat figures from flat timing of the top with the four banks
(``build/so_scripts/flat/flat_timing.log``), on the netlists and parasitics
that sign-off wrote.

=====================================================  ===============  ===============  ==============
figure                                                 SS               FF               source
=====================================================  ===============  ===============  ==============
``clk``, mean arrival at the registers                 426.2            240.5            sign-off
``pclk``, mean arrival at the registers                231.6            118.8            sign-off
port registers, worst offset from the mean             12.0             --               sign-off
``clk``, spine registers, earliest and latest          415.6, 435.7     231.7, 248.2     layout
``pclk``, spine registers, earliest and latest         228.5, 234.4     115.5, 122.1     layout
bank clock pins                                        210.8 to 222.1   124.5 to 132.1   layout
bank's own tree, from its timing view                  166.4 to 166.6   91.7 to 91.9     layout
bank registers against the spine's mean                -49.9 to -38.4   -24.0 to -16.3   layout
bank registers                                         409.8 to 420.6   232.6 to 240.5   flat
spine registers                                        420.4            236.9            flat
=====================================================  ===============  ===============  ==============

Sign-off reports a clock skew of 20.3 ps and a clock slew of 30.4 ps at TT
against a limit of 60 ps. The flow builds the tree for a skew of 20 ps. The
layout rows of the bank take the bank's own tree as the midpoint of the
early and late clock tree tables of its timing view. Each SRAM is clocked
ahead of its pair's data gate, so the early table ends well before the
bank's earliest register, and these rows read low against flat timing,
which times every register. By flat timing the bank registers stand within
10.6 ps of the spine's mean at SS and within 4.3 ps at FF.

The spare flip-flops are sinks of the tree like any register: their clock
pins were on the root net of their domain when the tree was built, so they
hang on ungated leaves among the registers near them.

4.3 Port budgets
----------------

A budget is the share of the period taken outside the block. It is counted
from the mean clock arrival at the block's registers (426.2 ps after the
``clk`` pin at SS in run 24), with a ``BUFx2_ASAP7_75t_R``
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
sign-off configuration adds the rest. They are those of release 1.3, and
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
software            A driver written for release 1.2 writes bit 2 of ``CTRL`` as 0, and     sections 4.3
                    one written for release 1.4 writes bit 3 as 0.                          and 6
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

Release 1.5 adds bit 3 of ``CTRL``, ``irq_stretch``, which resets to 0
(sections 4.3, 6 and 7). While it is 1 in the ``clk`` domain, each high
cycle of ``stat_irq`` as release 1.4 drives it is followed by one more, so
every pulse lasts at least two ``clk`` cycles and an interrupt controller
that samples ``stat_irq`` at half the rate of ``clk`` catches it. Pulses one
cycle apart then merge as well, so the handler still takes each rising edge
as one interrupt and reads the counters. The bit crosses as the other two
do. ``stat_irq`` is still the output of the same register, on the same pin
and budget. A driver written for release 1.4 writes bit 3 as 0.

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
and its ends. The chains of release 1.4 are listed below with the
flip-flops and inversions that the scan shift simulation traced in the
final netlists of run 24 (``make scan-shift-top`` and ``make
scan-shift-bank``), where a walking one passed every chain.

=====  =====  ========================================  ==========  ==========  ======  ==========
chain  clock  path from ``scan_in`` to ``scan_out``     bank flops  spine       length  inversions
=====  =====  ========================================  ==========  ==========  ======  ==========
0      clk    chain 0 of u_bank0 and u_bank1, west      2 x 519     1,794       2,832   2,832
1      clk    chain 1 of u_bank0 and u_bank1, west      2 x 520     1,791       2,831   2,831
2      clk    chain 2 of u_bank0 and u_bank1, west      2 x 513     1,793       2,819   2,819
3      clk    chain 3 of u_bank0 and u_bank1, west      2 x 524     1,807       2,855   2,855
4      clk    chain 0 of u_bank2 and u_bank3, east      2 x 519     1,797       2,835   2,835
5      clk    chain 1 of u_bank2 and u_bank3, east      2 x 520     1,792       2,832   2,832
6      clk    chain 2 of u_bank2 and u_bank3, east      2 x 513     1,795       2,821   2,821
7      clk    chain 3 of u_bank2 and u_bank3, east      2 x 524     1,822       2,870   2,870
8      pclk   the ``pclk`` flip-flops of the spine      none        440         440     440
=====  =====  ========================================  ==========  ==========  ======  ==========

The spare flip-flops are scan cells of their domain's chains: the bank
chains hold 30 of them, and the spine's segments 129 on ``clk`` and 18 on
``pclk`` (chain 8). Each entered its chain after the nearest chain
flip-flop of its domain, and the tree's reorder walked it with its leaf, so
the chains are longer than in release 1.3. The six flip-flops of the three
reset synchronizers have no scan twin in the kit and stay off the chains,
which hold 14,831 of the spine's 14,837 flip-flops. No chain ends on a
synchronizer's first stage or on a spare. The kit's scan flip-flop has an
inverted output only, so each stage inverts the shifted bit, and a chain
with an odd count returns its input inverted, which in release 1.4 makes
chains 1, 2, 3, 4 and 6 inverting and the others not. The lengths and
inversions move with every layout, so the test program must take them from
the final netlist of the layout that it tests. A test program made for
release 1.3 fails on every chain of release 1.4.

8 Hand-off views and results
============================

8.1 Views
---------

``make views`` writes the hand-off views of both levels from the routed
results to ``build/views/zrop_bank/`` and ``build/views/zrop/``, with a
``MANIFEST`` of the sums of the results and of the views. The views of
release 1.4 come from the layouts of ``build/zrop_bank`` and ``build/zrop``,
and those of release 1.5 from the bank's and the changed top's
(``build/zrop_irq_stretch``), with every top view written again from the
changed top. They are listed below.

==================  =====  ====================================  ===========================
view                level  file                                  state
==================  =====  ====================================  ===========================
GDS                 bank   ``zrop_bank.gds``                     written
abstract LEF        bank   ``zrop_bank.lef``                     written
Liberty SS, TT, FF  bank   ``zrop_bank_{ss,tt,ff}.lib``          written, estimate
netlist             bank   ``zrop_bank.v``                       written
SPEF                bank   ``zrop_bank_{ss,tt,ff}.spef``         written
SDC func, shift     bank   ``zrop_bank_{func,shift}.sdc``        written, stand-alone
spare list          bank   ``zrop_bank_spares.txt``              written
GDS                 top    ``zrop.gds``                          written
abstract LEF        top    ``zrop.lef``                          written
Liberty SS, TT, FF  top    ``zrop_{ss,tt,ff}.lib``               written, estimate
netlist             top    ``zrop.v``                            written
SPEF                top    ``zrop_{ss,ff}.spef``                 written, one extraction
SDC func, shift     top    ``zrop_{func,shift}.sdc``             written, stand-alone
spare list          top    ``zrop_spares.txt``                   written
==================  =====  ====================================  ===========================

The spare lists give one line a spare cell: its module, clock domain, kind,
instance, cell, the lower left corner of its place in um in the level's own
coordinates, its orientation, its placement status and its role (section
1.5). The bank's list holds 225 cells in 15 modules and the top's 882 in
49. In release 1.5 the top's list gives each of the 15 spares that the
change used its role, and every other spare reads ``unused``.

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
level from its netlist, SPEF and func constraints, against the flow's final
timing of each level, taken one mode and corner a session
(``reports/6_final_signoff.txt``). It passed on the views of release 1.4.
Its results are listed below (``build/views_check/summary.txt``, ps).

=========  ============  =========  ====  ==========  ============================================
level      check         read back  flow  difference  worst path read back
=========  ============  =========  ====  ==========  ============================================
zrop_bank  setup, SS     +30.42     30.4  +0.02       an input register into the conversion lanes
zrop_bank  hold, FF      +11.30     11.3  +0.00       a scan link into the range store
zrop       setup, SS     +26.38     27.7  -1.32       ``fab_rreq_ready`` into the descriptor queue
zrop       hold, FF      +1.28      2.6   -1.32       removal of ``presetn`` at its synchronizer
=========  ============  =========  ====  ==========  ============================================

The check printed the summary line below.

::

    views-check: PASS, worst setup at SS and hold at FF positive and within 5.0 ps of the flow, paths into output ports aside

``make views-floorplan`` compares the outlines, the pins and their order,
the SRAM places and the bank placements in these views with a reference
extracted once from the views of release 1.3 (commit ``8a885d4``), and
found them all unchanged: 371 pins of the bank and 839 of the top, 4 SRAMs,
and the banks at R0, R0, MY and MY.

The flow's final timing and sign-off take the port budgets' reference
register by the same rule, one corner a session, but on different
parasitics. The flow has one extraction for both corners, while sign-off
extracts each corner with its own RC, so the two choose other registers
near the mean and read other slack. On the top the flow reads +27.7 ps of
setup at SS and +2.6 ps of hold at FF where sign-off reads +32.6 ps and
+11.9 ps, hold on the same ``presetn`` removal check, and the hand-off
constraints, which resolve the flow's reference, read 1.3 ps lower still.
On the bank the flow reads +30.4 ps and +11.3 ps where sign-off reads
+39.9 ps and +11.1 ps.

The committed constraints (``constraints/zrop_bank.sdc`` and
``constraints/zrop.sdc``) remain the sign-off's. Each serves both modes,
named by the environment variable ``SIGNOFF_MODE`` (``func`` or
``shift``). Without it the file gives the setting of the layout flow, with
``scan_en`` free and its setup check dropped, which is not a sign-off mode.
These files take the mean clock arrival from a script installed with the
sign-off command, and can be read only where that command is installed.

8.2 Sign-off figures
--------------------

The main figures of run 24 are listed below, for the bank from its
``report.json`` (``build/signoff/zrop_bank/report.json``), for the top from
its own (``build/signoff/zrop/report.json``), and from flat timing of the
top with the four banks on the netlists and parasitics that sign-off wrote
(``build/so_scripts/flat/flat_timing.log``).

=================  ===============================  ===============================  ===============================
figure             zrop_bank                        zrop                             flat, both levels
=================  ===============================  ===============================  ===============================
setup slack        +39.9 ps at SS, ``in_depth``     +32.6 ps at SS in func, from     +35.5 ps at SS in func, from
                   into the conversion lanes        ``fab_rreq_ready`` into the      ``fab_rreq_ready`` into the
                                                    descriptor queue, +95.8 ps       descriptor queue, +95.8 ps
                                                    in shift, from ``rst_n`` to      in shift, from ``rst_n`` to
                                                    ``fab_wr_valid``                 ``fab_wr_valid``
hold slack         +11.1 ps at FF, a scan link      +11.9 ps at FF, removal of       +11.1 ps at FF, a scan link
                   into the range store             ``presetn`` at its               into a bank's range store
                                                    synchronizer
flow's final       +30.4 ps setup at SS,            +27.7 ps setup at SS,            none
timing             +11.3 ps hold at FF              +2.6 ps hold at FF
power              39.40 mW                         175.65 mW                        --
checks passed      29, all that apply               29, all that apply but           func and shift passed
                                                    ``record``
=================  ===============================  ===============================  ===============================

In run 24 the top's ``record`` check still compared with the figures of
release 1.3, and ``make record`` then wrote those of run 24. Run 27, the
release run, rebuilt both levels from a clean checkout and passed every
check at both levels with the release bars. Against
release 1.3 the top's setup slack fell from +36.2 to +32.6 ps, on paths
from ``fab_rreq_ready`` into the descriptor queue in both, and its hold
slack rose from +6.5 to +11.9 ps on the same check.

The figures of the changed top of release 1.5 (run 29,
``build/signoff/zrop_irq_stretch/report.json``, and flat timing on its
netlists) are listed below beside those of release 1.4. The bank's are
unchanged.

=======================  =====================================  =====================================
figure                   release 1.4 (run 24)                   release 1.5 (run 29)
=======================  =====================================  =====================================
setup, SS, func          +32.6 ps, ``fab_rreq_ready`` into the  +23.2 ps, ``stat_ready`` into the
                         descriptor queue                       interrupt register
setup, SS, shift         +95.8 ps                               +95.8 ps
hold, FF                 +11.9 ps, removal of ``presetn``       +12.5 ps, the same check
flat setup, SS, func     +35.5 ps                               +26.0 ps, ``stat_ready`` into the
                                                                interrupt register
flat hold, FF            +11.1 ps                               +11.1 ps
power                    175.65 mW                              175.65 mW
static drop, top         1.67%                                  1.67%
checks passed            29, all that apply but ``record``      30, all that apply but ``record``
=======================  =====================================  =====================================

The path from ``stat_ready`` now passes release 1.4's interrupt logic and
then the change's AOI21 and inverter, 19 um away in the spare module and
back, on its way into the interrupt register. Its ``stat_ready`` budget is
the specification's 360 ps, unchanged. The ``record`` check of run 29 had
no figures of the changed top to compare with, and ``make record`` then
wrote them.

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
                                            judged (166,912 at the top and 13,963 at the bank in
                                            run 24).
The kit has no antenna rules.               Antenna is not checked.
Power rests on activity without delays      Glitch power is left out, and the power and drop figures
and on the assumed SRAM power.              are estimates.
Dynamic drop and power at SS and FF.        Not measured.
The hand-off constraints are resolved for   Hold at SS and setup at FF read the other corner's
setup at SS and hold at FF.                 arrival, and would need a file of their own.
Resolved output delays carry no clock       Paths into output ports read lower in the hand-off views
common-path credit.                         than in the flow (12.37 ps on the bank's worst path).
The flow's final timing reads one           The flow reads the top's hold at +2.6 ps where sign-off
extraction for both corners.                reads +11.9 ps (section 8.1). Closure reads sign-off's
                                            figures.
Release 1.5 used 15 spares of two           183 logic cells by the APB registers and the completion
spine modules.                              unit no longer have three spare flip-flops of their domain
                                            within 30 um (section 1.6). The plan's reach of two
                                            modules still holds for every cell.
==========================================  ==========================================================
