====================================
Clock gating of zrop_bank and zrop
====================================

Clock gates are the kit's ICGx1 cell inside the clock gate wrapper, which
opens the gate while its domain is in reset and in scan shift. Every gate
in the netlists is a wrapper's, so synthesis added none of its own. The
clock tree builder then puts buffers and inverters between the gates and
the flip-flops. Of the bank's registers 64.7% sit behind a gate, and of
the spine's 73.9%.

The figures were counted by ``make clock-gating`` on the final netlists of
run 11 that sign-off wrote, and the flow's own final netlists give the same
counts. Both levels were built from the RTL of commit d414612, and the
count was made at commit 5467146. Against run 08 the bank is unchanged, and
the spine has seven more registers, none gated, from the tile record count
of finding F5 (``u_front.u_reads.records_in_use`` and
``u_back.u_records.record_free``).

1 Counting
==========

Every clock pin of a flip-flop, clock gate, SRAM macro and bank instance is
traced back through buffers and inverters until it meets a clock gate's
output or an input port. A pin that ends on an undriven net, on more than
one driver or on any other cell fails the count. Registers are the scan
flip-flops and the reset synchronizers' DFFASRHQNx1 cells. SRAM clock pins
are counted apart, and at the top the four banks are black boxes, so the
top's figures are the spine's own registers. A register group is the RTL
register with its bit indices dropped and its generate copies taken
together (``g_bank[*]``, for example).

2 Share per level
=================

The share of registers behind a gate at each level is listed below. The
last row adds the spine and four banks.

====================  =========  =============  =======  ===========  ================
level                 registers  behind a gate  share    clock gates  SRAM clock pins
====================  =========  =============  =======  ===========  ================
zrop_bank             3,045      1,970          64.7%    14           4, none gated
zrop (spine only)     14,687     10,861         73.9%    110          none
zrop with 4 banks     26,867     18,741         69.8%    166          16, none gated
====================  =========  =============  =======  ===========  ================

Every gate hangs on ``clk``. The spine has 425 registers on ``pclk`` (the
APB registers, the ``pclk`` halves of the crossings and their synchronizers),
none of them gated. The banks' clock pins at the top hang on the plain
``clk`` tree. The SRAM
macros are clocked from the plain tree and select their cycles with their
chip enable.

3 Gated groups
==============

The bank's gates and the registers behind them are listed below.

=====================================  =====  ==============  =========
gate                                   gates  registers each  registers
=====================================  =====  ==============  =========
``u_merge.g_entry[*].u_gate``          10     128             1,280
``g_pair[*].u_pair.u_data_gate``       2      160             320
``u_convert_gate``                     1      185             185
``u_resolve_gate``                     1      185             185
=====================================  =====  ==============  =========

The spine's gates are listed below, by the path under ``u_engine``.

=========================================================  =====  ==============  =========
gate                                                       gates  registers each  registers
=========================================================  =====  ==============  =========
``u_back.u_write_queue.g_store[*].u_gate``                 8      292             2,336
``u_front.u_decoder.g_stream[*].g_plane[*].u_plane_gate``  8      256             2,048
``u_back.u_store.g_slot[*].u_gate``                        32     34              1,088
``u_back.u_encoder.u_stencil.g_group[*].u_gate``           8      128             1,024
``u_back.u_records.g_entry[*].u_gate``                     36     27              972
``u_front.u_decoder.u_expand_gate``                        1      685             685
``u_request_gate``                                         1      640             640
``u_front.u_decoder.g_stream[*].u_hold_gate``              2      256             512
``u_front.u_queue.g_entry[*].u_gate``                      4      98              392
``u_back.u_write_queue.u_port_gate``                       1      292             292
``u_back.u_write_queue.u_partial_gate``                    1      256             256
``u_front.u_beats.u_gate0``                                1      256             256
``u_front.u_beats.u_gate1``                                1      256             256
``u_front.u_decoder.g_stream[*].u_base_gate``              2      32              64
``u_back.u_write_queue.g_tile[*].u_gate``                  4      10              40
=========================================================  =====  ==============  =========

4 Ungated groups
================

Each ungated group of 50 registers or more is given below with the reason
it runs on the plain clock. The log lists the 10 largest groups of each
level, and the spine's groups past the tenth were read with ``--largest 20``.

4.1 zrop_bank
-------------

The bank has 1,075 ungated registers in 60 groups. The five groups below
hold 606 of them, and the other 55 groups are control bits, counters and
small fields of 45 registers or fewer.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - group
     - registers
     - reason
   * - ``u_merge.valid``
     - 160
     - Each entry's byte mask loads only on allocation, merge or fill, the
       same enable as the entry's data gate, so it could be gated by that
       gate.
   * - ``u_range.queue_message``
     - 140
     - The two closed-slot messages change only when a slot closes or the
       head message is sent, so they could be gated on those two events.
   * - ``in_depth``
     - 128
     - It is the port register of ``req_depth`` and loads every cycle,
       because the write bit that could enable it arrives on ``req_ctrl``
       in the same cycle.
   * - ``rsp_depth``
     - 128
     - It loads only on a drain word but stays on the plain clock, because
       a gate's insertion delay would come out of the output port's budget.
   * - ``u_merge.slot``
     - 50
     - Each entry's slot loads only when the entry is allocated, so it could
       be gated by the entry's own gate, which opens on every allocation.

4.2 zrop
--------

The spine has 3,826 ungated registers in 207 groups. The 16 groups below
hold 2,379 of them, and the other 191 groups hold 40 registers or fewer
each, 89 of them a single bit. Paths are under ``u_engine`` unless they
begin with ``u_control``.

.. list-table::
   :header-rows: 1
   :widths: 38 8 54

   * - group
     - registers
     - reason
   * - ``u_back.capture_depth``
     - 512
     - The capture register of the four ``rsp_depth`` buses loads every
       cycle and could be gated by a word-valid copy that the spine derives
       ahead of time from its own read issue, since the bank's word-valid bit
       arrives with the data at the end of the bank-to-spine budget.
   * - ``u_back.u_encoder.queue_info``
     - 232
     - The encoder's two-entry tile queue loads only on a push or a pop, once
       a tile, so it could be gated on those.
   * - ``u_back.u_combine.g_bank[*].u_deserializer.partial``
     - 224
     - Each bank's message shift register loads only on a range beat, four
       cycles a slot, so it could be gated on the registered beat-valid bit.
   * - ``u_front.u_hold.count``
     - 192
     - The 32 six-bit bucket counters change only when a copy starts or
       ends, so they could share one gate opened on either event.
   * - ``u_control.u_settings_cdc.captured_settings``
     - 173
     - It loads once a surface capture, so it could be gated on the capture
       (the wrapper opens during reset, which keeps its clear).
   * - ``u_control.u_settings_cdc.settings_hold`` (``pclk``)
     - 173
     - The ``pclk`` hold register loads once an accepted start, so it could
       be gated on that start.
   * - ``u_back.capture_stencil``
     - 128
     - Like ``capture_depth``, for the ``rsp_stencil`` buses.
   * - ``u_back.u_combine.g_bank[*].u_deserializer.message_maximum``
     - 128
     - It loads once a message, on the final beat, so it could be gated on
       that beat.
   * - ``u_back.u_combine.g_bank[*].u_deserializer.message_minimum``
     - 128
     - Like ``message_maximum``.
   * - ``u_front.u_queue.plan_store``
     - 104
     - Each entry's plan loads only when the request reader advances onto
       it, so it could be gated by a second gate an entry, since the entry's
       own gate opens on the push.
   * - ``u_control.u_status_cdc.received`` (``pclk``)
     - 66
     - It loads once a snapshot handshake, so it could be gated on the
       receive strobe.
   * - ``u_control.u_status_cdc.snapshot``
     - 66
     - It loads once a handshake round trip through both synchronizers,
       about every 30 ``clk`` cycles, so it could be gated on the send
       strobe.
   * - ``req_ctrl``
     - 64
     - The control fields of the bank request bus carry the write and read
       strobes, which must fall on the next cycle, so this pipeline stage
       loads every cycle.
   * - ``u_back.u_combine.pair_maximum``
     - 64
     - Each pair's accumulator loads only when a bank's message brings a new
       extreme, so it could be gated on the merge.
   * - ``u_back.u_combine.pair_minimum``
     - 64
     - Like ``pair_maximum``.
   * - ``u_back.capture_side``
     - 61
     - The side band carries the word-valid and range-beat strobes
       themselves, which must be seen on every cycle, so this pipeline stage
       loads every cycle.

5 Open points
=============

The groups marked as could be gated would raise the bank's share to at most
76.2% (2,320 of 3,045) and the spine's to at most 89.3% (13,115 of 14,687).
These are counts only. The power they would save was not estimated, since
it depends on the workload's activity, and the enable timing of the gates
they would need was not checked. The RTL is unchanged.

``make signoff`` runs the count among the project's own checks, on the
netlists that sign-off wrote, so each clean sign-off run refreshes it.
