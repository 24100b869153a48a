==============================
Abaft-ZROP integration notes
==============================

1 Outline and placement
=======================

Abaft-ZROP is the depth format conversion and resolve engine of one render
backend. The hard block ``zrop`` is built in ASAP7 at the SS corner
(0.63 V, 100 C) in two speed grades, with a core clock of 1.2 GHz (833 ps)
or of 1.1 GHz (909 ps). One layout of each level serves both grades. It is
closed at 833 ps and signed off at 833 ps and at 909 ps. The block holds
the spine logic and four copies of the hardened partition ``zrop_bank``,
with 16 SRAM macros in all. Its function, ports and registers are given in
the Abaft-ZROP interface specification.

These notes describe release 2.0, a new base of both levels. Its logic is
release 1.5's, with the stretched interrupt of ``CTRL.irq_stretch`` now
written in the RTL (section 1.6), and it carries spare cells for metal-only
changes (section 1.5). Synthesis maps to RVT and LVT cells, and SLVT cells
are placed only by timing repair. The outlines, pins, pin order, SRAM
places and bank placements are those of release 1.3, which release 1.4
kept, and the project's floorplan check compares them with views built from
release 1.3's commit.

The figures were read from the development sign-off, run 35 of the
Abaft-ZROP run record. It built both levels from RTL to GDS and signed off
the same layouts in four configurations: the bank and the top at 833 ps
(``zrop_bank_1200`` and ``zrop_1200``) and at 909 ps (``zrop_bank`` and
``zrop``). The release run of release 2.0 (run 36, commit ``a9404dc``)
rebuilt the same layouts byte for byte from a clean checkout and gave
SIGNOFF PASS in all four, with the same figures. Figures of earlier releases are named by their run, run 24
for release 1.4 and run 29 for release 1.5's changed top. Each table names
the report that it was read from, so that it can be refreshed from a later
build.

Release 2.1 (commit ``f34a196``, run 42) keeps release 2.0's outlines,
pins, pin order, SRAM places, bank placements, cycle counts and hand-off
views, and lowers the power of both levels. Every SRAM's clock is gated by
its accesses, the spine marks the banks when its copies write no stencil
plane (interface specification, 8.3 and 8.7), register groups that pay
for a gate have one, and the engine takes a descriptor only on the port's
handshake. Its power on the workload is given in section 3.4 and its spares
in section 1.5. Its slack, drop and cell counts are listed in the README
and in the release 2.1 run record, and the other figures of these notes
remain release 2.0's.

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
reach the spine above it. The bank positions in the final DEF of run 35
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
less the snap of the banks to the rows. Rows are cut 5 um around each bank,
so the channels carry wires only. The spine's rows run from x = 112.914 to
283.068 um (170.154 um) and from the south edge to y = 196.83 um, and they
stop at the notch edges. The spine takes the whole width that the narrower
banks leave. The floorplan places the banks by rule from the bank's
abstract, so these coordinates would move with the bank outline. Release
2.0 keeps release 1.4's outline of the bank, which the rule would otherwise
have made one site wider from the larger synthesized area at 833 ps.

The bank's abstract of run 35 (``build/views/zrop_bank/zrop_bank.lef``) is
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

The area figures of the top, from the final area report of run 45, the
release run of release 2.2 (``build/zrop/reports/6_final_area.txt``), are
listed below with those of release 2.0 (run 35).

==========================================  ==============  ==============
figure                                      run 45          run 35
==========================================  ==============  ==============
spine cells and taps                        10,095.6 um2    9,755.1 um2
banks                                       38,998.6 um2    38,998.6 um2
utilization over the block less the notch   65.9%           65.5%
utilization over the bounding box           62.6%           62.2%
placed cells of the top, spares included    56,783          55,627
spare cells of the top                      810             918
SLVT cells of the top                       7,185 (12.7%)   4,567 (8.2%)
flip-flops of the spine, spares included    15,359          14,847
==========================================  ==============  ==============

The bank's final area report of run 35
(``build/zrop_bank/reports/6_final_area.txt``) gives 12,760 placed cells,
781 of them SLVT (6.1%), and a utilization of 55.6%. The SLVT share check
of run 35 (``build/so_scripts/vt_share.log``) found 7.2% over the top with
its four banks, against the project's limit of 35% for each level and for
both together.

1.3 Layers
----------

The use of each layer over the block is listed below, with the top's signal
wire on each layer as run 35 measured it (the ``routing`` check of
``build/signoff/zrop_1200/report.json``), 517,526 um in all.

=====  =================================  ===============================  ============
layer  over the spine                     over the banks                   top wire um
=====  =================================  ===============================  ============
M1     rails                              bank                             0
M2     signals, rails                     bank                             75,575
M3     signals                            bank                             124,864
M4     signals                            bank, SRAM and bank pins         148,448
M5     signals, straps                    bank                             78,664
M6     signals, straps                    bank, bank supply pins           67,923
M7     signals, straps                    signals of the top, straps       22,052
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
wires, vias and supply, and the final stage of run 35 found it free. The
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

The spare stage placed them again for release 2.0 with the same kinds and
rules (Abaft-ZROP implementation plan, section 12.6), so their number and
places follow the new layout. The spine holds 51 modules of 18 cells (918
cells), 46 on ``clk`` and 5 on ``pclk``, whose centres stand from x = 113.9
to 278.9 um and from y = 40.4 to 194.1 um
(``build/zrop/reports/spares.txt`` of run 35). Every bank holds 16 modules
of 15 cells (240 cells): three in the channel in front of the western depth
macro (x = 19 um in the bank's own coordinates), two in the channel in
front of the eastern one (x = 40 um), one north of the depth macros, and
ten among the lanes and port registers east of the stencil column
(``build/zrop_bank/reports/spares.txt``). The mirrored banks (MY) carry
their spares mirrored.

The spare report of run 35 (``build/so_scripts/spare_report.log``) measured
the reach of the spares on the final layouts. Every one of the spine's
53,711 logic cells has two spine modules within 30 um, one of each of its
clock domains, and 8 spare gates and 3 spare flip-flops of its own domain
within 30 um, as the statement of work asks. Every one of a bank's 12,383
logic cells has one bank module, 4 spare gates and 2 spare flip-flops of
its own domain within 20 um.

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
four copies alike, since they are one netlist. No spare of release 2.0 is
used, and every one reads ``unused`` in the lists. A later metal-only
change is made on the base layers of the release that it changes and
signed off at both grades (Abaft-ZROP implementation plan, section 12.6).
In release 2.0 the spares take 1.65% of the top's standard cells (918 of
55,627) and 1.88% of each bank's (240 of 12,760). Release 2.1 places 49
modules in the spine, 882 cells or 1.59% of its 55,367, and the bank's 240
of 12,592 (1.91%), below the limit of 2%. Release 2.2 places 45 modules in
the spine, 810 cells or 1.43% of its 56,783, and the bank's are release
2.1's. Their leakage and clock load are
part of the power figures of section 3.4.

1.6 Stretched interrupt of release 1.5
--------------------------------------

Release 1.5 added ``CTRL.irq_stretch`` (section 6) to release 1.4's routed
top in metal and vias, from spare cells. From release 2.0 on the bit is
part of the RTL, and it is synthesized, placed and timed with the rest of
the spine, so it takes no spare and its paths no longer detour through a
spare module. Its function and reset value are those of release 1.5. The
register is ``u_control.u_apb_regs.irq_stretch`` on ``pclk``, and the
``clk`` domain reads it only through its own two-stage synchronizer,
``u_control.u_completion.u_irq_stretch_sync``. The top's sign-off
configurations of both grades list it as a synchronizer crossing (section
4.1). ``stat_irq`` is still the output of one ``clk`` register, on the same
pin and budget. The spares, routes and layers of release 1.5's change are
given in release 1.5's integration notes and in the Abaft-ZROP
implementation plan, section 11.

2 Pins
======

All signal pins lie on the north and west edges, 606 on the north edge and
231 on the west. No pin lies on the east or south edge or on the edges of
the notch. The pin groups are listed below with their layers, the centres
of their first and last pins along the edge (x on the north edge, y on the
west edge) and the mean step between their pins. The table was printed by
``scripts/pin_map.py`` from ``build/zrop/6_final.def`` of release 1.2, and
the pins of release 2.0 are the same, as the floorplan check of run 35
against release 1.3's views shows (section 8.1).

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

The DEF of run 35 also gives ``VDD`` and ``VSS`` a pin each, made of the
ends of their M6 and M8 straps on the west edge (35 shapes on M6 and 31 on
M8 for each net). These are not the supply entry. The supplies enter at the
M9 feed points of section 3.2, which are the only sources of the IR
analysis.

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
block less the notch. The grid is that of run 18, which releases 1.4 and
2.0 keep, and it is listed below as read from the special nets of
``build/zrop/6_final.def`` of run 35.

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
its corners. The points of run 35, the same as in runs 16, 18 and 24, are
listed below. The grid stage writes them to
``build/zrop/reports/feed_points.toml``, and the top's sign-off
configurations of both grades repeat them from their shared part as the
sources of the IR analysis.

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
because the drops of the two levels add. The drops of run 35 at both grades
are listed below, from the ``ir`` checks of the four configurations
(``report.json`` in ``build/signoff/zrop_bank_1200``, ``zrop_bank``,
``zrop_1200`` and ``zrop``) and from the project's IR share check
(``build/so_scripts/ir_share.log``). Both analyses are static at the TT
corner (0.70 V), with ideal supplies at the bank's M6 supply pins and at
the top's feed points, and each at the power that its configuration's
``power`` check found (section 3.4).

=========  ======  ======  =====  =================================  =====
level      grade   drop    mV     source                             limit
=========  ======  ======  =====  =================================  =====
zrop_bank  833 ps  0.43%   3.04   worst rail, ``zrop_bank_1200``     1%
zrop_bank  909 ps  0.40%   2.79   worst rail, ``zrop_bank``          1%
zrop       833 ps  1.82%   12.77  worst rail, ``zrop_1200``          2%
zrop       909 ps  1.67%   11.71  worst rail, ``zrop``               2%
both       833 ps  2.26%          bank and top added                 3%
both       909 ps  2.07%          bank and top added                 3%
=========  ======  ======  =====  =================================  =====

Release 1.4 (run 24) gave 0.49% in the bank and 1.67% at the top. The
bank's worst point lies by the stencil SRAM of pair 0, as in release 1.4,
in the bank's own coordinates, and the top's by ``u_bank2`` on ``VDD`` and
by ``u_bank1`` on ``VSS``. The bank's sign-off configurations set 8 mW for
each ``fakeram_256x128`` and 3 mW for each ``fakeram7_256x32`` at 909 ps,
and 8.73 mW and 3.28 mW at 833 ps, and the power of the macros rests on
these figures and their Liberty views. The dynamic drop is not measured.

3.4 Power on the workload
-------------------------

The power of the flat design is measured by ``make flat-power`` on the
testbench run ``workload``, a stream of delta8 X8D24 to delta8 D32F copies
without a stencil surface, in ``func`` at the TT corner, with the final
extraction of both levels and each SRAM's assumed power (8 and 3 mW a
macro at 909 ps, 8.73 and 3.28 mW at 833 ps). The steady state spans the
3,600 cycles over which the testbench measures cycles per tile, and the idle
window the end of reset to the first descriptor, with the clock running and
no copy in flight. The figures of release 2.1's release run (run 42) are
listed below for the integrator's budget, with those of release 2.0 (run
37).

==========================================  ==========  ==========  ==========  ==========
figure (mW)                                 909 ps      833 ps      2.0, 909    2.0, 833
==========================================  ==========  ==========  ==========  ==========
steady state, total                         147.21      160.27      176.98      192.74
steady state, without the assumed power     59.21       64.19       88.98       96.66
idle, total                                 100.52      109.53      154.93      168.90
idle, dynamic without the assumed power     10.30       11.24       64.72       70.62
leakage of every cell, steady / idle        2.19/2.22   2.19/2.22   2.19/2.21   2.19/2.21
one bank, steady state                      32.57       35.48       38.83       42.30
==========================================  ==========  ==========  ==========  ==========

At idle the SRAMs take no clock edge, so the idle total is nearly the
assumed SRAM power (88 mW at 909 ps), which stands for a macro's worst
access and is not drawn by an idle macro. In the steady state every bank
reads and writes its depth SRAMs in every cycle and leaves its stencil
SRAMs idle. A copy stream into a destination with a stencil surface clocks
the stencil SRAMs on about 16 of 17 cycles and draws about 5.2 mW a bank
more, and release 2.0's figures, which clocked every SRAM on every cycle,
bound that traffic.

The sign-off figures of both levels are listed below. Each bank's own
figure comes from the bank testbench's run ``formats``, with its random
gaps, and the top counts each bank at the larger of that and its share of
the workload (32.6 mW at 909 ps, 35.5 mW at 833 ps).

=========================================  ==========  ==========  ==========  ==========
figure (mW)                                909 ps      833 ps      2.0, 909    2.0, 833
=========================================  ==========  ==========  ==========  ==========
bank, sign-off (run ``formats``)           32.12       35.02       39.49       43.06
top, sign-off, banks in                    144.71      157.48      176.50      192.35
=========================================  ==========  ==========  ==========  ==========

The activity comes from simulations without cell delays, so glitch power is
left out. The SRAM power rests on their typical-only views and the assumed
figures above, so every figure is an estimate. Power at the SS and FF
corners is not measured.

4 Clocks
========

4.1 Clocks and entry points
---------------------------

The clocks are listed below with their periods in each mode. Each clock is
named in the constraints after its port, and the constraints take the core
period of the grade from ``CORE_PERIOD`` (909 ps unless it names another).

=======  ======  =====  =================  =============  =============  =======  ===================================
clock    edge    layer  pin centre (um)    func, 1.2 GHz  func, 1.1 GHz  shift    relation
=======  ======  =====  =================  =============  =============  =======  ===================================
clk      north   M5     (198.012, 197.88)  833 ps         909 ps         10 ns    core clock
pclk     west    M2     (0.12, 102.717)    10 ns          10 ns          10 ns    APB clock, asynchronous to ``clk``
=======  ======  =====  =================  =============  =============  =======  ===================================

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

The three interrupt bits of ``CTRL`` (``irq_enable``, ``error_irq_enable``
of release 1.3 and ``irq_stretch`` of release 1.5) are single register bits
on ``pclk``, and the ``clk`` domain reads each only through a two-stage
synchronizer of its own in the completion unit
(``u_control.u_completion.u_irq_enable_sync``,
``u_error_irq_enable_sync`` and ``u_irq_stretch_sync``). In release 2.0 the
crossing of ``CTRL.irq_stretch`` uses the registers that the RTL gives it,
the bit ``u_control.u_apb_regs.irq_stretch`` and the two stages of its
synchronizer, and no spare cell. The top's sign-off configurations of both
grades (``zrop_1200`` and ``zrop``) list all three as synchronizer
crossings, and the ``crossings`` check of run 35 counted 1,513 crossings and
none unlisted at each grade, one of them that of ``CTRL.irq_stretch``
(``build/signoff/zrop_1200/report.json``). The spare flip-flops cross no
clock: each is clocked, scanned and tied within its own domain.

4.2 Insertion delay and skew
----------------------------

The clock arrivals of the top are listed below in ps, measured from the
clock pin. The sign-off figures come from the ``clocks`` check of run 35
(``build/signoff/zrop_1200/report.json``) on extracted parasitics, the
layout figures from the final clock report
(``build/zrop/reports/6_final_clock.txt``) and the flat figures from flat
timing of the top with the four banks
(``build/so_scripts/flat/833/flat_timing.log``), on the netlists and
parasitics that sign-off wrote. The period moves no clock arrival, and the
sign-off configuration at 909 ps and flat timing at 909 ps
(``build/so_scripts/flat/909/flat_timing.log``) give the same figures.

=====================================================  ===============  ===============  ==============
figure                                                 SS               FF               source
=====================================================  ===============  ===============  ==============
``clk``, mean arrival at the registers                 372.4            204.9            sign-off
``pclk``, mean arrival at the registers                238.9            121.8            sign-off
port registers, worst offset from the mean             8.3              7.1              sign-off
``clk``, spine registers, earliest and latest          364.6, 384.4     198.5, 215.6     layout
``pclk``, spine registers, earliest and latest         238.1, 241.6     119.3, 122.8     layout
bank clock pins                                        170.8 to 179.3   97.3 to 105.2    layout
bank's own tree, from its timing view                  158.1 to 159.4   92.4 to 93.1     layout
bank registers against the spine's mean                -45.9 to -37.1   -16.2 to -8.1    layout
bank registers                                         364.0 to 372.1   203.7 to 211.5   flat
spine registers                                        368.4            202.4            flat
=====================================================  ===============  ===============  ==============

Sign-off reports a clock skew of 20.4 ps and a clock slew of 30.4 ps at TT
against a limit of 60 ps. The flow builds the tree for a skew of 20 ps. The
layout rows of the bank take the bank's own tree as the midpoint of the
early and late clock tree tables of its timing view. Each SRAM is clocked
ahead of its pair's data gate, so the early table ends well before the
bank's earliest register, and these rows read low against flat timing,
which times every register. By flat timing the bank registers stand within
4.4 ps of the spine's mean at SS and within 9.1 ps at FF. The clock arrives
about 54 ps earlier at SS than in release 1.4 (426.2 ps in run 24).

The spare flip-flops are sinks of the tree like any register: their clock
pins were on the root net of their domain when the tree was built, so they
hang on ungated leaves among the registers near them.

4.3 Port budgets
----------------

A budget is the share of the period taken outside the block. It is counted
from the mean clock arrival at the block's registers (372.4 ps after the
``clk`` pin at SS in run 35), with a ``BUFx2_ASAP7_75t_R`` driver on each
input and a 4 fF load on each output. The minimum outside delay is 0 on
every top port in every sign-off mode. The chip clock tree must therefore
balance the neighbouring registers against that mean arrival and not
against the ``clk`` pin. Sign-off holds every port register within 5% of
the period of the mean, 41.65 ps at 833 ps and 45.45 ps at 909 ps for
``clk`` in ``func``, and run 35 found the worst 8.3 ps from it.

The fabric, descriptor and status budgets keep the shares of the period
that 455 ps and 360 ps are of 909 ps, so the constraints compute them as
455/909 and 360/909 of the grade's period, which gives 416.9 ps and
329.9 ps at 833 ps. The APB and scan budgets keep their 4 ns at both
grades. The budgets are listed below. Those marked as locked are the
specification's limits, which sign-off takes from each grade's locked
limits file, and the project's sign-off configurations add the rest.
``stat_irq`` keeps the budget of the ``stat_*`` outputs.

=================================  ======  ============  ============  ===========  ==============
ports                              clock   func, 833 ps  func, 909 ps  shift        locked in
=================================  ======  ============  ============  ===========  ==============
``fab_*``                          clk     416.9 ps      455 ps        as in func   func
``desc_*``, ``stat_*``             clk     329.9 ps      360 ps        as in func   func
``apb_*``                          pclk    4 ns          4 ns          4 ns         func
``presetn``                        pclk    4 ns          4 ns          4 ns         none
``scan_in``, ``scan_out`` 0 to 7   clk     329.9 ps      360 ps        4 ns         shift
``scan_in``, ``scan_out`` 8        pclk    4 ns          4 ns          4 ns         shift
``scan_en``, ``scan_mode``         clk     held at 0     held at 0     4 ns         shift
``rst_n``                          clk     833 ps        909 ps        as in func   none
                                           maximum       maximum
=================================  ======  ============  ============  ===========  ==============

``rst_n`` has no clocked budget. Its paths are bounded by one core period
of the grade, in ``shift`` as well, and it has no hold check.

The layout flow repairs hold with 20 ps in hand at the tree and at global
route, and while it does so the west inputs (``desc_valid``, ``desc_data``,
``stat_ready``) arrive 40 ps earlier. Their port nets cross a west bank to
the spine, and the wire estimates before routing read them slower than
extraction does.

4.4 Budgets inside the block
----------------------------

The bank's own constraints split each period between the bank and the
spine, counted from the mean clock arrival at the bank's registers. Every
bank port is registered inside the bank, so the bank's share is a port
register's setup or clock-to-output and its pin wire, which does not
shrink with the period, and the spine's side of every bank path takes the
rest. The settings and the reset come from one spine register each that
fans out to all four banks, and inside the bank each goes through its port
buffer straight to its port register, so they keep 250 ps inside and the
request and response buses 309 ps. The bank's budgets are listed below.

=============================  =========  ==============  ==============  ==========  ============
ports of ``zrop_bank``         inside     outside 833 ps  outside 909 ps  shift       min in, out
=============================  =========  ==============  ==============  ==========  ============
``req_*`` in, ``rsp_*`` out    309 ps     524 ps          600 ps          as in func  25 ps, 0
``cfg_*``, ``rst_n``           250 ps     583 ps          659 ps          as in func  25 ps
``scan_in``, ``scan_out``      309 ps     524 ps          600 ps          4 ns        25 ps, 0
``scan_en``                    --         held at 0       held at 0       4 ns        0
=============================  =========  ==============  ==============  ==========  ============

The minimum outside delay of 25 ps on the inputs stands for the
clock-to-output of the driving spine register at FF, about 34 ps, less the
9 ps by which a spine port register may lead the mean arrival, and the
outputs keep a minimum of 0. Flat timing of the top with the banks checks
the real paths, and it also measures the spine's side of the worst path
through each bank's inputs, settings and outputs against the outside budget
of the grade (``build/so_scripts/flat/833/flat_timing.log`` and
``build/so_scripts/flat/909/flat_timing.log``). The worst of run 45, the
release run of release 2.2, are listed below.

=========  ============================  ============================  ============================
bank       request inputs, ps            settings and reset, ps        response outputs, ps
=========  ============================  ============================  ============================
u_bank0    246.2, ``req_depth[22]``      340.0, ``rst_n``              278.5, ``rsp_depth[94]``
u_bank1    376.6, ``req_depth[114]``     435.3, ``rst_n``              283.1, ``rsp_depth[87]``
u_bank2    388.5, ``req_depth[113]``     443.7, ``cfg_src_format[1]``  141.8, ``rsp_stencil[21]``
u_bank3    434.1, ``req_stencil[21]``    534.2, ``cfg_dst_format[1]``  151.4, ``rsp_depth[64]``
budget     524 at 833 ps, 600 at 909 ps  583 at 833 ps, 659 at 909 ps  524 at 833 ps, 600 at 909 ps
=========  ============================  ============================  ============================

The spine's side takes the same time at both grades, and every one passed.
The tightest is the settings path into the south-east bank (``u_bank3``),
which keeps 48.8 ps of its 583 ps at 833 ps. The reset reaches the banks at
the far end of the spine's reset tree, so the top's final stage gives the
buffers on the worst path to each bank's ``rst_n`` their SLVT twins. Every
bus path keeps its cycle count at both grades, and the bank-latency check
of run 45 (``build/so_scripts/bank_latency.log``) found a read return in 5
cycles in every bank and both orientations.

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
                                      low, 5 ``pclk``    synchronized inside
                                      cycles high
                                      between resets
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
``apb_pready``                              0 as soon as ``presetn`` falls               raised by the second ``pclk`` edge,
                                                                                         so an access phase completes without
                                                                                         a wait state from the third edge
``stat_irq``                                0 from the second ``clk`` edge after         pulses as specified
                                            ``rst_n`` falls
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
has no status as lost. A ``presetn`` reset alone returns the RW registers to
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
do, and from release 2.0 on it is part of the RTL (section 1.6).
``stat_irq`` is still the output of the same register, on the same pin and
budget. A driver written for release 1.4 writes bit 3 as 0.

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
``clk``, ``pclk``         833 or 909 ps,      10 ns each          chains 0 to 7 on ``clk``, chain 8 on ``pclk``
                          and 10 ns
========================  ==================  ==================  =================================================

In ``func`` both test ports are held still at 0, and the constraints give
them no time outside the block. In ``shift`` only ``scan_mode`` is held.
``scan_en`` is timed against the 10 ns clocks with 4 ns outside, so its tree
reaches every scan flip-flop before the next edge, and capture paths are
timed at the shift clock. The scan shift simulation drives ``clk`` and
``pclk`` from one 10 ns clock. The banks' own scan inputs are tied to 0 in
the RTL and joined to the chains by the layout.

7.2 Chains
----------

The top has nine chains, and none mixes clocks. Each bank has four chains,
which the top links in pairs ahead of a spine segment. The flow reorders
each chain by clock leaf once the tree is built, and keeps its flip-flops
and its ends. The chains of release 2.0 are listed below with the
flip-flops and inversions that the scan shift simulation of run 35 traced
in the final netlists (``make scan-shift-top`` and ``make
scan-shift-bank``), where a walking one passed every chain.

=====  =====  ========================================  ==========  ==========  ======  ==========
chain  clock  path from ``scan_in`` to ``scan_out``     bank flops  spine       length  inversions
=====  =====  ========================================  ==========  ==========  ======  ==========
0      clk    chain 0 of u_bank0 and u_bank1, west      2 x 523     1,801       2,847   2,855
1      clk    chain 1 of u_bank0 and u_bank1, west      2 x 520     1,789       2,829   2,849
2      clk    chain 2 of u_bank0 and u_bank1, west      2 x 511     1,795       2,817   2,877
3      clk    chain 3 of u_bank0 and u_bank1, west      2 x 524     1,807       2,855   2,879
4      clk    chain 0 of u_bank2 and u_bank3, east      2 x 523     1,805       2,851   2,859
5      clk    chain 1 of u_bank2 and u_bank3, east      2 x 520     1,794       2,834   2,854
6      clk    chain 2 of u_bank2 and u_bank3, east      2 x 511     1,795       2,817   2,877
7      clk    chain 3 of u_bank2 and u_bank3, east      2 x 524     1,817       2,865   2,889
8      pclk   the ``pclk`` flip-flops of the spine      none        438         438     438
=====  =====  ========================================  ==========  ==========  ======  ==========

The spare flip-flops are scan cells of their domain's chains: the bank
chains hold 32 of them, and the spine's segments 138 on ``clk`` and 15 on
``pclk`` (chain 8). Each entered its chain after the nearest chain
flip-flop of its domain, and the tree's reorder walked it with its leaf.
The six flip-flops of the three reset synchronizers have no scan twin in
the kit and stay off the chains, which hold 14,841 of the spine's 14,847
flip-flops. No chain ends on a synchronizer's first stage or on a spare.
The kit's scan flip-flop has an inverted output only, so each stage
inverts the shifted bit, and so does each inverter that the layout placed
on a link between two stages. A chain with an odd count of inversions
returns its input inverted, which in release 2.0 makes chains 0, 1, 2, 3,
4, 6 and 7 inverting and chains 5 and 8 not. The lengths and inversions
move with every layout, so the test program must take them from the final
netlist of the layout that it tests. A test program made for release 1.4 or
1.5 does not fit the chains of release 2.0.

8 Hand-off views and results
============================

8.1 Views
---------

``make views`` writes the hand-off views of both levels from the routed
results to ``build/views/zrop_bank/`` and ``build/views/zrop/``, with a
``MANIFEST`` of the sums of the results and of the views. The views of
release 2.0 come from the layouts of ``build/zrop_bank`` and ``build/zrop``
and serve both grades, and the constraints alone are written for each grade
and mode. They are listed below.

==================  =====  =====================================  ===================================
view                level  file                                   state
==================  =====  =====================================  ===================================
GDS                 bank   ``zrop_bank.gds``                      written
abstract LEF        bank   ``zrop_bank.lef``                      written
Liberty SS, TT, FF  bank   ``zrop_bank_{ss,tt,ff}.lib``           written, estimate
netlist             bank   ``zrop_bank.v``                        written
SPEF                bank   ``zrop_bank_{ss,tt,ff}.spef``          written, one extraction, tt and ff
                                                                  linked to ss
SDC, 1.2 GHz        bank   ``zrop_bank_1200_{func,shift}.sdc``    written, stand-alone, 833 ps
SDC, 1.1 GHz        bank   ``zrop_bank_1100_{func,shift}.sdc``    written, stand-alone, 909 ps
spare list          bank   ``zrop_bank_spares.txt``               written
GDS                 top    ``zrop.gds``                           written
abstract LEF        top    ``zrop.lef``                           written
Liberty SS, TT, FF  top    ``zrop_{ss,tt,ff}.lib``                written, estimate
netlist             top    ``zrop.v``                             written
SPEF                top    ``zrop_{ss,ff}.spef``                  written, one extraction, ff linked
                                                                  to ss
SDC, 1.2 GHz        top    ``zrop_1200_{func,shift}.sdc``         written, stand-alone, 833 ps
SDC, 1.1 GHz        top    ``zrop_1100_{func,shift}.sdc``         written, stand-alone, 909 ps
spare list          top    ``zrop_spares.txt``                    written
==================  =====  =====================================  ===================================

The SPEF files of both levels are the extraction that the flow's final
timing and sign-off read, made from the DEF and the LEFs with the kit's via
resistances. The kit has one set of extraction rules, so each level has one
extraction for every corner. It stands in the SS file, and the other
corners' files are links to it. The bank's Liberty views are written in its
final stage on the router's own extraction, which has more capacitance, so
they stay a little slower than this SPEF would make them.

The spare lists give one line a spare cell: its module, clock domain, kind,
instance, cell, the lower left corner of its place in um in the level's own
coordinates, its orientation, its placement status and its role (section
1.5). The bank's list holds 240 cells in 16 modules and the top's 918 in
51, and every spare of release 2.0 reads ``unused``.

The GDS holds the SRAM macros as empty cells, and the netlists leave out
taps and fillers. The top's abstract has 837 signal pins on M2, M4 and M6
(west) and M3 and M5 (north), blocks M1 to M9 over the outline and the
notch on every routing layer, and blocks Pad over the notch alone. The
Liberty views of both levels are written one corner a session from the
constraints without driving cells. The top's Liberty views leave out the
max-delay and hold exceptions between ``clk`` and ``pclk``, which bound
crossings inside the block, and the five tied low bits of ``fab_wr_addr``
have no arc.

The stand-alone constraints resolve every port budget of the grade to a
delay from the clock edge at the port, and need no script of the sign-off
command. A -max delay takes the SS arrival of the reference register and a
-min delay its FF arrival, so the files hold for setup at SS and hold at FF
only. They keep the constraints' exceptions: the bound of one core period
between ``clk`` and ``pclk`` and from ``rst_n``, set with
``-ignore_clock_latency``, and the hold cuts. The top's fabric inputs, for
example, take their budget plus the reference register's late SS arrival
of 402.53 ps for setup, which gives 819.49 ps at 833 ps
(``zrop_1200_func.sdc``) and 857.53 ps at 909 ps (``zrop_1100_func.sdc``).
The bank's settings and reset inputs take their 583 ps or 659 ps plus its
reference register's 244.80 ps, which gives 827.80 ps at 833 ps and
903.80 ps at 909 ps.

``make views-check`` reads every view back in fresh sessions and times each
level at each grade from its netlist, SPEF and constraints, against the
flow's final timing of each level, taken one period, mode and corner a
session (``reports/6_final_signoff.txt``). It judges setup at SS and hold
at FF in ``func``. It passed on the views of run 35, whose results are
listed below (``build/views_check/summary.txt``, ps).

=========  =======  ============  =========  ====  ==========  ============================================
level      grade    check         read back  flow  difference  worst path read back
=========  =======  ============  =========  ====  ==========  ============================================
zrop_bank  both     setup, SS     +41.41     65.7  -24.29      ``convert_depth[119]`` into the output port
                                                               ``scan_out[3]``
zrop_bank  both     hold, FF      +12.15     12.2  -0.05       a scan link from a spare flip-flop into the
                                                               merge buffer
zrop       1.2 GHz  setup, SS     +12.99     8.4   +4.59       ``fab_wr_ready`` into the drain's ``fits``
                                                               register
zrop       1.1 GHz  setup, SS     +50.95     46.3  +4.65       the same path
zrop       both     hold, FF      +11.54     10.5  +1.04       removal of ``presetn`` at its synchronizer
=========  =======  ============  =========  ====  ==========  ============================================

The bank's worst setup read back is a path into an output port, which the
check reports and does not judge, because a resolved output delay loses the
clock common-path credit (section 9). Sign-off reads the same path at
+90.19 ps at 833 ps, and the flow's worst is a settings input
(``cfg_resolve[1]`` into ``resolve_mode[1]``). In ``shift`` the top's
files read +136.04 ps at 833 ps and +212.04 ps at 909 ps, from ``rst_n``
into the settings capture, against the flow's +74.2 ps and +112.2 ps from
``rst_n`` to ``fab_wr_valid`` (section 9). The check printed the summary
line below.

::

    views-check: PASS at grades 1200 and 1100, worst setup at SS and hold at FF in func positive and within 5.0 ps of the flow, paths into output ports aside

``make views-floorplan`` compares the outlines, the pins and their order,
the SRAM places and the bank placements in these views with a reference
extracted once from the views of release 1.3 (commit ``8a885d4``), and in
run 35 found them all unchanged: 371 pins of the bank and 839 of the top,
4 SRAMs, and the banks at R0, R0, MY and MY
(``build/views_check/release_floorplan.log``).

The flow's final extraction and timing are made as sign-off makes them,
with one session for each period, mode and corner, and both take the port
budgets' reference register by the same rule. In run 35 they agree within
0.1 ps at both levels and both grades: the flow reads +65.7 ps of setup at
SS and +12.2 ps of hold at FF on the bank, and +8.4 ps (833 ps) and
+46.3 ps (909 ps) of setup and +10.5 ps of hold on the top, as sign-off
does (section 8.2). The hand-off constraints resolve the same reference and
read the top's setup 4.6 ps higher and its hold 1.0 ps higher.

The committed constraints (``constraints/zrop_bank.sdc`` and
``constraints/zrop.sdc``) remain the sign-off's. Each serves both modes,
named by the environment variable ``SIGNOFF_MODE`` (``func`` or ``shift``),
and both grades, whose core period in ps the variable ``CORE_PERIOD`` names
(the files take 909 ps without it, and the project's make sets 833 ps).
Without ``SIGNOFF_MODE`` the file gives the setting of the layout flow,
with ``scan_en`` free and its setup check dropped, which is not a sign-off
mode. These files take the mean clock arrival from a script installed with
the sign-off command, and can be read only where that command is installed.

8.2 Sign-off figures
--------------------

The main figures of run 35 are listed below for both grades, for the bank
from its reports (``build/signoff/zrop_bank_1200/report.json`` at 833 ps
and ``build/signoff/zrop_bank/report.json`` at 909 ps), for the top from
its own (``build/signoff/zrop_1200/report.json`` and
``build/signoff/zrop/report.json``), and from flat timing of the top with
the four banks on the netlists and parasitics that sign-off wrote
(``build/so_scripts/flat/833/flat_timing.log`` and
``build/so_scripts/flat/909/flat_timing.log``).

=====================  =============================  =============================  =============================
figure                 zrop_bank                      zrop                           flat, both levels
=====================  =============================  =============================  =============================
setup, SS, func,       +65.7 ps, ``cfg_resolve[1]``   +8.4 ps, ``fab_wr_ready``      +11.1 ps, the same path as
833 ps                 into its port register         into the drain's ``fits``      the top's
                                                      register
setup, SS, func,       +65.7 ps, the same path        +46.3 ps, the same path        +49.0 ps, the same path
909 ps
setup, SS, shift,      +5,360.1 ps, ``scan_en``       +74.2 ps, ``rst_n`` to         +74.2 ps, the same path
833 ps                                                ``fab_wr_valid``
setup, SS, shift,      +5,360.1 ps, the same path     +112.2 ps, the same path       +112.2 ps, the same path
909 ps
hold, FF, both         +12.2 ps, a scan link from a   +10.5 ps, removal of           +10.5 ps, the same check
grades                 spare flip-flop into the       ``presetn`` at its
                       merge buffer                   synchronizer
flow's final           +65.7 ps setup at SS and       +8.4 ps (833 ps) and           none
timing                 +12.2 ps hold at FF, both      +46.3 ps (909 ps) setup at
                       grades                         SS, +10.5 ps hold at FF
power                  43.06 mW at 833 ps,            192.35 mW at 833 ps,           --
                       39.49 mW at 909 ps             176.50 mW at 909 ps
checks passed          28 at each grade, all that     28 at each grade, all that     func and shift at both
                       apply but ``record``           apply but ``levels`` and       grades
                                                      ``record``
=====================  =============================  =============================  =============================

The bank's worst setup path is a settings input, whose 250 ps inside the
bank do not change with the period, so the bank reads the same slack at
both grades. The top's worst path at both grades runs from ``fab_wr_ready``
into the drain's ``fits`` register, and keeps +8.4 ps at 833 ps. Release
1.5's worst path, from ``stat_ready`` into the interrupt register through
the spare gates, is now synthesized with the rest of the spine and is not
the worst at either grade.

The ``record`` check of run 35 had no figures of release 2.0 to compare
with, so it failed in every configuration, and the top's ``levels`` check,
which follows the bank's verdict, failed with it. Every project check passed.
Once run 35's figures were recorded, the release run (run 36) rebuilt the
same layouts and ended as below.

::

    SIGNOFF PASS zrop_bank_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zrop_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS

The figures of release 2.0 are listed below beside those of releases 1.4
and 1.5 (ps and mW). Release 1.5's bank is release 1.4's, and both earlier
releases were signed off at 909 ps only.

========================  ===========  ===========  ============  ============
figure                    release 1.4  release 1.5  2.0, 909 ps   2.0, 833 ps
                          (run 24)     (run 29)     (run 35)      (run 35)
========================  ===========  ===========  ============  ============
bank setup, SS            +39.9        +39.9        +65.7         +65.7
bank hold, FF             +11.1        +11.1        +12.2         +12.2
top setup, SS, func       +32.6        +23.2        +46.3         +8.4
top setup, SS, shift      +95.8        +95.8        +112.2        +74.2
top hold, FF              +11.9        +12.5        +10.5         +10.5
flat setup, SS, func      +35.5        +26.0        +49.0         +11.1
flat hold, FF             +11.1        +11.1        +10.5         +10.5
bank power                39.40        39.40        39.49         43.06
top power                 175.65       175.65       176.50        192.35
static drop, top          1.67%        1.67%        1.67%         1.82%
crossings                 1,508        1,513        1,513         1,513
========================  ===========  ===========  ============  ============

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
                                            judged (166,270 at the top and 14,055 at the bank in
                                            run 35, at both grades).
The kit has no antenna rules.               Antenna is not checked.
The kit has one set of extraction rules.    Every corner reads the same wire parasitics, so the
                                            corners differ in their cells alone.
Power rests on activity without delays      Glitch power is left out, and the power and drop figures
and on the assumed SRAM power.              are estimates.
Dynamic drop and power at SS and FF.        Not measured.
The hand-off constraints are resolved for   Hold at SS and setup at FF read the other corner's
setup at SS and hold at FF.                 arrival, and would need a file of their own.
Resolved output delays carry no clock       Paths into output ports read lower in the hand-off views
common-path credit.                         than in sign-off (+41.41 ps against +90.19 ps on the
                                            bank's path into ``scan_out[3]``).
The hand-off constraints resolve a port's   A port-to-port path bounded by
delay against the reference register's      ``set_max_delay -ignore_clock_latency`` (``rst_n`` to
clock arrival.                              the handshake outputs in ``shift``) reads about one clock
                                            insertion more slack from the hand-off file than in the
                                            flow, about 367 ps at SS, where the file's reference
                                            register arrives between 338.07 and 402.53 ps. Sign-off's
                                            figure (section 8.2) is the one to close on.
==========================================  ==========================================================
