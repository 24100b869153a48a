==============================
Abaft-ZROP design review
==============================

1 Findings
==========

The plan was reviewed against the statement of work before design work
began, by working concrete cases through it. A second set of cases was later
worked through the plan and the specification. The error interrupt of release 1.3 was
reviewed against the statement of work, the specification and the RTL patch
alone, with cases at limits, resets and mode changes (rows E1 to E7). The
review ran beside the first draft of the ECO script and found no fault in
the RTL, so the patch and the script stood as drafted, and every fix is in
the specification. The spare cells of release 1.4 were reviewed against the
statement of work, the specification and the spare plan alone, before the
layout, for the ways in which a metal-only change on the base would fail
(rows S1 to S11). The stretched interrupt of release 1.5 was reviewed
against the statement of work, the specification change and the ECO plan
alone (plan, section 11), after a first routed run of the change and before
its sign-off, by working each pulse pattern, reset and crossing case through
the planned gates (rows T1 to T6). The 1.2 GHz grade's locked limits were
reviewed against the statement of work and the released plan (rows V1 to
V6), and release 2.0's plan for the grade (plan, section 12) against the
statement of work, the specification change and that plan alone, for the
ways in which one layout would fail either grade (rows W1 to W8). The
power recovery of release 2.1 was reviewed twice: its plan against the
statement of work, the released RTL and documents, the SRAM views and the
sign-off command's power convention (rows X1 to X3), and the finished plan
(plan, section 13) with the specification change alone, for the ways in
which the gated SRAM clocks and the stencil plane mark would fail (rows X4
to X11). A top-level testbench of the stencil plane mark and the tile
ranges, written for release 2.1 from the specification, found a fault in
the descriptor port that every release since 1.0 carried (row Y1). Three more
faults of every release since 1.0 are rows Z1 to Z3: the tile hold, which
the testbench's rate runs show on tiles in random order, and two faults of
the clock-domain crossings at a reset. Row Z4 is a limit on the time between
two resets that the specification lacked. The findings are listed
below, serious ones first, each with its fix and the test or run that covers
it. Test names refer to the runs listed in the top-level testbench notes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A partial copy into a compressed destination cannot tell how many
       beats the fill must read, since the tile has no header. Two 14-bit
       tile indices would cap a surface below 1080p.
     - serious
     - The descriptor carries the destination tile's current encoding and
       one 24-bit tile index shared by both surfaces.
     - run ``partial``: masked copies into raw, delta8 and delta16
       destinations
   * - R2
     - Two back-to-back partial copies to one tile: the second fill reads
       the old tile and loses the first copy's pixels.
     - serious
     - A descriptor for a tile in flight is held until the earlier copy's
       last write beat is accepted. Status follows that beat. The fabric's
       read-after-write order is specified.
     - run ``partial``: two partial copies to one tile, in-place copy
   * - R3
     - S8 to S8 copies at one stencil byte a pixel per bank take 16 cycles a
       tile, half the port rate.
     - serious
     - A copy without depth keeps its stencil in the depth macros, word
       ``k`` holding sample ``k`` of the bank's 16 pixels.
     - run ``s8``: cycles per tile (8 expected)
   * - R4
     - A ``clk`` reset with read beats outstanding: the fabric delivers them
       after the release and every later tile shifts.
     - serious
     - ``rst_n`` also resets the fabric port that serves the engine. The
       minimum reset length covers it and the integration notes state it.
     - run ``reset``: ``clk`` reset in mid-traffic, then a copy in the first
       cycle after release
   * - R5
     - A registered ready with a synchronous reset: the upstream retires a
       descriptor on an edge that the engine's queue then clears.
     - serious
     - Every handshake output is gated by the reset synchronizer's
       asynchronously asserted output.
     - run ``reset``: each reset at several offsets before an edge with a
       handshake pending
   * - R6
     - A merge entry's valid flag behind a clock gate keeps its power-up
       value through a synchronous reset.
     - serious
     - The clock gate wrapper opens its gate while its domain is in reset.
     - four-state reset simulation; run ``reset`` from a random start
   * - C1
     - A second copy of one tile before the first copy's status must
       describe the tile by an encoding that the first copy is about to
       change, so its source or fill is decoded wrongly.
     - serious
     - The user must receive a tile's status before presenting another
       descriptor for it, and each descriptor's own encodings are used. The
       hold of R2 stays as protection.
     - run ``partial``: second copy of a tile after the first's status
   * - C2
     - A masked copy writes to some banks and not others, so a bank that
       drained on its own schedule would return its words out of step with
       the other three.
     - serious
     - Drain reads are single-word requests sent to all four banks in the
       same cycle. Every write takes a fixed SRAM edge, the merge buffer uses
       only free edges, and a bank sends its range only after its merge
       entries for the slot are written back.
     - run ``partial``; Murphi model of the bank messages
   * - C3
     - With the write port stalled, more tiles close than a four-tile range
       queue holds, so ranges are lost.
     - serious
     - The spine keeps one range entry per slot (32).
     - run ``stalls``: write port held off for 200 cycles
   * - C4
     - A raw tile drains at twice the write port's rate, and a drain command
       cannot be paused.
     - serious
     - Each drain read fetches one word from every bank and is issued only
       when the encoder has room for it, counting words in flight.
     - run ``stalls``
   * - C5
     - Four pixels with all their samples in an S8 word need 16 requests a
       tile, not 8.
     - serious
     - Word ``k`` holds sample ``k`` of the bank's 16 pixels, and the decoder
       joins beats ``2k`` and ``2k+1`` into one request a bank.
     - run ``s8``
   * - M1
     - A read-modify-write completes an entry from the SRAM before the rest
       of its word arrives. When the rest reaches the merge stage in the
       cycle that the entry is written, its bytes are merged into an entry
       that is leaving, and are lost.
     - serious
     - A complete entry is not written in a cycle in which a partial write
       to its word is in the merge stage.
     - merge pipeline model (``merge_no_hold`` shows the fault); bench run
       ``partial``: the model's trace replayed on D24S8 plane-partial words
   * - M2
     - The claim that each partial write brings two free edges fails: a
       full write takes the reserved edge, consecutive partial writes share
       edges, and a read-modify-write under pressure splits a word into two
       entries. The buffer overflows.
     - serious
     - At most ``MERGE_ENTRIES - 2`` words of a bank may be partly written
       at any time, so the sequencer's groups hold ``MERGE_ENTRIES - 2``
       quads.
     - merge pipeline model (``merge_no_limit`` shows the overflow); bench
       run ``partial``
   * - M3
     - With the limit of M2 kept, a legal spine never brings the merge buffer
       to one free entry, so the eviction of its oldest incomplete entry,
       its last two entries and a second half arriving after its first half
       was evicted are never reached. The bank's own testbench saw at most
       eight entries busy.
     - minor, superseded by F1
     - See F1.
     - See F1.
   * - F1
     - Ten merge entries were set for size, but the spine's groups hold
       eight quads and no legal traffic uses the last two entries or the
       eviction path. The top testbench, then the bank's design testbench,
       never reached the read-modify-write path, so a release run failed the
       bank's mutant bars (73% and 35%).
     - serious, superseded by P1
     - The merge pipeline model finds no hold-back below two free of
       overflow and lost bytes (one overflows at three entries and lets a
       drain find a live entry at four), and under two it never sees more
       than ``MERGE_ENTRIES - 2`` entries busy. The specification states
       the bound and its argument (section 8.5), and the plan keeps ten
       entries with the last two as protection. The bank testbench, which
       closes slots with partly written words as the bank's ports allow,
       is now the bank level's design testbench.
     - ``make model`` (busy bound, ``merge_four_entries``,
       ``merge_hold_back_one``, ``merge_four_hold_back_one``); bank
       testbench; bank mutants with that testbench alone
   * - M4
     - A closed slot's partly written words still hold entries until its
       range message begins. A spine that stops counting them at the close
       overflows the buffer on the model's overflow trace.
     - serious
     - The limit of M2 counts a closed slot's partly written words until its
       range message begins.
     - bank testbench: the model's overflow trace under the limit
   * - F2
     - The bank grew by 25% and the top by 44% from synthesis to layout,
       and hold buffers were over half of the growth at both levels (2,429
       in the bank, 9,602 at the top), with no record of the cause.
     - minor
     - Scan chains are reordered by clock leaf once the tree is built, each
       SRAM is clocked ahead of its pair's data gate, and the bank's inputs
       take a 25 ps minimum outside delay derived from the spine's
       registers. The fakeram views' 50 ps hold and the specification's 0 ps
       minimum at the fabric inputs remain.
     - ``make cell-kinds``; runs/ (cell growth record)
   * - F3
     - The top met setup by 1.6 ps at sign-off and flat timing met hold by
       1.9 ps, which left no margin for the re-layout that F5 needed.
     - minor
     - No constraint was eased. The fixes of F2 removed the hold buffers
       that had lengthened the top's paths, and the top then met setup by
       31.7 ps and hold by 11.3 ps, and flat timing by 28.5 ps and 7.8 ps.
     - release run (runs/): sign-off of both levels and ``make
       flat-timing``
   * - F4
     - The constraints place port delays at the mean clock arrival through
       the sign-off command's own script, which an integrator cannot read.
     - serious
     - ``make views`` writes stand-alone constraints of each level and mode,
       with every port delay resolved to a number, and ``make views-check``
       times the top from the hand-off views alone.
     - ``make views-check``; runs/ (views record)
   * - F5
     - Rejected descriptors take a tile record but no slot, and the
       sequencer did not count records. With ``stat_ready`` held low, a run
       of rejected descriptors behind 32 copies overflows the 36-entry
       record queue, and statuses are lost or repeated.
     - serious
     - The sequencer counts the records whose status is unsent and takes
       no descriptor, copy or rejected, while 36 are kept.
     - run ``errors``: rejected descriptors with ``stat_ready`` held low
   * - P1
     - Release 1.0 took 63 cycles a tile for masked depth-only D24S8 copies
       from delta8, against the read port's 41 beats, and no legal traffic
       reached the buffer's last two entries or its eviction for room. The
       sequencer's gap after each partial write set the rate, and the
       hold-back of two entries came from that eviction, not from the loop.
       Removing the gap alone made the rate worse with more entries (41 at
       4, 47 at 10), because long runs of delta8 source steps leave the
       decoder without beats.
     - serious
     - No gap after a partial write. Fill and source steps of each quad go
       in turn. The limit on partly written words is ``MERGE_ENTRIES`` with
       no hold-back, and the buffer evicts incomplete entries only for a
       closed slot (specification, sections 8.4 and 8.5; plan, section
       3.1). The rate is 41 at 4 to 10 entries, and a requester that keeps
       the limit fills every entry. The spine's own walk uses one.
     - ``make partial-rates``; run ``partial_rate``; ``make model``; bank
       testbench run that fills every entry
   * - P2
     - At the limit of ``MERGE_ENTRIES`` partly written words, ten first
       parts, a completion and one more first part a cycle later found no
       free entry: the buffer picks an edge's entry a cycle ahead, so the
       completed entry was still busy, and a full write after the
       completion kept it waiting. Word 10 drained without its bytes.
     - serious
     - A partial write may take the place of the entry picked for its own
       edge in the same cycle, as the specification stated. The RTL now
       does so, and sections 8.4 and 8.5 give the timing and the argument.
     - bank testbench runs ``all_entries``, ``no_gap``, ``eviction``
   * - P3
     - The merge pipeline model and the bank testbench still kept the limit
       of ``MERGE_ENTRIES - 2`` and the eviction for room, and the model's
       buffer wrote a completed entry a cycle earlier than the RTL.
     - serious
     - The bank testbench keeps the new limit and fills every entry. The
       model follows the new rules and the RTL's pick timing, and passes at
       three and four entries.
     - bank testbench; ``make model`` (``merge_full``, ``merge_late_free``,
       ``merge_evict_for_room``, ``merge_over_limit``)
   * - P4
     - Nine of ten entries take no traffic from the spine, and the
       statement of work expects partial throughput to scale with the
       entry count.
     - serious
     - ``MERGE_ENTRIES`` is 4, the least accepted value, which takes about
       6,400 cells from each bank that no traffic of the spine reached. The
       plan (section 3.1) states that the entries past the first buy no
       rate here, since the read port binds at every count, and that they
       serve the bank's port rules. The floorplans of both levels are
       derived again from the smaller bank (plan, section 5).
     - ``make partial-rates``; bank testbench runs ``all_entries`` and
       the closed-slot read-modify-write count; floorplan check
   * - P5
     - The plan's SRAM edge row left out the edges that partial writes keep
       from drain reads.
     - minor
     - The row counts them (24.5 and 6.5 cycles a tile). Neither binds.
     - plan, section 3.1
   * - P6
     - The plan's decoder row counted an S8 word as one cycle, and the table
       had no encoder row.
     - minor
     - The decoder row counts 32 stencil bytes a cycle (16 cycles a tile),
       and an encoder row was added.
     - plan, section 3.1
   * - P7
     - The bank's reset and the first cycle in which it takes a request
       were not specified. A request in the first cycle with ``rst_n`` high
       is lost.
     - minor
     - Section 8.1 states both, and that partly written words are dropped.
     - bank testbench run ``reopen``
   * - P8
     - Section 9 said that a read one cycle after a partial write returns
       the merged bytes, but a read after a word's first part misses the new
       entry.
     - minor
     - The row states that drain reads never meet an open slot and what the
       read of a read-modify-write returns.
     - bank testbench runs ``lost_byte``, ``close``
   * - P9
     - The rule that each byte is sent once per copy of a slot depended on
       a slot's opening, which was not defined.
     - minor
     - A copy of a slot opens with its first request after the last drain
       read of its previous copy (section 8.5).
     - bank testbench run ``reopen``
   * - G1
     - ``scan_en`` was held at 0 in func and at 1 in shift, so its tree to
       every scan flip-flop (about 1,500 buffers at the top) was never
       timed before a capture edge.
     - minor
     - Shift holds only ``scan_mode``. ``scan_en`` is timed against the
       10 ns shift clock with its 4 ns outside budget, and the capture paths
       are timed at the shift clock with it.
     - sign-off ``slack`` in shift at both levels
   * - G2
     - In the bank's sign-off configuration the row ``*`` (func and shift)
       came before ``scan_*`` (shift). The first match binds, so the scan
       ports in shift were held to 600 ps outside instead of 4 ns.
     - minor
     - The ``scan_*`` row comes first.
     - sign-off ``sdc`` of ``zrop_bank``
   * - H1
     - The release 1.1 record listed nine survivors of the top's mutant
       draw and none was examined, so a gap in the tests or a fault could
       stand behind any of them.
     - minor
     - Every survivor was examined, and the four-entry draw leaves the same
       sites. The five in the bank are caught by the bank testbench. The
       wrong merging pair in the range combine is caught by the engine back
       testbench, which now requires at least 20 range messages that end
       out of step between neighbouring banks. The range beat count, the
       reset term of one tile's clock gate in the write queue and the hold
       count change no output for any legal input, and each argument rests
       on a property proved by induction, with a weakened variant that must
       fail.
     - bank testbench; ``make unit-back``; ``make unit-formal`` (proofs
       ``front_hold``, ``range_beats``, ``tile_list``); top-level testbench
       notes, sections 3.1 and 5.8
   * - E1
     - The error interrupt (release 1.3) gave the crossing's timing only
       for status transfers, so a write of ``CTRL.irq_enable`` had no rule
       for the idle pulse that the third edge after it may set.
     - minor
     - The rule counts the ``clk`` edge that sets ``stat_irq`` for both
       enables, and section 4.3 says the idle rule reads the bit in the
       ``clk`` domain (specification, 4.3 and 6).
     - patched testbench, runs ``errors`` and ``reset``: edge counting of
       both enables
   * - E2
     - The rule that register writes take effect at the next start, and the
       ignored start while a capture is pending, contradicted enables that
       act through their synchronizers and are written by that same write.
     - minor
     - Those rules are limited to the surface registers, and an ignored
       start still writes both enables (specification, 6 and 9).
     - patched testbench, run ``errors``: a start with bit 2 alone reads 4,
       an ignored start reads 6
   * - E3
     - ``presetn`` falling just before a ``pclk`` edge reaches the
       registers only at the next edge, so an error pulse can follow on
       the fifth ``clk`` edge after the first, where the rule allowed none.
     - minor
     - The bits clear by the second ``pclk`` edge after ``presetn`` falls,
       and the four ``clk`` edges count from there. ``stat_irq`` is 0 from
       the second ``clk`` edge after ``rst_n`` falls (specification, 7).
     - patched testbench, run ``reset``: ``presetn`` in a stream of errors.
       The ``rst_n`` bound is not checked by the testbench.
   * - E4
     - An error pulse and an idle pulse in adjacent cycles merge into one
       high period, so software that counts rising edges loses an
       interrupt.
     - minor
     - ``stat_irq`` is the OR of the two pulses in each cycle, and software
       reads ``STATUS.busy`` and ``TILES_ERROR`` on every rising edge
       (specification, 4.3).
     - patched testbench, run ``errors``: twelve errors on consecutive
       cycles keep ``stat_irq`` high
   * - E5
     - A read of ``TILES_ERROR`` right after a pulse can return the old
       count, because the snapshot can be six ``pclk`` and four ``clk``
       cycles old, and the counter's wrap was not stated.
     - minor
     - The specification gives the delay after which a read includes the
       error, and says that both counters wrap (4.3).
     - not checked by the testbench (top-level testbench notes, section 6.5)
   * - E6
     - A release 1.2 driver that wrote 1 to the reserved bit 2 of ``CTRL``
       now enables error pulses, and the claim that every port behaves as
       before covered ``scan_out``, whose chains grow.
     - editorial
     - The specification tells drivers to write bit 2 as 0 and limits the
       claim to functional ports (4.3).
     - patched testbench, run ``errors``: read-back after 0xFFFFFFFA and
       0xFFFFFFFC; ``make scan-shift-top`` at the new chain lengths
   * - E7
     - The two enables of one ``CTRL`` write cross separately, so for one
       edge either may already hold its new value while the other does not.
     - editorial
     - Harmless, since each term of ``stat_irq`` reads only its own bit. The
       specification says the bits may take effect on different edges (6).
     - sign-off ``crossings`` (each enable through its own synchronizer);
       patched testbench, run ``errors``: writes that change both bits
   * - E8
     - The testbench found that when the last status before idle is an
       error, the error pulse and the idle pulse come two cycles apart, so
       the case of one high cycle for both is not reached from the ports.
     - editorial
     - The specification states the two pulses of that case (4.3).
     - patched testbench, run ``errors``: an error as the last status, with
       the idle interrupt off and on
   * - S1
     - A bank module of 7 gates cannot build the ``pclk`` half of release
       1.3's change (a register with load and reset read back into a read
       data bit), whose seven inputs need gates with a fan-in sum, less one
       a gate, of at least 7. The module offered 6.
     - serious
     - The bank module holds INV 3, NAND2 1, NOR2 3, AOI21 2, AOI22 1 and
       XOR2 1, which builds either half of the change (plan, 10.1).
     - spare report on the final bank: one module within 20 um of every
       logic cell. No change has been built from the spares yet.
   * - S2
     - The greedy cover needs more modules than the plan estimated (45 and
       12), since the bank's macro channels and the spine's strips beside
       the notch need modules of their own, which puts both levels near or
       over the 2% limit.
     - serious
     - The plan gives the stage's own counts (spine 49 modules of 18 cells,
       bank 15 of 15), which hold 1.6% and 1.8% of the final placed cells.
       The channels take modules of their own (plan, 10.2).
     - spare stage report; spare report share
   * - S3
     - Reach named no metric, and a straight 30 um allows 42 um of wire,
       more around the notch.
     - serious
     - Reach is the straight distance between cell centres, and the plan
       bounds the wire at 1.41 times the reach (plan, 10.2 and 10.5).
     - spare report (distances as defined)
   * - S4
     - The stage was to stop at 2%, which would leave short cells with no
       report and a base over its limit.
     - serious
     - The stage fails, with the count and the first short cells, above 2%
       or when cells are still short after four rounds (plan, 10.3).
     - the stage's own check; spare report on a layout with spares removed
       or moved away (``make spare-report-bad``)
   * - S5
     - A used x1 spare and its taps on a tight path (``stat_ready`` into
       ``error_event``, the bank's merge loop) have no timing figure, and a
       metal-only change has no other plan.
     - serious
     - Each spine module carries a BUFx2, so a tap costs one input pin, and
       the plan states the limit (10.5). A trial change of release 1.3's
       size (``CTRL`` bit 3 with its copy into ``clk``) is built from the
       spares in metal only on a copy of the top and timed at both corners.
     - ``make eco-spare-trial`` (run 26): sign-off's ``frozen``, ``slack``
       and ``routing`` pass and the base digest matches. The trial has no
       RTL, so its function is not checked (README, open items).
   * - S6
     - A rebuilt base can differ from the made one, and an ECO on it would
       then bind to spares at other places with no check noticing.
     - serious
     - ``make base-digest`` writes the cell, place and orientation of every
       placed cell of both levels, and ``base-digest-check`` compares a
       rebuilt base with the release's digest. Thread counts are pinned and
       the cover is deterministic.
     - ``tests/test_base_digest.py`` (moved and removed spares fail); the
       release run's digest
   * - S7
     - Cells added after the spare stage (clock tree, hold and repair
       buffers) were never checked for reach.
     - minor
     - The spare report checks every logic cell of the final layout.
     - spare report on both final layouts
   * - S8
     - The domain rule gave the scan enable tree and the raw reset nets
       both domains, asking for ``pclk`` modules far from the APB registers.
     - minor
     - Scan inputs, scan enables and asynchronous resets are not data and
       give no domain (plan, 10.2).
     - spare stage report: the ``pclk`` modules lie by the ``pclk`` logic
   * - S9
     - No early run sees the spares: equivalence with unmatched registers,
       the longer chains and hold on their scan links are first met in
       make signoff, and dont_touch on their nets would bar hold repair.
     - minor
     - Only the spare cells and their tie nets are kept from optimization.
       The chain links stay open to hold repair. The equivalence of both
       final netlists, shift timing and the scan shift run on the layouts
       with spares.
     - ``make bank-equiv-final``; sign-off ``equiv``, ``rtl`` and
       ``slack``; ``make scan-shift-bank scan-shift-top``
   * - S10
     - The bank area, the only x2 kind and the split of tie loads
       disagreed with the text.
     - editorial
     - Corrected in the plan (10.1, 10.2 and 10.4).
     - --
   * - S11
     - The statement of work asks that every cell serve the function, and
       spares serve none in the base.
     - minor
     - The plan gives the reason, the spares stay out of the RTL and the
       synthesized netlist, and every cell figure counts them apart.
     - ``make cell-kinds``; README results
   * - T1
     - The plan wrote the interrupt register's next value as ``pulse |
       (irq_stretch_synced & irq_pulse_previous)`` with no reset term, while
       its gates AND the stretch term with the synchronized ``rst_n``. With
       ``rst_n`` falling in a pulse's cycle, that formula gives 1 on the next
       edge and the gates give 0, so a patch written from the formula would
       fail equivalence.
     - major (text)
     - The RTL clears both registers on the synchronized reset, as the gates
       do: release 1.4's next value carries the reset, which also clears
       ``irq_pulse_previous``, and the AOI21 gates the stretch term. The plan
       (11.1) now says so.
     - sign-off ``equiv`` and ``rtl`` on the changed top; bench case
       ``rst_n`` in mid-pulse
   * - T2
     - The plan's setup figures (25.2 and 32.7 ps) did not say whether they
       held the 27 ps uncertainty and 5% OCV, so the interrupt path could
       have been negative at sign-off.
     - minor
     - They hold the uncertainty and come from the stage's own extraction.
       The plan (11.3) adds sign-off's figure, +23.2 ps of setup on that path
       and +12.5 ps of hold.
     - sign-off ``slack`` on the changed top
   * - T3
     - The frozen list leaves metal 5 and V4 open to every net, though only
       the write data bit may change there, and the plan named metal 1 as a
       routing layer where the statement of work routes on M2 and above.
     - minor
     - The touched nets route on M2 to M4 with pin access on M1, and the
       write data bit on M2 to M5. A project check compares both layouts
       net by net and fails where any other net changed on metal 5 or V4.
     - ``make stretch-layers`` and its bad case
   * - T4
     - The crossing net and the new flip-flops' QN nets had no load or slew
       figure, and a metal-only change cannot buffer them.
     - editorial
     - The plan (11.3) gives the crossing net's 16 um, four loads, 5.2 fF
       and 80 ps slew at SS, and the other QN nets' figures.
     - sign-off ``electrical`` on the changed top
   * - T5
     - The specification counted the end of a ``presetn`` clear from the
       ``pclk`` edge where the clear lands, which is the first or the
       second edge after ``presetn`` falls, so a testbench counting from the
       first edge could fail a correct netlist.
     - minor
     - The specification (7) counts from the second ``pclk`` edge after
       ``presetn`` falls.
     - bench case ``presetn`` in mid-pulse
   * - T6
     - The specification said that every pulse is at least two cycles long
       while the bit is 1, which fails when a write clears the bit so that
       it takes effect on the edge that ends a pulse.
     - editorial
     - The rule is stated for a bit that is 1 in the ``clk`` domain in the
       pulse's last cycle, and the outcome tables stand.
     - bench case enable written in each cycle of its crossing
   * - V1
     - Port shares locked as 50% and 39.6% of the period: a constraint
       written as 50% of 909 ps gives 454.5 ps and fails the 1.1 GHz limit
       of 455 ps, which the same layout must pass.
     - serious
     - The limits lock 50.05% and 39.60%, the exact shares rounded down,
       and each grade's constraints compute the budgets as 455/909 and
       360/909 of their period (plan, 12.1).
     - sign-off ``sdc`` of ``zrop`` and ``zrop_1200``
   * - V2
     - The partial-copy goals quoted as the measured 41 and 16 cycles leave
       no margin for a decoder stage that costs a cycle a tile.
     - serious
     - The goals stay release 1.1's: at most 45 and 16 cycles a tile, no
       worse with more entries.
     - ``make partial-rates``
   * - V3
     - Bus stages on the two southern banks' buses alone give read latencies
       of 5, 7, 5 and 7 cycles, and the encoder mixes words of different
       cycles.
     - serious
     - Any bus stage is placed by distance but equal in number on all four
       banks' buses. Release 2.0 needs none (plan, 12.1 and 12.4).
     - ``make bank-latency`` in R0 and MY
   * - V4
     - A stage in the conversion lanes moves a write's SRAM edge one cycle
       later while the read count stays 5, so the unchanged sequencer puts a
       drain on the write's own edge or on the partial write's reserved edge.
     - serious
     - The write offset must stay equal in all banks; a change of either
       timing moves the specification and the sequencer with it. Release 2.0
       adds no lane stage, so both stay (plan, 12.3).
     - ``make bank-latency``; the testbench's partial and mixed runs
   * - V5
     - A stage between a read request and the tile's close shortens the
       fabric latency that the four-entry descriptor queue covers at the S8
       rate.
     - minor
     - No stage is added, so the queue still covers 12 cycles (plan, 12.4).
     - run ``s8``: 8 cycles a tile
   * - V6
     - 3 mW x 1200/1100 is 3.273 mW, and 3.27 mW rounds down.
     - minor
     - The grade's limits assume 3.28 mW.
     - sign-off ``ir`` of ``zrop_bank_1200``
   * - W1
     - The plan took the bus paths as met at 833 ps from a flat slack of
       +99.4 ps, which cannot show the split of the period: with the bank
       at about 150 ps the spine's side of that path would take 556.6 ps,
       over the 524 ps budget, while a long bank side would hide it.
     - serious
     - Flat timing measures the spine's side of the worst path through each
       bank's inputs and outputs against the grade's outside budget and
       fails above it. That check found the settings into the south-east
       bank at 529.6 ps; the settings and the reset, each fanned out from
       one spine register to all four banks, keep 250 ps inside the bank in
       place of 309 ps (plan, 12.1).
     - ``make flat-timing`` at 833 and 909 ps; sign-off of both bank
       configurations with the new budgets
   * - W2
     - At 833 ps the spares cannot carry a change of release 1.5's size on
       a tight path: its gates 19 um away cost that path about 61 ps, and
       the base closes with less.
     - serious
     - The plan states the least setup slack at 833 ps on which a change
       from the spares can close (about 61 ps), and that such a change is
       signed off at both grades, each with a [frozen] configuration of its
       own (plan, 12.6). Faster spare kinds were not tried.
     - none yet: no change has been built from release 2.0's spares
   * - W3
     - Power and IR drop were not derived for the new grade: the macro power
       rises from 22.0 to 24.0 mW a bank and the switching power by 9.1%,
       and SLVT cells add leakage, so a bank above 0.917% or a top above
       1.833% at 909 ps would fail at 833 ps.
     - minor
     - The plan gives the grade's macro power and the drops of both grades
       from sign-off (plan, 12.7).
     - sign-off ``power`` and ``ir`` of all four configurations, ``make
       ir-share``
   * - W4
     - The merge loop's miss at 833 ps was not placed: if its worst path
       began at an SRAM output, its figure would rest on a typical-only view
       that the SLVT swap cannot speed up.
     - minor
     - The plan names the worst path, from an entry's valid register to an
       entry's word register, with no SRAM path missing (plan, 12.2).
     - run 31 (``make grade-paths``)
   * - W5
     - The port classes were said to have budgets 30 ps and 38 ps shorter,
       which are the outside budgets; the time inside shrinks by 45.9 ps and
       38.0 ps.
     - editorial
     - The plan gives the time inside (12.2).
     - --
   * - W6
     - The budget table put the APB ports in shift.
     - editorial
     - The APB row names ``pclk``, and the scan row shift.
     - --
   * - W7
     - The flat count of 410 failing endpoints did not add up to four banks
       of 93 and the top's 52.
     - editorial
     - The plan splits it: 372 in the banks and 38 in the spine, whose port
       budgets count from another reference register flat.
     - run 31
   * - W8
     - Sections 1 and 7 of the plan named only the 1.1 GHz figures.
     - editorial
     - Both name the 1.2 GHz grade and point to section 12.
     - --
   * - X1
     - The workload copies to D32F with no stencil surface, yet every drain
       word enabled a stencil macro, so gating alone would save 11.8 of
       23.7 mW at 909 ps and the 10% target would rest on the logic.
     - serious
     - The spine marks the banks when the copies write no stencil plane
       (interface specification, 8.3 and 8.7), and flat power is judged on
       the steady-state window.
     - ``make flat-power``: no stencil access in the workload's windows
   * - X2
     - A gate at the macro pin, hung where the pin hung, adds about 170 ps
       at SS and 70 ps at FF, and every SRAM input would need that much
       more hold delay.
     - serious
     - The gate is sized ICGx5 and hung on the tree net ahead of its pair's
       data gate (plan, 13.2).
     - SRAM clock report, SRAM-input hold buffers (cell kinds), sign-off
       hold at FF
   * - X3
     - The top counted each bank at the bank bench's power, whose gaps let
       gating cut the top's figure far more than the workload saves.
     - minor
     - The top counts each bank at the larger of its own figure and its
       share of the flat workload power (plan, 13.6).
     - top power and IR sign-off at both grades
   * - X4
     - No named run sets the stencil plane mark and then clears it: a
       capture without a stencil surface followed by one with a surface
       would write zero stencil if the clear were wrong.
     - serious
     - The bank testbench of idle reads marks the banks, then runs X8D24 and
       D32F rounds with a surface whose stencil words are checked. The
       top-level testbench of the mark makes captures with and without a
       stencil surface in turn, the first after reset and one after an idle
       stretch, and checks every stencil byte written.
     - ``make bank-idle``, ``make top-mark``
   * - Y1
     - The engine took a descriptor presented while a capture waited for
       it to become idle, although the port's ``desc_ready`` was 0, and ran
       the copy under the old settings, taking it again on every cycle
       that its queue had room. The top testbench never presents a
       descriptor then.
     - serious
     - The engine takes a descriptor only on the port's handshake
       (``desc_valid`` and ``desc_ready``), as the specification states
       (section 6).
     - ``make top-mark``, run ``seed=3,early``: fails on the earlier RTL
   * - Z1
     - Copies of different tiles waited for each other. The tile hold
       counted the copies in flight in 32 buckets of the tile index, so a
       descriptor whose tile shared a bucket with a copy in flight waited
       for that copy's last write beat. S8 copies of the tiles in rows 0 to
       7 and columns 0, 5, ..., 35 took 9.36 cycles a tile, and distinct
       tiles in random order up to 14.5 (S8), 24.0 (delta8) and 37.1 (raw).
       The rate runs walked one row, whose tiles never share a bucket
       within 32 copies.
     - serious
     - The hold keeps the tile index of the copy in each slot and holds a
       descriptor only while a copy in flight has the same index
       (specification, section 4.2; plan, section 2.1).
     - runs ``workload``, ``s8``, ``raw`` and ``partial_rate``, whose tiles
       are distinct and in random order; ``make top-hold`` (top-level testbench
       notes, section 10): fails on the earlier RTL
   * - Z2
     - After a ``presetn`` reset alone, reads of ``STATUS``,
       ``TILES_DONE`` and ``TILES_ERROR`` returned 0 for about three
       ``pclk`` cycles and then values from before the reset, outside the
       age bound. The reset cleared the ``pclk`` side of the status
       crossing while the ``clk`` side kept its snapshot.
     - serious
     - Only the ``clk`` reset resets the ``pclk`` side of the status
       crossing, so the snapshots run through a ``presetn`` reset
       (specification, sections 6 and 7).
     - ``make unit-ctl``, reads 0 to 9 ``pclk`` cycles after a ``presetn``
       reset alone (top-level testbench notes, 11.1): fails on the earlier RTL
   * - Z3
     - A start pending when ``rst_n`` fell could survive the reset: the
       abandon was the edge of the synchronized reset, which falls between
       ``pclk`` edges, so one register could take the fall a cycle before
       the other. The next start was then ignored and the ``clk`` side
       captured the abandoned start's settings.
     - serious
     - The pending start is abandoned on the level of the synchronized
       reset, and a start written during the reset is kept apart
       (specification, section 7). No other synchronizer output is used as
       data for a one-cycle event.
     - ``make unit-ctl``, a start pending at the fall with the fall's path
       to the pending start forced late for the first edge (top-level
       testbench notes, 11.2): fails on the earlier RTL
   * - Z4
     - A start written during a ``clk`` reset outlived a second ``clk``
       reset whose fall came before the third ``pclk`` edge after the
       first release (the fourth when the synchronizer's first stage
       resolves late).
       The ``pclk`` side sees the release only once its synchronizer has
       passed it, and the mark that keeps such a start clears on the edge
       after that, so the specification's abandon rule did not hold for
       every such start.
     - serious
     - The specification states that ``rst_n`` stays high for at least
       five ``pclk`` cycles between two resets (section 7; integration
       notes, 5.1). The RTL is unchanged.
     - ``make unit-ctl``, a second fall five ``pclk`` cycles after the
       release at eight phases, with the release sampled on time and late
       (top-level testbench notes, 11.3): fails on RTL whose mark clears
       two edges late
   * - X5
     - The specification did not say what the drain in the mark's own
       request, or in one just before it, returns, nor what the mark's other
       fields hold.
     - minor
     - 8.7 states the rule by request: drains in the mark's request and
       before it read as before, later ones return 0. The mark's other
       fields are 0 apart from ``rd`` and ``rd_last``.
     - ``make bank-idle``
   * - X6
     - If the settings reached the bank a cycle after the mark, a bank still
       holding D24S8 would ignore it.
     - minor
     - None needed: the ``cfg_`` ports carry the captured settings
       directly, and the mark leaves the spine's request register at least a
       cycle after them. 8.7 now states that order.
     - top testbench runs with several captures
   * - X7
     - 8.7 said every SRAM is clocked only on its accesses, but the gate is
       open in reset and shift.
     - minor
     - 8.7 says so outside reset and shift.
     - --
   * - X8
     - A gated group whose enable mixes a port input with internal state
       loses the gate's early clock from the port's budget.
     - minor
     - None: every gate's enable path is timed by sign-off's clock gating
       checks at both grades and both modes.
     - sign-off slack of ``zrop_1200`` and ``zrop``
   * - X9
     - A copy stream into a surface with a stencil plane clocks the stencil
       macros on about 16 of 17 cycles, about 5.2 mW a bank more than the
       workload, which no power figure covers.
     - minor
     - Release 2.0's figures clocked every macro on every cycle and bound
       that traffic: its drops (bank 0.43%, top 1.82% at 833 ps) stand as
       the worst case, within the 3% sum (plan, 13.6).
     - release 2.0's IR sign-off
   * - X10
     - The stencil saving counted the macros' leakage (1.03 mW), which
       gating does not remove.
     - editorial
     - 23.7 mW (13.4% of the steady total) at 909 ps; the expected total
       saving is about 15%.
     - ``make flat-power``
   * - X11
     - The register counts behind the gating rule could not be checked
       against the planned spine size.
     - minor
     - Plan 13.4 gives the counts of release 2.0's netlists (spine 14,847
       registers, 3,986 ungated; bank 2,078, 876 ungated).
     - ``make clock-gating``
   * - R7
     - The locked cell limits are twice the planned sizes, so a size check
       would pass an oversized bank.
     - minor, not changed
     - The locked figure is a ceiling. ``MERGE_ENTRIES`` sets the size, and
       the utilization check holds the 53%.
     - first synthesis counts in runs/, utilization check
   * - R8
     - The top utilization of 36% counted the cells inside the banks.
     - minor
     - The plan quotes 65% (die less notch) and 62% (bounding box).
     - utilization check
   * - R9
     - A feed point every 50 um falls inside the notch, where there is no
       M9.
     - minor
     - Feed points are taken from the M9 straps, none in the notch.
     - top IR run
   * - R10
     - A bank cannot drain the previous tile while filling the next, since
       the range takes several cycles to reach the spine.
     - minor
     - Drains settle about three tiles behind, and the range store holds one
       entry per slot.
     - run ``workload``: cycles per tile
   * - R11
     - A D24 to D32F workload with depths below 0.5 turns delta8 tiles into
       delta16.
     - minor
     - The workload's depths lie in [0.5, 1).
     - run ``workload``
