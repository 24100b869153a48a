=====================================
Abaft-ZROP interface specification
=====================================

.. contents::
   :depth: 2

1 Function
==========

Abaft-ZROP copies depth-stencil tiles of one render backend between surface
layouts. Each copy reads a source tile from the fabric, converts its depth
format, optionally resolves each pixel to one sample, moves stencil between
interleaved and separate planes, re-encodes the tile and writes it back. A
copy may cover part of a tile under a pixel mask, in which case the rest of
the destination tile is read first and kept (the fill).

The core runs on ``clk`` at 1.1 GHz (period 909 ps), or at 1.2 GHz (833 ps)
in the faster speed grade, which release 2.0 adds on the same design. Every
latency and rate in this specification is given in ``clk`` cycles and holds
at both grades. The APB registers run on ``pclk`` (100 MHz), asynchronous
to ``clk``. All data ports are valid/ready
channels: a transfer takes place on a rising ``clk`` edge where both valid
and ready are 1. A valid output is held with its payload until it is taken.

2 Tiles and surfaces
====================

2.1 Pixel order
---------------

A tile holds 8x8 pixels of four samples each. Pixel (x, y) has the storage
index ``p = 4 * (4 * (y div 2) + (x div 2)) + 2 * (y mod 2) + (x mod 2)``, so
that the four pixels of each 2x2 quad are consecutive. Pixel ``p`` is held by
bank ``p mod 4`` as its bank pixel ``q = p div 4``. Bit ``p`` of a pixel mask
and sample ``s`` of pixel ``p`` use the same index throughout.

2.2 Surface formats
-------------------

The formats are listed below with the 32-bit sample each stores.

======  =======================================  ===========================
code    format                                   stencil
======  =======================================  ===========================
0       X8D24: unorm in bits 23:0, 31:24 zero     separate S8 surface or none
1       D24S8: unorm in bits 23:0                 bits 31:24 of each sample
2       D32F: IEEE single                         separate S8 surface or none
3       S8: no depth                              four sample planes
======  =======================================  ===========================

A destination is resolved (one sample a pixel) when the resolve mode is not
0. A source always holds four samples.

2.3 Tile encodings
------------------

Beat ``b`` of a tile lies at byte address ``tile_address + 32 b``, wrapping
at 40 bits, so a read request may cross 2\ :sup:`40` and continue from
address 0. Byte ``i`` of a beat is ``data[8i+7:8i]``, and multi-byte values
are little-endian. ``n`` is the number of samples in a tile (256, or 64 when resolved), and
sample ``i`` is sample ``i mod 4`` of pixel ``i div 4`` (pixel ``i`` when
resolved).

The encodings are listed below.

========  ====  =====================================================  ===============
encoding  code  layout                                                 beats (resolved)
========  ====  =====================================================  ===============
raw       0     sample ``i`` at bytes ``4i`` to ``4i+3``                32 (8)
delta8    1     base at bytes 0 to 3 of beat 0, rest of beat 0 zero;   9 (3)
                the 8-bit delta of sample ``i`` at byte ``32 + i``
delta16   2     as delta8, with 16-bit deltas at bytes ``32 + 2i``     17 (5)
========  ====  =====================================================  ===============

Code 3 is reserved. A compressed sample is ``base + delta`` as a 32-bit sum.
The base is the smallest sample of the tile, compared as an unsigned 32-bit
word.

A decoder ignores bytes 4 to 31 of beat 0 of a delta tile, and bits 31:24 of
an X8D24 sample.

An S8 tile holds the byte of sample ``k`` of pixel ``p`` at byte
``64 k + p`` (8 beats). A resolved S8 tile holds the byte of pixel ``p`` at
byte ``p`` (2 beats). Stencil tiles are always raw.

2.4 Encoder choice
------------------

Only X8D24 and D32F destinations whose format register allows compression
are compressed. For those the encoder takes the tile's smallest and largest
sample as unsigned words, and writes delta8 when the difference is below
256, delta16 when it is below 65,536, and raw otherwise. A D32F tile with any
sample whose sign bit is set is written raw. D24S8 destinations are raw.

2.5 Addresses
-------------

A surface has a 40-bit byte base (32-byte aligned) and a pitch in tiles
(12 bits). The 24-bit tile index holds the tile column in bits 11:0 and the
row in bits 23:12. Its tile address is ``base + (row * pitch + column) *
size``, where ``size`` is 1,024 bytes for a depth tile, 256 for a resolved
depth tile, 256 for an S8 tile and 64 for a resolved S8 tile. The encoding
of a tile changes only the number of beats written from that address. The
sum wraps at 40 bits.

3 Conversion and resolve
========================

A source sample is converted into the destination format before the resolve.

============  ============  ==============================================================
source        destination   rule
============  ============  ==============================================================
unorm24       unorm24       unchanged
D32F          D32F          unchanged, every bit pattern kept
unorm24       D32F          ``u / (2^24 - 1)``, rounded to nearest even
D32F          unorm24       clamped to [0, 1], then ``f * (2^24 - 1)`` rounded to nearest even
============  ============  ==============================================================

In the clamp a NaN, a negative value (-0.0 included) and a denormal give 0,
and a value above 1.0 (+infinity included) gives 0xFFFFFF. A unorm 0 gives
+0.0 and 0xFFFFFF gives 1.0 exactly.

The resolve modes are listed below. Min and max compare D32F values in the
total order of IEEE 754 (negative NaN lowest, then -infinity, negative
numbers, -0.0, +0.0, positive numbers, +infinity, positive NaN), and unorm
values as unsigned numbers. The stencil of a resolved pixel is the stencil of
its sample 0.

=====  =============================  ========================
code   mode                           result
=====  =============================  ========================
0      none                           four samples
1      min                            smallest of four samples
2      max                            largest of four samples
3      sample zero                    sample 0
=====  =============================  ========================

Stencil is copied unchanged between an interleaved D24S8 source or
destination and a separate S8 surface. An X8D24 or D32F surface without a
separate stencil surface has no stencil plane.

4 Copy descriptor and status
============================

4.1 Descriptor
--------------

A descriptor is accepted on ``desc_valid`` and ``desc_ready``. Its fields are
listed below.

=========  ===============  ================================================================
bits       field            meaning
=========  ===============  ================================================================
63:0       mask             pixel ``p`` is copied when bit ``p`` is 1
87:64      tile             tile index, the same in both surfaces
89:88      src_encoding     encoding of the source depth tile
91:90      dst_encoding     current encoding of the destination depth tile (for the fill)
92         copy_depth       the depth plane is copied
93         copy_stencil     the stencil plane is copied
95:94      reserved         must be 0
=========  ===============  ================================================================

A plane is copied only when both surfaces have it. In an S8 copy
``copy_stencil`` selects the stencil and ``copy_depth`` is ignored, and the
encoding fields are checked only for code 3. Every byte of the
destination tile that is not copied keeps its value: the engine reads the
destination tile as the fill whenever the mask is not all ones, or a plane
that the destination has is not copied. A copy whose mask is zero and that
copies no plane still rewrites the tile, which may change its encoding.

The descriptor is completed with an error, and moves no data, when the
formats mix S8 with a depth format, an S8 copy has a resolve mode other than
0, or a reserved bit or encoding code 3 is set.

4.2 Ordering rule for one tile
------------------------------

The user must receive the status of a copy before it presents a later
descriptor for the same tile index, and always describes the tile by its
encodings at that time. The engine takes every descriptor's encodings as
given. If the rule is broken, the engine still holds the later descriptor
until the earlier copy's last write beat has been accepted, so that the two
copies never overlap in the banks, but the data of the later copy is then
undefined when its encodings are stale.

4.3 Status
----------

One status is sent for each descriptor, in descriptor order, on
``stat_valid`` and ``stat_ready``. It is sent only after the copy's last
write beat has been accepted by the fabric. The engine keeps at most 36
tile records, rejected descriptors included, and a record leaves when its
status enters the status register. A copy also takes one of the 32 slots
and keeps it until the same moment, so copies hold at most 32 records and
only rejected descriptors use the other four. Descriptors leave the
four-entry descriptor queue in order, so a copy that waits for a slot also
holds back the rejected descriptors behind it, and none leaves while 36
records are kept. With ``stat_ready`` held low the engine accepts 37
copies (32 records, one status waiting and four queued) before
``desc_ready`` falls, and up to 41 descriptors when rejected descriptors
hold the four records that copies cannot.

===============  ======  =====================================================
port             width   meaning
===============  ======  =====================================================
stat_tile        24      tile index of the copy
stat_encoding    2       encoding now held by the destination depth tile
stat_error       1       the descriptor was rejected and no data moved
===============  ======  =====================================================

A rejected descriptor reports its own ``dst_encoding``, S8 included, since
the tile is left as it was. An S8 copy reports raw (0). A destination
stencil tile is written back with every depth copy to a surface that has
one, unchanged where its plane is not copied.

``stat_irq`` is high for one ``clk`` cycle when the engine becomes idle
(descriptor queue empty, no copy in flight, all status sent) after it has
sent at least one status since it was last idle, provided
``CTRL.irq_enable`` is 1 in the ``clk`` domain. This idle pulse is in cycle
t+3 when the status transfer in cycle t leaves the engine idle.
``TILES_DONE`` counts the status transfers with ``stat_error`` 0 and
``TILES_ERROR`` those with ``stat_error`` 1. Both counters wrap at 2\ :sup:`32`.

From release 1.3 on, ``stat_irq`` also signals rejected descriptors, because
under a steady stream of descriptors the engine never becomes idle. While
``CTRL.error_irq_enable`` is 1 in the ``clk`` domain, ``stat_irq`` is high in
the ``clk`` cycle after each status transfer with ``stat_error`` 1. In
each cycle ``stat_irq`` is the OR of the idle pulse and the error pulse, so
error statuses on consecutive cycles keep it high for as many cycles, two
pulses due in one cycle give one high cycle, and pulses in adjacent cycles
merge into one longer one. No status is sent in the two cycles after the
engine becomes idle, so the two pulses never fall in one cycle from the
ports. When the last status before idle is an error, its error pulse comes
in the cycle after it and the idle pulse two cycles later, as two pulses. On every rising edge of ``stat_irq`` software
therefore reads ``STATUS.busy`` and ``TILES_ERROR``. A read that starts six
``pclk`` cycles plus four ``clk`` cycles or more after a pulse sees its
error counted (6). The outcomes are listed below, for a status transfer in
cycle t.

=========================  =========================  ===============================
status in cycle t          error_irq_enable (clk)     ``stat_irq`` in cycle t+1
=========================  =========================  ===============================
``stat_error`` 1           1                          1
``stat_error`` 1           0                          idle interrupt alone
``stat_error`` 0           either                     idle interrupt alone
no transfer                either                     idle interrupt alone
=========================  =========================  ===============================

``stat_irq`` stays a register output. With ``CTRL.error_irq_enable`` at 0,
and from release 1.5 on ``CTRL.irq_stretch`` at 0 as well, every functional
port and register behaves as in release 1.2. Release 1.2 ignored writes to
bit 2 of ``CTRL``, so a driver written for it must write that bit as 0. The
three added registers lengthen two scan chains (5.1).

From release 1.5 on, ``CTRL.irq_stretch`` lengthens each pulse of
``stat_irq`` by one cycle, so that an interrupt collector that samples
``stat_irq`` at half the rate of ``clk`` cannot miss a pulse. The pulse value
of a cycle is the value that the rules above give ``stat_irq`` in that cycle,
which is ``stat_irq`` as release 1.4 drives it. While ``CTRL.irq_stretch`` is
1 in the ``clk`` domain in cycle t, ``stat_irq`` in cycle t+1 is the OR of the
pulse values of cycles t+1 and t. The bit is taken in cycle t, the cycle of
the pulse being stretched, and the ``clk`` edge that ends cycle t sets
``stat_irq`` for cycle t+1, so a write of the bit takes effect by the edge
count of 6 for that edge. The outcomes are listed below.

==========================  =====================  =====================  =========================
irq_stretch (clk) in t      pulse value in t       pulse value in t+1     ``stat_irq`` in cycle t+1
==========================  =====================  =====================  =========================
either                      either                 1                      1
0                           either                 0                      0
1                           0                      0                      0
1                           1                      0                      1
==========================  =====================  =====================  =========================

A pulse whose last cycle has the bit at 1 in the ``clk`` domain is then at
least two cycles long, and an isolated pulse of one cycle becomes two. A
pulse whose last cycle has the bit at 0, as when a write clears the bit so
that it takes effect on the edge that ends the pulse, is not lengthened. Pulses that touch (in adjacent cycles) merge as before,
and pulses one cycle apart now merge too, since the stretch fills the low
cycle between them. Pulses with two or more low cycles between them stay
apart, with one low cycle less between them. The cases named above become
the pulses listed below, with every error status sent while
``CTRL.error_irq_enable`` and ``CTRL.irq_stretch`` are 1 in the ``clk``
domain and the idle pulse enabled.

=======================================  ======================  =================================
case                                     pulse values            ``stat_irq`` with the stretch
=======================================  ======================  =================================
one error status in cycle t              t+1                     t+1 and t+2, one pulse
n error statuses in cycles t to t+n-1    t+1 to t+n              t+1 to t+n+1, n+1 cycles
error statuses in cycles t and t+2       t+1 and t+3             t+1 to t+4, one pulse
last status before idle an error, in t   t+1 (error) and t+3     t+1 to t+4, one pulse
                                         (idle)
idle pulse with no error pulse near it   one cycle c             c and c+1, one pulse
=======================================  ======================  =================================

A merged pulse has one rising edge for several errors, or for errors and an
idle, so software learns of them from the counters and not by counting
edges. On every rising edge of ``stat_irq`` it reads ``STATUS.busy``,
``TILES_ERROR`` and ``TILES_DONE``, and compares each counter with the value
of its previous read. The differences are the errors and the completed
copies since that read, and ``STATUS.busy`` at 0 shows that the engine has
gone idle. Each pulse value comes after the status that it signals, and the
snapshots are at most six ``pclk`` cycles plus four ``clk`` cycles old (6),
so reads that start that long or longer after the last high cycle of a pulse
see every status counted that the pulse signals, and ``STATUS.busy`` at 0
when the pulse holds the idle pulse. No error and no idle is then lost when
pulses merge.

With ``CTRL.irq_stretch`` at 0 every port and register behaves exactly as in
release 1.4. Release 1.4 ignored writes to bit 3 of ``CTRL``, so a driver
written for it must write that bit as 0.

5 Ports
=======

5.1 Top level
-------------

The ports of ``zrop`` are listed below with the edge on which they lie.

==================  =====  =====  ===========================================  ======
port                dir    width  function                                     edge
==================  =====  =====  ===========================================  ======
clk                 in     1      core clock                                   north
rst_n               in     1      core reset, active low                       north
fab_rreq_valid      out    1      read request valid                           north
fab_rreq_ready      in     1      read request ready                           north
fab_rreq_addr       out    40     byte address of the first beat               north
fab_rreq_beats      out    6      beats to read, 1 to 32                       north
fab_rdat_valid      in     1      read data valid                              north
fab_rdat_ready      out    1      read data ready                              north
fab_rdat_data       in     256    read data beat                               north
fab_wr_valid        out    1      write beat valid                             north
fab_wr_ready        in     1      write beat ready                             north
fab_wr_addr         out    40     byte address of the beat                     north
fab_wr_data         out    256    write data beat                              north
desc_valid          in     1      descriptor valid                             west
desc_ready          out    1      descriptor ready                             west
desc_data           in     96     descriptor                                   west
stat_valid          out    1      status valid                                 west
stat_ready          in     1      status ready                                 west
stat_tile           out    24     status tile index                            west
stat_encoding       out    2      status encoding                              west
stat_error          out    1      status error                                 west
stat_irq            out    1      idle and error interrupt                     west
pclk                in     1      APB clock                                    west
presetn             in     1      APB reset, active low                        west
apb_psel            in     1      APB select                                   west
apb_penable         in     1      APB enable                                   west
apb_pwrite          in     1      APB write                                    west
apb_paddr           in     12     APB byte address                             west
apb_pwdata          in     32     APB write data                               west
apb_prdata          out    32     APB read data                                west
apb_pready          out    1      APB ready                                    west
apb_pslverr         out    1      APB error                                    west
scan_en             in     1      scan shift enable                            west
scan_mode           in     1      scan test mode                               west
scan_in             in     9      scan chain inputs                            west
scan_out            out    9      scan chain outputs                           west
==================  =====  =====  ===========================================  ======

5.2 Fabric
----------

The fabric returns the beats of each read request in request order on the
read data channel, and read requests are answered in the order they were
accepted. The engine may issue several read requests before their data
returns. It holds the full tile rate (one delta8 tile every 16 cycles, one
S8 tile every 8) while the fabric returns the first beat of a read at most
12 cycles after the request is accepted. A longer latency slows S8 copies
first, since the four-entry descriptor queue then bounds the reads in
flight. Each write beat carries its own address. The fabric must return the
data of an accepted write beat to every read of that address that is
requested after the beat was accepted. ``rst_n`` also resets the fabric port
that serves the engine, so no read data requested before a ``clk`` reset is
delivered after it.

6 APB registers
===============

The registers are 32 bits wide at word addresses. The second ``pclk`` edge
after ``presetn`` has been released raises ``apb_pready``, once the reset's
synchronizer has let the release through. An access phase at that edge takes
one wait state, and every access phase from the third edge on completes
without one. ``apb_pslverr`` is 1 for an address that is not listed.
Reserved bits read 0 and ignore writes.

The register map is listed below.

=======  ====================  ====  ======================================================
offset   name                  type  fields
=======  ====================  ====  ======================================================
0x000    CTRL                  RW    0 start (write 1, reads 0), 1 irq_enable, 2 error_irq_enable,
                                     3 irq_stretch
0x004    STATUS                RO    0 busy, 1 capture pending, 2 settings captured
0x008    TILES_DONE            RO    copies completed since the ``clk`` reset
0x00C    TILES_ERROR           RO    copies completed with an error
0x010    SRC_FORMAT            RW    1:0 format, 2 separate stencil surface
0x014    SRC_BASE_LO           RW    31:5 depth base bits 31:5
0x018    SRC_BASE_HI           RW    7:0 depth base bits 39:32
0x01C    SRC_PITCH             RW    11:0 pitch in tiles
0x020    SRC_STENCIL_BASE_LO   RW    31:5 stencil base bits 31:5
0x024    SRC_STENCIL_BASE_HI   RW    7:0 stencil base bits 39:32
0x030    DST_FORMAT            RW    1:0 format, 2 separate stencil surface, 3 compress
0x034    DST_BASE_LO           RW    31:5 depth base bits 31:5
0x038    DST_BASE_HI           RW    7:0 depth base bits 39:32
0x03C    DST_PITCH             RW    11:0 pitch in tiles
0x040    DST_STENCIL_BASE_LO   RW    31:5 stencil base bits 31:5
0x044    DST_STENCIL_BASE_HI   RW    7:0 stencil base bits 39:32
0x050    RESOLVE               RW    1:0 resolve mode
=======  ====================  ====  ======================================================

All RW registers reset to 0. An S8 surface uses the depth base for its
stencil tiles. The separate stencil bit is ignored for D24S8 and S8 surfaces,
and the compress bit for D24S8 and S8.

Writing 1 to ``CTRL.start`` copies the surface registers, and the capture
moves the copy into the ``clk`` domain. The capture waits until the core is
idle, so a copy in flight keeps the settings that it started with.
``STATUS.capture pending`` is 1 from the write until the capture is done,
and ``STATUS.settings captured`` already reads 1 when it falls after a
completed capture. A start written while a
capture is pending is ignored, while the same write still sets bits 1 to 3
of ``CTRL`` (``CTRL.irq_enable``, ``CTRL.error_irq_enable`` and
``CTRL.irq_stretch``). Writes of the surface registers after the start write
change the registers at once and take effect at the next start. The
two interrupt enables and ``CTRL.irq_stretch`` take effect through their
synchronizers, without a start. ``desc_ready`` is 0
until the first capture after a ``clk`` reset, and while a capture waits in
the ``clk`` domain for the core to become idle, so that a steady stream of
descriptors cannot hold the capture off. ``CTRL.irq_enable``,
``CTRL.error_irq_enable`` (release 1.3) and ``CTRL.irq_stretch`` (release
1.5) each reach the ``clk`` domain through a two-stage synchronizer of their
own. Counted from the ``pclk`` edge that ends a write of ``CTRL``,
``stat_irq`` as set on the first or second ``clk`` edge follows each bit's
old value, on the third edge either value, and from the fourth edge on the
new value. For ``CTRL.irq_stretch`` this is the edge that ends the cycle of
the pulse being stretched (4.3). The three bits cross separately, so a
write that changes more than one may take effect in one on the third edge
and in another on the fourth. An address whose two low bits are not zero
gives ``apb_pslverr``.

``STATUS.busy``, ``STATUS.settings captured``, ``TILES_DONE`` and
``TILES_ERROR`` are snapshots taken in the ``clk`` domain and moved to
``pclk`` through a handshake. They are at most six ``pclk`` cycles plus
four ``clk`` cycles old when read.

7 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Every handshake output (``desc_ready``,
``fab_rreq_valid``, ``fab_rdat_ready``, ``fab_wr_valid``, ``stat_valid``,
``apb_pready``) is gated by the synchronizer's asynchronously asserted
output, so it falls with the reset and no transfer completes on an edge
while the reset is asserted.

A ``clk`` reset alone clears every copy in flight, the descriptor queue, the
captured settings and the counters, and holds those handshakes low. Copies
in flight are lost without status. A ``presetn`` reset alone returns the RW
registers to their defaults and holds ``apb_pready`` low. A copy in flight
keeps its captured settings and completes. The snapshots of section 6 keep
running through that reset, so every read after the release keeps their age
bound. The reset clears ``CTRL.irq_enable``, ``CTRL.error_irq_enable`` and
``CTRL.irq_stretch`` by the second ``pclk`` edge after ``presetn`` falls, since the clear passes the
reset's own synchronizer first, and each synchronizer then passes the 0 as
it passes a write. From the fourth ``clk`` edge after that second ``pclk``
edge, ``stat_irq`` shows neither an error nor an idle pulse, and no pulse is
stretched. A ``clk`` reset alone clears the three synchronizers
and the register that holds the previous cycle's pulse value for the
stretch, and ``stat_irq`` is 0 from the second ``clk`` edge after ``rst_n``
falls, in the middle of a stretched pulse too. After the release no pulse
from before the reset is stretched. The register bits, which the ``clk``
reset leaves alone, reach the ``clk`` domain again two ``clk`` edges after
the release has passed the reset's own synchronizer. A capture handshake cut by either
reset is abandoned, and ``STATUS.settings captured`` then shows whether the
``clk`` domain holds settings.

A pending start is abandoned at the first ``pclk`` edge that samples the
fall of ``rst_n``. This is the first edge after the fall, or the second
when the fall comes too close to the first, so a start pending when
``rst_n`` falls is abandoned by the second ``pclk`` edge. A start written on
the edge that abandons a pending start is ignored, as while a capture is
pending. A start written with none pending on that edge or later, while
``rst_n`` is asserted, stays pending (``STATUS.capture pending`` reads 1)
and is captured after the release with the settings copied at its write. A
start written with none pending on the first edge after the fall is thus
kept when that edge samples the fall, and is abandoned at the second edge
when it does not. ``STATUS.settings captured`` reads 0 from the second
``pclk`` edge after ``rst_n`` falls, and so does ``STATUS.capture pending``
unless a start is kept.

The minimum lengths of the resets, and the time for which ``rst_n`` stays
high between two resets, are listed below. They count the synchronizer
stages, the clock gate's latch, the deepest pipeline that the reset must
clear, and the mark that keeps a start written during the reset.

===============  ========================================  ====================
reset            what it covers                            minimum length
===============  ========================================  ====================
rst_n            synchronizer (2), clock gate latch (1),   16 ``clk`` cycles
                 bank and spine pipelines (8), margin
rst_n high       ``pclk`` synchronizer (2), late first     5 ``pclk`` cycles
between resets   stage (1), mark of a start written in
                 the reset (1), margin
presetn          synchronizer (2), clock gate latch (1),   8 ``pclk`` cycles
                 APB handshake (2), margin
===============  ========================================  ====================

With ``scan_mode`` at 1 the synchronizers are bypassed and the raw reset
ports reach the registers directly.

8 Bank partition
================

8.1 Ports
---------

The ports of ``zrop_bank`` are listed below. Every input is registered at the
port, and every output comes from a register.

==============  =====  =====  ====================================================
port            dir    width  function
==============  =====  =====  ====================================================
clk             in     1      core clock
rst_n           in     1      synchronous reset from the spine's synchronizer
req_depth       in     128    depth word of a write
req_stencil     in     32     stencil word or byte enables of a write
req_ctrl        in     16     request control
rsp_depth       out    128    depth word of a drain read
rsp_stencil     out    32     stencil word of a drain read
rsp_side        out    16     side band: word valid, range message
cfg_src_format  in     2      source format
cfg_dst_format  in     2      destination format
cfg_resolve     in     2      resolve mode
scan_en         in     1      scan shift enable
scan_in         in     4      scan chain inputs
scan_out        out    4      scan chain outputs
==============  =====  =====  ====================================================

The ``cfg_`` ports are held still while any copy is in flight.

``rst_n`` is registered at the port like every other input, so the bank
takes requests from the second cycle in which ``rst_n`` is high at its port,
and a request in the first is lost. The spine sends none that early, since a
copy takes many cycles to reach the bank request. The reset clears the bank's
pipelines, its merge buffer (partly written words are dropped and never
written) and its range tracker, and the slot order restarts at slot 0, both
in the bank and in the ``req_ctrl`` slots that the spine sends. The SRAM
words keep their contents.

The timing of a reset that falls in mid-traffic is listed below. Cycle r is
the first in which ``rst_n`` is low at the port. The bank clears its
pipelines at the edge that ends cycle r+1.

=========================================  ==========================================
request or output                          outcome
=========================================  ==========================================
requests up to cycle r-3                   complete: writes reach the SRAM and drain
                                           words come out
requests from cycle r-2 on                 lost, until the bank takes requests again
outputs in cycles r and r+1                as without the reset
outputs from cycle r+2 on                  idle (``rsp_side`` valid bits at 0), so a
                                           range message under way is cut, and one
                                           not yet begun is never sent
partly written word of an open slot        dropped, the word keeps its old contents
partly written words of a closed slot      each leaves on a free edge, in an order that
                                           the ports do not show, so each of them holds
                                           either its old or its merged contents
=========================================  ==========================================

8.2 Storage
-----------

Slot ``s`` (0 to 31) lies in SRAM pair ``s mod 2`` at word
``16 (s div 2) + index``. Each pair holds one 256x128 depth SRAM and one
256x32 stencil SRAM, addressed together. The words hold the following.

=========================  ==========================================  ============================
destination                depth word (128 bits)                       stencil word (32 bits)
=========================  ==========================================  ============================
X8D24, D32F                sample ``s`` in bits ``32s+31:32s``         byte ``s``: stencil of sample ``s``
D24S8                      sample ``s``, stencil in its bits 31:24     unused
S8 (S8 to S8 copy)         word ``k``: byte ``j`` is sample ``k`` of   unused
                           bank pixel ``j``
resolved                   lane 0 only, lanes 1 to 3 zero              byte 0 only
=========================  ==========================================  ============================

A depth copy uses index 0 to 15 (the bank pixel). An S8 copy uses index 0 to
3 (the sample plane), so a bank holds four words of an S8 tile.

8.3 Request control
-------------------

The spine sends one request to each bank every cycle. The fields of
``req_ctrl`` are listed below.

=====  ============  =================================================================
bit    field         meaning
=====  ============  =================================================================
0      wr            write this word
1      fill          data is the destination's stored word (no conversion or resolve)
2      depth_part    the write covers the depth part
3      stencil_part  the write covers the stencil part
8:4    slot          slot of the write
12:9   index         word index of the write
13     last          the slot is complete after this request
14     rd            drain read of the next word of the oldest closed slot
15     rd_last       this drain read is the last of its slot
=====  ============  =================================================================

A source write (``fill`` 0) carries the pixel's four source samples in
``req_depth`` in the source format, with their stencil bytes in
``req_stencil``. The bank converts, resolves and stores them. A fill write
carries the stored words read back from the destination, the depth word in
``req_depth`` and the stencil word in ``req_stencil`` (for a D24S8
destination the stencil bytes also stand in bits 31:24 of each sample). In an
S8 copy ``req_depth`` holds the 16 bytes of the word and ``req_stencil[15:0]``
their byte enables.

The depth part is bits 23:0 of each sample for a D24S8 destination and the
whole depth word otherwise. The stencil part is bits 31:24 of each sample for
a D24S8 destination and the stencil word for X8D24 and D32F. A write is
partial when it covers less than the whole depth word: a D24S8 write with
only one part, or an S8 write whose byte enables are not all ones. A partial
write enters the merge buffer. Every other write goes straight to the SRAM
(each SRAM of the pair is written only where its part is covered).

A write that covers neither part (``wr`` 1, ``depth_part`` and
``stencil_part`` 0) writes no word. For an X8D24 or D32F destination it
marks the copies as writing no stencil plane (8.7); for the other
destinations it is never sent.

``last`` may come with or without a write. It is sent to all four banks in
the same cycle. ``rd`` and ``rd_last`` are always the same in all four banks.
The drain visits the words of a slot in index order (16 words, or 4 for an
S8 copy), and slots close and drain in the order 0, 1, ... 31, 0.

8.4 Timing of a request
-----------------------

The bank latency is 5 cycles: a drain read in the spine's request register in
cycle ``t`` is in the bank's input register at ``t+1``, its address register at
``t+2``, the SRAM at the edge ending ``t+2``, the bank's output register at
``t+4`` and the spine's capture register at ``t+5``. ``rsp_side[15]`` (word
valid) is 1 with the word.

A write in the spine's request register in cycle ``t`` uses its SRAM pair at
the edge ending cycle ``t+4`` (input, conversion, resolve, merge and address
registers), so it meets a drain read issued in cycle ``t+2``. A partial write
also reserves the next edge on its pair (the edge of a drain read issued in
cycle ``t+3``).

The spine never issues a drain read and a write whose SRAM edges meet on one
pair. A partial write's own edge and its reserved edge are kept from drain
reads only, and the merge buffer may use them. The merge buffer uses no edge
that a full write or a drain read takes. A write of either kind may follow a
partial write to the same pair in the next cycle and take its reserved edge.
The partial write's own edge stays free, because a bank takes one write a
cycle, so every partial write brings the buffer at least one free edge.

The buffer picks the entry for an edge in the cycle before the edge, from
the entries as they stood at the start of that cycle. A partial write in the
merge stage in cycle ``m`` changes its entry at the end of ``m``, so an
entry that it completes can first be written at the edge ending ``m+2``
(the write's reserved edge). The entry picked in a cycle counts as free to
the partial write in the merge stage in that cycle, which may take it.

8.5 Merge buffer
----------------

The buffer holds ``MERGE_ENTRIES`` entries (4 to 10, and 4 in this
design), each a word address (slot and index), 128 data bits and 16
byte-valid bits. A partial write to a
word that has an entry is merged into it. Otherwise it takes a free entry.

An entry leaves in one of two ways:

- When all its bytes are valid, it is written to the SRAM on its pair's next
  free edge, unless a partial write to its word is in the merge stage in
  that cycle. The write is then merged first and the entry leaves on a later
  free edge, so the merged bytes are not lost.
- When its slot has closed while some of its bytes are invalid, it is
  read-modify-written: the SRAM word is read on a free edge, the read bytes
  fill the entry's invalid bytes at the next edge (a partial write merged at
  that edge wins over them), and the now complete entry is written on a later
  free edge.

On each free edge of a pair the buffer first writes its oldest complete entry
of that pair. Otherwise it starts the read-modify-write of the oldest
incomplete entry of a closed slot on that pair. No entry leaves early for
room. An entry that is picked for an edge may be allocated again in the
cycle of the pick (8.4).

A read, either a drain word or the old word of a read-modify-write, compares
its address with every entry in the cycle before its SRAM edge, and takes the
entry's valid bytes over the SRAM data in the cycle after. A partial write may
be merged into an entry in the cycle between the two, and the read then
returns the merged bytes.

The buffer cannot stall the spine, so the spine keeps it from overflowing: at
most ``MERGE_ENTRIES`` words of a bank may be partly written (some but not
all of their bytes sent) at any time, and each byte of a slot is sent at
most once in each copy of the slot. A copy of a slot opens with its first
request after the spine has issued the last drain read of the slot's
previous copy, and ends with its ``last``. A partly written word of a closed
slot counts until that slot's range message begins, since its entry stays in
the buffer until then. A slot closes in the bank when its ``last`` reaches
the merge stage, and the spine writes one slot at a time.

The limit needs no hold-back, for the reasons below, and a requester that
keeps it can fill every entry.

- Every busy entry belongs to a partly written word, a complete word waiting
  for its SRAM edge, or a word of a closed slot.
- A complete entry is written no sooner than its completing write's
  reserved edge (8.4), and a full write may take that edge and the ones
  after it, so it can hold an entry that the spine no longer counts. Only a partial write
  completes an entry, and every partial write's own edge is free (8.4). In
  the write's merge stage the buffer picks its oldest complete entry of the
  pair for that edge, and the write may take the picked entry's place. So at
  most one complete entry of the pair being written waits at any time, and a
  partial write that needs an entry finds either a free one or the waiting
  one.
- The words of a closed slot count against the limit until its range message
  begins, which is after its last entry has left. The spine then neither
  writes nor drains that pair (8.6), so the complete entries of the closed
  slot leave on the pair's next edges, one an edge.

A bank that could not take the place of an entry in the cycle it is picked
would overflow at this limit, with ``MERGE_ENTRIES`` partly written words
after a completion. The merge pipeline model checks these rules at three and
four entries, and shows every entry busy at once (Merge buffer and bank
message models, section 4.3).

The sequencer sends the fill part and the source part of each quad in
consecutive steps (fill first), so it keeps at most one word of a bank partly
written, and its traffic uses one entry of each buffer. The walk
is chosen for the decoder, not for the buffer (the plan derives both), and
``MERGE_ENTRIES`` sets no rate of the spine's copies. The limit follows
the parameter, so at four entries a requester may hold four words of a
bank partly written. The spine needs no count of its own, since its walk
holds at most one at every accepted value.

The three entries past the first serve the bank's port rules, not the
spine's traffic. Any requester that keeps the limit may fill all four, and
may close a slot with words partly written, which then leave by
read-modify-write. The bank's own testbench does both:
it fills all four entries at once, and it closes slots whose entries read
the SRAM word and write the merged word back.

8.6 Range and drain
-------------------

Each bank keeps the smallest and largest depth value written into the open
slot: the converted samples of every write that covers the depth part, as
unsigned words (unorm zero-extended), lane 0 only when resolved. The range is
cleared when the slot closes. Once the slot has closed and none of its words
is left in the merge buffer, the bank sends the range as a message of five
consecutive beats on ``rsp_side``: bit 14 is 1 in each beat and bits 13:0
carry 14 bits of the 70-bit message, low bits first. The message holds the
minimum in bits 31:0, the maximum in bits 63:32, and bit 64 set when no depth
was written (the minimum and maximum are then 0). Messages leave in slot
order.

The spine drains a slot only after all four banks have sent its range. It
does not write to, or drain from, a pair while a slot of that pair has closed
and some bank has not yet begun its range message. The first beat of a
bank's message shows that its merge entries for the slot have left, so the
pair is free from then on, and the rest of the message overlaps the next
tile.

8.7 Stencil plane and SRAM clocks
---------------------------------

A drain of an X8D24 or D32F destination reads the slot's stencil word with
its depth word, and ``rsp_stencil`` carries it, unless the bank has been
told that the copies write no stencil plane. The spine tells the banks so
with one write that covers neither part (8.3), in a cycle without a write or
``last``, once after each capture of settings whose destination is X8D24
or D32F without a stencil surface. The mark's other fields are 0, apart
from ``rd`` and ``rd_last``, and the ``cfg_`` ports carry the new settings
from at least a cycle before it. Drains in the mark's own request and in
earlier ones read as before. Drains in later requests leave the stencil
SRAMs idle and send ``rsp_stencil`` as 0, until a write that covers the
stencil part of an X8D24 or D32F destination reaches the input register, or
``rst_n`` clears the mark. No copy into such
a destination covers the stencil part, so its tiles are never written with
a stencil plane and the spine reads no stencil word from their drains.
Drains of the other destinations return ``rsp_stencil`` 0 as before.

Outside reset and scan shift, every SRAM is clocked only in the cycles in
which it is read or written.
A read's data is taken in the cycle after its SRAM edge (8.4 for a drain,
8.5 for the old word of a read-modify-write) and is used in no other cycle,
so the data that a macro holds between accesses is never seen at a port.

9 Requests that meet
====================

The cases below state the outcome wherever two requests can meet on one
address or resource.

================================================  =====================================================
case                                              outcome
================================================  =====================================================
a read one cycle after a partial write of the     excluded for drain reads, which read only ranged
same word                                         slots (8.6); the old word of a read-modify-write
                                                  takes the bytes merged into its entry up to its
                                                  select edge (8.5)
a drain and a fill or read-modify-write on one    the drain waits; the spine never schedules both on
SRAM pair                                         one edge, and the merge buffer takes only free edges
two descriptors for one tile in flight            forbidden to the user (4.2); the later one is held
                                                  until the earlier one's last write beat is accepted
APB write while the core is busy                  the register changes at once; the core keeps its
                                                  captured settings until the next start, and
                                                  bits 1 to 3 of ``CTRL`` act after their
                                                  synchronizers (6)
``CTRL.start`` while a capture is pending         the start is ignored; bits 1 to 3 are written
a ``CTRL`` write and a status transfer            the transfer follows the old or the new enable by
                                                  the edge count of 6
an error pulse and an idle pulse                  one high cycle when due in one cycle, one longer
                                                  pulse when in adjacent cycles, or one cycle apart
                                                  while ``CTRL.irq_stretch`` is 1 (4.3)
a reset of one domain during a capture            the capture is abandoned (7)
a read of an address after a write beat to it     the fabric returns the written data (5.2)
status and the last write beat of a copy          status follows the beat's acceptance
two ranges from one bank                          sent in slot order, never interleaved
================================================  =====================================================
