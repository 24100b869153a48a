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

1.1 Outline
-----------

The block is a rectangle of 396 um by 198 um with a notch for the blend
unit cut from the middle of the south edge. Coordinates in these notes are
measured from the south-west corner of the rectangle. The outline is listed
below.

===========================  ==========================================
item                         value
===========================  ==========================================
bounding box                 396 x 198 um = 78,408 um2
notch                        99 x 39.6 um = 3,920 um2
notch position               x = 148.5 to 247.5 um, y = 0 to 39.6 um
block area less the notch    74,488 um2
===========================  ==========================================

The notch is kept free of cells, wires and power grid on all layers by a
placement blockage and an obstruction on each routing layer. It belongs to
the blend unit from M1 up.

1.2 Banks and spine
-------------------

The banks stand as two pairs against the west and east edges, and the spine
fills the space between them. The eastern pair is mirrored about the
vertical axis, which turns the pins of all four banks toward the spine.
The notch lies inside the spine, and the southern banks reach the spine
above it. The bank positions follow from the bank outline of width W and
height H as listed below.

=========  ========  ===========  ===============================
instance   corner    orientation  lower left (um)
=========  ========  ===========  ===============================
u_bank0    NW        R0           (2, 104)
u_bank1    SW        R0           (2, 94 - H)
u_bank2    NE        MY           (394 - W, 104)
u_bank3    SE        MY           (394 - W, 94 - H)
=========  ========  ===========  ===============================

Each pair has a channel of 10 um between its banks. Rows are cut 5 um
around each bank, and this halo fills the channels, which carry wires only.
The spine runs from x = W + 7 um to x = 389 - W um. The banks are set on
the placement grid, which moves them by up to a few tens of nm from these
values.

The present top database (``build/zrop/3_place.odb``) was placed with a
bank abstract of 121.932 um by 92.070 um. Its banks stand at y = 1.968 and
104.016 um, its channels are 9.978 um wide, and its spine runs from
x = 128.932 to 267.068 um. The bank floorplan of the current revision is
126.468 um by 92.070 um, which narrows the spine to x = 133.468 to
262.532 um when the top is placed again.

1.3 Layers
----------

The use of each layer over the block is listed below.

=====  =================================  ===================================
layer  over the spine                     over the banks
=====  =================================  ===================================
M1     rails                              bank
M2     signals, rails                     bank
M3     signals                            bank
M4     signals                            bank, SRAM and bank pins
M5     signals, straps                    bank
M6     signals, straps                    bank, bank supply pins
M7     signals, straps                    signals of the top, straps
M8     power mesh (east-west)             power mesh (east-west)
M9     power mesh (north-south)           power mesh (north-south)
=====  =================================  ===================================

Signals of the top are routed on M2 to M7. The bank abstracts block M1 to
M6 over each bank, and wires of the top cross the banks on M7 alone.

1.4 Routing over the block and halo
-----------------------------------

No chip-level wire may be routed over the block below M8, because the block
uses M1 to M7 for signals and straps over the whole outline. M8 and M9 hold
the power mesh over the block less the notch, and no tracks are kept free in
its gaps for chip signals. Chip wires therefore pass around the block. The
notch is outside the block on all layers.

The block keeps no margin inside its outline. The rows with their endcaps
reach the outline and the notch edges, and the pins stand at the outline.
The halo around the block, along the notch edges as well, is left to the
chip floorplan. It must at least meet the spacing rules of the kit between
the edge shapes of the block and the cells and wires of its neighbours.

2 Pins
======

All pins lie on the north and west edges. No pin lies on the east or south
edge or on the edges of the notch. The pins are listed below by edge.

================  ==================================  =====  ==========  ============================
edge              ports                               pins   layers      position
================  ==================================  =====  ==========  ============================
north, centre     ``clk``, ``rst_n``                  2      M5          ``clk`` on the M5 track
                                                                         nearest x = 198 um,
                                                                         ``rst_n`` 0.5 um east
north, west half  ``fab_rreq_*``, ``fab_rdat_*``      306    M3, M5      x = W + 8 to 197 um
north, east half  ``fab_wr_*``                        298    M3, M5      x = 199.5 to 388 - W um
west              ``desc_*`` (98), ``stat_*`` (30),   231    M2, M4, M6  y = 94.5 to 103.5 um
                  ``apb_*``, ``pclk`` and
                  ``presetn`` (83), ``scan_*`` (20)
================  ==================================  =====  ==========  ============================

The north pins are spread evenly over the stretch of the edge above the
spine, on M3 and M5 in turn, with 1 um kept clear at the ends and around the
clock pin. ``clk`` stays at the middle of the edge whatever the bank width.
The west pins sit at the mouth of the channel between the western banks,
0.5 um clear of both, on every second track of M2, M4 and M6. Their wires
run along the channel into the spine. Each interface keeps its bits
together, and from south to north the order is ``stat_``, ``desc_``,
``apb_``, ``presetn``, ``pclk`` and ``scan_``.

Each pin is 0.24 um deep from the edge and as wide as a minimum wire on its
layer (0.018 um on M2 and M3, 0.024 um on M4 and M5, 0.032 um on M6).
The budgets of section 3.2 assume a small driver and load at each pin,
and the chip wire should be buffered close to the block.

The pin list with coordinates belongs in the abstract of the top, which the
Makefile does not yet write (section 6). Until it does, the coordinates are
read from the DEF of the top placement (``build/zrop/3_place.def``). The
floorplan places the pins by rule. The west band and the clock pins are
fixed by the outline, while the north spread moves with the bank width.

3 Clocks and resets
===================

3.1 Clocks
----------

The clocks are listed below. Each clock is named in the constraints after
its port.

=======  ============  ======  =======  =====================================
clock    pin           func    shift    relation
=======  ============  ======  =======  =====================================
clk      north centre  909 ps  10 ns    core clock
pclk     west          10 ns   10 ns    APB clock, asynchronous to ``clk``
=======  ============  ======  =======  =====================================

``clk`` enters at the north pin and is carried down the spine by a trunk,
with one branch to the clock pin of each bank. All paths between ``clk`` and
``pclk`` cross through synchronized handshakes inside the block, and ``pclk``
may come from any source with no phase relation to ``clk``.

3.2 Port budgets
----------------

A budget is the share of the period taken outside the block. It is counted
from the mean clock arrival at the port registers of the block, with a
``BUFx2_ASAP7_75t_R`` driver on each input and a 4 fF load on each output.
The minimum outside delay is 0 on all ports. The chip clock tree must
therefore balance the neighbouring registers against that mean arrival and
not against the ``clk`` pin. The budgets are listed below. Those set by the
specification are locked limits.

=================================  ======  ==========  ==========  ===============
ports                              clock   func        shift       set by
=================================  ======  ==========  ==========  ===============
``fab_*``                          clk     455 ps      455 ps      specification
``desc_*``, ``stat_*``             clk     360 ps      360 ps      specification
``apb_*``                          pclk    4 ns        4 ns        specification
``presetn``                        pclk    4 ns        4 ns        project
``scan_in``, ``scan_out`` 0 to 7   clk     360 ps      4 ns        specification
                                                                   in shift
``scan_in``, ``scan_out`` 8        pclk    4 ns        4 ns        specification
                                                                   in shift
``scan_en``, ``scan_mode``         clk     held at 0   4 ns        specification
                                                                   in shift
``rst_n``                          clk     909 ps      909 ps      project
                                           maximum     maximum
=================================  ======  ==========  ==========  ===============

``rst_n`` has no clocked budget. Its paths are bounded by one core period,
and it has no hold check.

3.3 Resets
----------

Both resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer in the domain that it resets. The resets
are listed below.

=========  ======  =========================================================
reset      domain  driven by
=========  ======  =========================================================
rst_n      clk     any source, because its release is synchronized inside
presetn    pclk    the APB system, released with ``pclk`` (timed as an
                   APB input)
=========  ======  =========================================================

The minimum length of each reset is given in the Abaft-ZROP interface
specification, section 7. The handshake outputs (``desc_ready``,
``fab_rreq_valid``, ``fab_rdat_ready``, ``fab_wr_valid``, ``stat_valid`` and
``apb_pready``) fall as soon as the reset of their domain is asserted,
without waiting for a clock edge, and no transfer completes while it is
held. A valid output can thus fall before it has been taken, and the
fabric, the descriptor source and the APB bridge must accept that during a
reset. A ``clk`` reset alone drops the copies in flight without status. The
descriptor source must then treat each descriptor that has no status as
lost.

3.4 Rules for the fabric and the descriptor source
--------------------------------------------------

The fabric port that serves the engine must be reset by ``rst_n`` as well,
so that no read data requested before a ``clk`` reset is delivered after
it. Beats still owed at the reset would otherwise be decoded as the first
tiles after it, and all later tiles would be shifted without an error
(the Abaft-ZROP design review, finding R4).

The fabric must keep the ordering of the interface specification,
section 5.2. Read data returns in request order, and an accepted write
beat must be seen by any read of its address requested after the
acceptance. The engine sends the status of a copy only after its last write
beat has been accepted, and relies on this ordering when a later copy reads
the same tile.

The descriptor source must keep the ordering rule for one tile of the
interface specification, section 4.2. The status of a copy is received
before a later descriptor for the same tile index is presented, and that
descriptor gives the encodings that the tile holds at that time.

4 Power
=======

The block has one supply domain with the nets ``VDD`` and ``VSS``. Both
levels use rails on M1 and M2 and straps on M5 and M6. The top joins the M6
supply pins of the banks from M7 and carries a mesh on M8 and M9 over the
block less the notch. The mesh is listed below.

=====  ===========  =========  ===============  ===============================
layer  direction    width um   pitch per net    strap centres
=====  ===========  =========  ===============  ===============================
M8     east-west    1.6        10 um            VSS at y = 2.5 + 10k um,
                                                VDD at y = 7.5 + 10k um
M9     north-south  1.6        10 um            VSS at x = 2.5 + 10k um,
                                                VDD at x = 7.5 + 10k um
=====  ===========  =========  ===============  ===============================

The supplies enter on M9 at feed points 50 um apart in both directions.
VDD points lie at (25 + 50i, 25 + 50j) um and VSS points half a pitch away
at (50 + 50i, 50 + 50j) um, each moved onto the nearest M9 strap of its net.
The two VDD points that would fall in the notch are replaced by points on
the straps just north of its corners, at (147.5, 47.7) and (247.5, 47.7) um
in the present grid. That makes 32 VDD and 21 VSS points. The power grid
stage writes them to ``build/zrop/reports/feed_points.toml``, and the
sign-off configuration of the top takes them as the sources of the IR
analysis. The chip grid must supply each feed point, and the drop in the
chip grid up to the points lies outside the budget of the block.

The static IR drop limit is 3% per rail, counted from the feed points. It
is split as 1% inside the bank and 2% at the top, because the drops of
the two levels add. The analysis assumes the SRAM power listed below.

=====================  ======  ===========  =========
macro                  count   per macro    total
=====================  ======  ===========  =========
``fakeram_256x128``    8       8 mW         64 mW
``fakeram7_256x32``    8       3 mW         24 mW
=====================  ======  ===========  =========

No IR analysis and no power estimate of the standard cells has been run on
either level yet.

5 Test
======

5.1 Scan control
----------------

The block has full scan at both levels, and its test ports lie on the west
edge. The test settings are listed below.

=============  =====  =====
port           func   shift
=============  =====  =====
``scan_mode``  0      1
``scan_en``    0      1
=============  =====  =====

In shift both ``clk`` and ``pclk`` run at 10 ns. ``scan_mode`` bypasses the
reset synchronizers and hands ``rst_n`` and ``presetn`` to the registers
directly, where the tester controls them. The clock gates take ``scan_en``
as their test enable. In func both ports are held still at 0.

5.2 Chains
----------

The top has nine chains, and none mixes clocks. Each bank has four chains,
which the top links in pairs. The chains are listed below with their
lengths in the present layout. A length is the sum of the spine segment
stitched in the present top placement and the two bank chains of the routed
bank.

======  =====  ======================================================  ============
chain   clock  path from ``scan_in`` to ``scan_out``                   flip-flops
======  =====  ======================================================  ============
0       clk    chain 0 of ``u_bank0`` and of ``u_bank1``, west spine   3,269
1       clk    chain 1 of ``u_bank0`` and of ``u_bank1``, west spine   3,269
2       clk    chain 2 of ``u_bank0`` and of ``u_bank1``, west spine   3,269
3       clk    chain 3 of ``u_bank0`` and of ``u_bank1``, west spine   3,272
4       clk    chain 0 of ``u_bank2`` and of ``u_bank3``, east spine   3,269
5       clk    chain 1 of ``u_bank2`` and of ``u_bank3``, east spine   3,270
6       clk    chain 2 of ``u_bank2`` and of ``u_bank3``, east spine   3,269
7       clk    chain 3 of ``u_bank2`` and of ``u_bank3``, east spine   3,272
8       pclk   the ``pclk`` flip-flops of the spine                    419
======  =====  ======================================================  ============

The bank chains hold 761, 761, 761 and 762 flip-flops, and the spine
segments 1,747 or 1,748. The four flip-flops of the two reset synchronizers
have no scan twin in the kit and stay off the chains.

The scan flip-flop of the kit (``SDFH``) has an inverted output only. Each
stage therefore inverts the shifted bit, and inverters on the links between
stages add more. Whether a chain inverts as a whole follows from the parity
of its inversions, which must be read from the final netlist. In the routed
bank the four chains count 761, 765, 765 and 768 inversions, which makes
bank chains 0 to 2 inverting and chain 3 not. The scan shift simulation of
the project traces each chain of a netlist and reports its length and
inversion count. It has not yet been run on the present top placement.

6 Hand-off views
================

The views of the bank are built by ``make bank-final`` from the routed
bank. The flow of the top ends at detailed placement (``make top-place``),
and apart from its constraints the top has no view with a make target yet.
The views are listed below.

======================  =====  ===================================================  ==================
view                    level  path                                                 state
======================  =====  ===================================================  ==================
GDS                     bank   ``build/zrop_bank/6_final.gds``                      written
abstract LEF            bank   ``build/zrop_bank/views/zrop_bank.lef``              written
Liberty SS, TT, FF      bank   ``build/zrop_bank/views/zrop_bank_{ss,tt,ff}.lib``   written, estimate
netlist                 bank   ``build/zrop_bank/6_final.v``                        written
SPEF                    bank   ``build/zrop_bank/6_final.spef``                     written
SDC, all modes          bank   ``constraints/zrop_bank.sdc``                        committed
SDC, all modes          top    ``constraints/zrop.sdc``                             committed
netlist                 top    ``build/zrop/1_synth.v`` (synthesis only)            no routed netlist
GDS, LEF, Liberty,      top    none                                                 no make target
SPEF
======================  =====  ===================================================  ==================

The kit ships no layout of the SRAM macros, and they stay empty cells in the
GDS. The Liberty views of the bank rest on the typical-only SRAM views, and
their timing is an estimate. The final stage writes the netlist without taps
and fillers. The three corners share one set of extraction rules, and the
SPEF of each corner in ``build/zrop_bank/views/`` equals the final one. The
timing views read a copy of the bank constraints without their driving
cells (``build/zrop_bank/views/zrop_bank_views.sdc``).

Each SDC serves both modes. The mode is named by the environment variable
``SIGNOFF_MODE`` (``func`` or ``shift``). Without it the file gives the
setting of the layout flow, with ``scan_en`` free and its setup check
dropped, which is not a sign-off mode. The SDC takes the mean clock arrival
from a script installed with the sign-off command, and it can be read only
where that command is installed.

The top does not yet read the routed bank. Its placement reads an abstract
and timing views written from the placed bank (``make top-bank-views``,
``build/zrop/bank/``). The present figures of both levels are listed below.
All of them rest on the typical-only SRAM views and are estimates.

=====  ======================  =================================  ===============================
level  stage                   figure                             report
=====  ======================  =================================  ===============================
bank   final                   setup slack 22.9 ps at SS,         ``reports/6_final_corners.txt``
                               hold slack 10.8 ps at FF
top    detailed placement      setup slack -2.2 ps at SS, ideal   ``reports/3_place_timing.txt``
                               clocks, from ``fab_wr_ready``
=====  ======================  =================================  ===============================

The block is not signed off. The clock tree, routing, IR analysis and flat
timing of the top across both levels have not been run.
