Design Review
=============

The specification was reviewed before design work by reviewers who took no
part in it and had only the requirements and the specification. They worked
concrete cases through it and reported only faults that they could show. Each
row gives the failing case, its severity, the fix now in the specification and
the test or run that covers it. Tests named ``+test=...`` are runs of the
top-level testbench (``book_tb``), and all twelve of its runs pass
(Specification, section "Verification"). Flow runs are named by their record
in ``runs/`` or by their make target.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A move of -32,768 squares to 2^30, which needs 31 bits. The 30-bit
       square reads 0 and the gamma term vanishes on the largest down-moves.
     - serious
     - The move saturates symmetrically to plus or minus 32,767.
     - ``+test=extremes``
   * - R2
     - The kit's simulation model of ``fakeram_256x128`` ORs the write data
       into the old word. A bid lowered from 1,000 to 999 reads back 1,007,
       and ``CLEAR`` leaves random contents.
     - serious
     - The project's own model of the macro overwrites the whole word, and
       simulation and sign-off use it.
     - ``+test=quotes``
   * - R3
     - A quote stalls bank 0 of one partition at record 100, so lane 0 ends
       the sweep a cycle after lane 1. A back-to-back tick then mixes two
       ticks in one sorter list, the merge takes the list late, and the top
       keeps accepting ticks while the lag grows.
     - serious
     - All banks of a partition stall together. The merge waits for
       ``best_valid`` from both partitions of a column, and ``tick_ready``
       follows the registered ``sweep_ready`` of all eight.
     - ``+test=ring_writes``, ``+test=quotes``
   * - R4
     - A record write waits for its bank while its data sits in ring
       registers. A ring reset during the wait makes the core write zeros, a
       second write during the wait is lost, and frames sent during the reset
       vanish.
     - serious
     - A frame's acknowledge bit is set only by the node that took it. A busy
       node, or one whose core is in reset, passes frames on unacknowledged
       and the ring master resends them. The core copies the address and data
       when it sees the request.
     - ``+test=ring_reset``, ``+test=ring_writes``
   * - R5
     - A quote buffered for address 200 is merged after a ``CLEAR``. The
       record then holds theo 0 and bid 1,000 and gives a sell edge of 1,000
       ticks on each tick. Quotes during a reload do the same.
     - serious
     - A loaded bit in the record, set only by a ring record write.
       ``CLEAR`` discards the buffered quotes and returns their credits, and a
       newer quote replaces a buffered one to the same record.
     - ``+test=quotes``
   * - R6
     - With the spot at 1,000,000 ticks, a core reset alone clears spot,
       spacing and surface. The first tick after the reset saturates the move
       and sends wide false edges to order entry.
     - serious
     - ``tick_ready`` stays low after a core reset until a ring write sets
       the configured bit.
     - ``+test=core_reset``
   * - R7
     - A one-tick move at a 16-tick spacing needs ``v[16]`` for node 15. A
       4-bit index wraps to ``v[0]``, and the put wing's shift lands on the
       call wing.
     - serious
     - Node indices clamp to 0 to 15 in the interpolator and in the lanes.
     - ``+test=extremes``
   * - R8
     - About 790 wires cross the cut between columns 0 and 1, and M4 and M6
       give only about 660 usable tracks in a 24 um spine.
     - serious
     - The spine is sized from the wires at its busiest cut and the usable
       tracks of M4 and M6, with a fifth of the tracks kept for the logic
       that stands in the spine (Specification, section "Spine"), which
       gives 41.04 um.
     - the spine count on the flow's global route of the routed top
       (``make book-spine-overflow``). Four spine gcells are one track
       over in runs 11 and 12, and a second quote bus register (T14) raised
       the count to 11, so the aim of no overflow in the spine is not met
       ("Top: hold padding and the spine's last gcells").
   * - R9
     - The latency table left out the candidate-order stage and the list
       output register. Ring record writes stall sweeps as quotes do, which
       the limit did not allow for.
     - serious
     - The table counts all registers and now totals 279 (chain merge). The
       281-cycle limit applies to ticks without record writes, and a tick
       that meets ``n`` writes in one partition takes 279 + ``n``.
     - ``+test=workload``, ``+test=ring_writes``
   * - R10
     - A one-cycle rank merge of three sorted lists needs about 240
       comparators of 30 bits, about 19,000 cells, more than the top's whole
       estimate.
     - serious
     - Two-list merge nodes keyed on the 17-bit edge alone, because the first
       list always holds the lower series. The top's estimate is rebuilt from
       the datapath before ``LANES`` is chosen.
     - the first synthesis's cells per unit ("Synthesis: lane count")
   * - R11
     - A surface write that the core performs during the four interpolation
       cycles reaches only some expiries of the current tick.
     - minor
     - Surface, spot and spacing writes are held from a tick's transfer
       until the last pair's row has been registered.
     - ``+test=settings``
   * - R12
     - Four entries of a 12-bit series and a 25-bit edge need 148 bits, more
       than a 128-bit beat.
     - minor
     - Edges saturate to 17 bits signed in the lanes, the sorter and the
       merge. At three lanes four 30-bit entries leave 8 bits of the beat
       for the sequence number.
     - ``+test=extremes``
   * - R13
     - The middle of the south edge lies over expiry 2, where the top may use
       only M7, and rows in the 12 um channels get no taps.
     - minor
     - ``core_clk`` enters at the middle channel with an unbuffered M5 trunk
       to the spine, and the channels are covered by placement blockages.
     - the partition's floorplan check (``make expiry-check-floorplan``),
       and the top's (``make book-check-floorplan``), which checks pin
       sides, the channels' blockages and widths, and ``core_clk`` within
       1 um of the middle channel's centre

Second review
-------------

The revised specification was reviewed again in the same way. Six more
faults were found and fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The partitions' lists had no flow control. With ``result_ready`` low
       for 5,000 cycles, or a ``CLEAR`` that holds up one partition during
       back-to-back ticks, a list is overwritten by the next sweep and one
       result mixes two ticks.
     - serious
     - ``best_taken``. A partition keeps its list until the top takes it,
       and ``sweep_ready`` is low while a list waits. ``tick_ready`` also
       limits accepted ticks without a delivered result to four.
     - ``+test=quotes`` (``result_ready`` low for 5,000 cycles, four ticks
       pending), ``+test=clear`` (clears during back-to-back ticks)
   * - S2
     - A core reset alone during the handshake of the ``CONFIG`` write
       replays the write after the reset, and ``tick_ready`` opens on a
       cleared surface.
     - serious
     - After a core reset the core side of each crossing is unarmed. It
       acknowledges a pending request without performing it and arms once it
       has seen the request low.
     - ``+test=core_reset`` (``CONFIG`` frames cut by core resets at offsets
       of 0 to 21 cycles)
   * - S3
     - An empty result entry cannot be told from a real one.
     - serious
     - Real edges saturate to plus or minus 65,535. An empty entry has edge
       -65,536 and series 0.
     - ``+test=extremes``
   * - S4
     - A quote buffered before a ring record write to the same record is
       merged after it and puts older prices over the new record.
     - serious
     - A ring record write removes any buffered quote for its record and
       returns the credit. The later of the two wins.
     - ``+test=settings`` (record write after a buffered quote)
   * - S5
     - ``sweep_ready`` admitted ticks whose sweep then had to wait for the
       running one. Latency reached 434 cycles against the limit of 281, or
       338 after 60 quote writes in the previous tick.
     - serious
     - ``sweep_ready`` rises only when the running sweep will end before the
       new sweep's first read, and ``tick_ready`` is held low for 8 cycles
       after each transfer.
     - ``+test=ring_writes`` (the tick after 60 quote writes takes 279
       cycles)
   * - S6
     - The spine was sized at the cut between columns 0 and 1. With the merge
       tree about 1,025 wires cross between columns 2 and 3, more than the
       roughly 930 usable tracks of a 34 um spine.
     - serious
     - The merge is a chain from west to east, and one list crosses each
       cut. Latency becomes 279 cycles.
     - ``+test=extremes`` (equal edges across all eight partitions), the
       top's global route
   * - S7
     - After placement of the top, the path from a partition's list register
       through its pins, the spine and the column's merge node into ``B_c``
       missed the clock by 65.1 ps. Port buffers on either side only moved
       the miss across the boundary, because the path needs about 1,000 ps.
     - serious
     - Each partition's list is captured at the top's pins in ``C_e`` before
       the merge. Latency becomes 280 cycles, one inside the limit of 281.
     - ``+test=workload`` (latency 280 on all 12 ticks), the top's placement

Review of the halt mask
-----------------------

The halt mask of release 1.1 was reviewed in the same way, from Interface,
sections "Top registers (hop 0)", "Halted expiries", "Requests that meet" and
"Resets of one domain", and Specification, sections "Merge and result" and
"Halt mask". Cases were worked cycle by cycle through the schedule, the
draft RTL patch and the resynthesized netlist, and the patched RTL was
simulated with the twelve runs of the testbench and with a directed bench
that writes ``HALT`` around the list takes at nine phases of ``ring_clk``.
The empty list, the result with all eight bits set, a halted expiry made late
by a record write, a core reset in a halted tick, the read-back and a write
held by the interpolation behave as specified, and the new gates have free
sites beside their pins. The faults found are these.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Specification, section "Verification", names no run or case that
       covers ``HALT``, and the RTL patch of the change comes with no change
       to the bench or the reference model. The twelve runs of release 1.0
       pass on the patched RTL, and they pass as well on a copy in which the
       capture registers never load the empty list, so they cannot cover the
       change.
     - serious
     - The reference model drops the candidates of each expiry whose bit is
       set when its list is taken, and accepts either list in the window of
       Interface, section "Halted expiries" (the bench checks that window
       at its bounds as it sees the ring, as Specification, section
       "Verification", says). The runs write single bits and
       all eight, read the mask back after a write with data 15:8 set, write
       at stepped offsets around the takes of a tick with a late expiry
       and early enough that the new mask must apply,
       write while ``result_ready`` holds four results and cut a halted tick
       with a core reset. Section "Verification" lists these cases and the
       runs that hold them, and the ECO's sign-off runs them.
     - ``+test=settings`` and ``+test=core_reset`` with the ``HALT`` cases;
       ``make halt-window-cases``
   * - H2
     - Interface, section "Halted expiries", makes the tick transferred in
       ``x - 250`` the first whose result surely reflects the write. The
       top's node takes the frame nine ring cycles before it leaves
       ``ring_out``, and ``HALT`` holds the new value 5 to 11 cycles after the
       ring clock edge that takes the frame from ``ring_in``, 27 to 34 cycles
       before ``x`` (writes held by the interpolation included). A tick transferred
       in ``x - 280`` has its lists taken in ``x - 8`` and always uses the new
       mask, yet the section leaves its order free. Even the general bound of
       20 cycles after ``ring_out`` gives ``x - 251``. The old-mask bound is
       13 cycles loose in the same way, because every list taken before
       ``y + 5`` uses the old bit. The take cycle does not depend on
       ``result_ready`` either, since the merge and the result register hold
       the four ticks that the book admits.
     - minor
     - With one cycle more for the synchronizer, ``HALT`` changes 5 to 12
       cycles after that edge and at least 26 cycles before ``x``. Every tick
       transferred in cycle ``x - 298`` or later uses the new mask, and every
       tick whose sell beat is transferred before cycle ``y + 13`` uses the
       old one. The take cycle is ``T + 272`` plus the write cycles of the
       expiry, whatever ``result_ready`` does. The row in section "Requests
       that meet" changes to match.
     - ``+test=settings`` (``HALT`` writes at stepped offsets from a tick's
       transfer)
   * - H3
     - Specification, section "Halt mask", counts the six mask wires at the
       cut between columns 0 and 1 against 790 wires. Section "Spine" counts
       865 there and builds the spine for exactly those (865 / (26.39 x 0.8)
       = 40.97 um, built 41.04 um, 866 tracks with a fifth kept), so 871
       wires are about five tracks over its rule. The new enable nets also fan out
       over the south capture registers, which start 3 to 4 um above the
       south row, in the band where four gcells are over in run 12 and where
       a second quote register raised the count to 11 ("Top: hold padding
       and the spine's last gcells").
     - minor
     - The section counts 871 wires against 866 tracks and takes the six
       from the fifth kept for the spine's logic. The ECO must leave no more
       spine gcells over than release 1.0, which is four.
     - the spine count in a fresh global route of the changed top
       (``make book-eco-spine-overflow``): 3 gcells in run 14, the same three
       as on release 1.0's routed top
   * - H4
     - The cell table of section "Cells and placement" adds up to 216
       (8 + 38 + 90 + 8 + 8 + 64), not 226. Each new enable drives 208 gates
       in the resynthesized netlist, not 216, and the mask wire to column 3
       runs 500 to 550 um (core registers at x = 46 to 52 um, ``C_6`` and
       ``C_7`` at x = 546 to 599 um), not 450. About 660 nets with as many
       neighbours again makes 1,320, above the bound of 1,200. The count
       also leaves out the nets of the replaced read mux (75 cells in release
       1.0) and the nets of the four column enable trees (12 or 13 each) that
       lose 1,664 loads.
     - minor
     - ``cells_added`` is derived as 216 + 214 = 430 against its goal of 450.
       The nets are counted as about 780, and ``nets_rerouted`` is bounded at
       1,600.
     - the ECO's goals ``cells_added`` and ``nets_rerouted``
   * - H5
     - Section "Cells and placement" brings the new cells in under the names
       of the resynthesized netlist. Synthesis numbers gates afresh, and all
       70 new gates of the capture logic already name other cells of release
       1.0's routed top. The enable ``u_merge_chain._09193_`` (AND2x4) is a
       capture AND2 of release 1.0, so the copy clashes with cells that stay.
     - minor
     - Copied cells and nets get names of their own with a common prefix,
       and only registers are matched by name. The equivalence proof of the
       ECO netlist against the resynthesized one then checks the copy.
     - the equivalence check of the ECO's sign-off
   * - H6
     - The plan removes release 1.0 cells that lose their last load (the 64
       AND gates of bit 16, buffers of the column enables and parts of the
       old read mux). The frozen check of sign-off counts a removed start
       cell as a change of placement, and the ECO's configuration excepts
       only the ``HALT`` flops, so the check fails.
     - minor
     - The plan lists the removed cells, and the configuration names them
       under except with the reason. Bit 16 can also keep its AND gate with
       an OR2 in front (``!column_reset & (halt[e] | bit)``), so no capture
       gate is removed.
     - the frozen check of the ECO's sign-off
   * - H7
     - The eight ``HALT`` flops stay off the chains, and each gates the 216
       capture bits of its expiry. In shift they load ``op_data`` whenever
       the shifted core port bits form a write to 0x084, and no chain can set
       them, so in a capture cycle the capture bits take unknown values
       unless ``column_reset`` is loaded high. The partition's own floorplan
       check refuses any register with no scan form.
     - minor
     - The eight flops are swapped to scan flops and stitched at the end of
       the top's segment of chains 0 to 7, one each, which keeps the eight
       chains equal in length.
     - the scan shift simulation of the ECO netlist, with each ``core_clk``
       chain one flop longer
   * - H8
     - Specification, section "Data path" (Top), still says that the top's
       ring node reaches the core registers ``SURFACE``, ``SPOT``,
       ``SPACING`` and ``CONFIG``.
     - minor
     - ``HALT`` is added to that sentence.
     - ``+test=settings`` (register map)

Review of the speed grade
-------------------------

The speed grade was reviewed in the same way, from the requirements, the
plan and Specification, section "Speed grade at 1.15 GHz", with the
constraints and the flat timing, budget, insertion and cell-share reports of
release 1.1 (run 15) and of the trial at 870 ps (run 16). The cases worked
were the sorter's compare and shift at 870 ps, an SRAM read at the slow
corner, the spine register to the farthest partition pin under the 580 ps
share, the tick port under its 390 ps delay, the merge to the east edge
under the 435 ps result delay, hold at the fast corner with more SLVT cells,
the SLVT share at its cap and the insertion cap with a deeper tree. The
sorter (+73.5 ps), the SRAM read (+472.6 ps), the spine budget in all eight
placements, the tick and result ports, the SLVT share, insertion and skew,
latency, outlines, pins and the IR drop scaled to 870 ps were found sound in
the trial. The faults found are these.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The locked testbench fails ``+test=settings`` at 870 ps: 10 of 15
       ``HALT`` writes placed 242 to 246 core cycles after a transfer land
       within 32 cycles of the list capture, and the run asks for 15. The
       offsets are core cycles tuned at 940 ps, and a frame's ten ring
       cycles are 46.0 core cycles at 870 ps against 42.6 at 940 ps. No
       result differs from the model.
     - serious
     - None in the grade at first, because the testbench was locked. The
       testbench now holds at both periods: it places its trials from the
       ring edges, checks the window at ``x - 301`` and ``y + 13`` at
       870 ps, and its twelve runs pass at 940 and 870 ps. The grade's
       netlists are proven equal to release 1.1's RTL.
     - sign-off bench and coverage of ``expiry_1150`` and ``book_1150``;
       ``make halt-window-cases``; ``make grade-equiv-final``
   * - G2
     - The minimum output delay of -15 ps was argued from a list register
       clocked within 20 ps of the mean with 31 ps of clock-to-output, which
       gives 11 ps, and the partition's hold check adds 8 ps of uncertainty
       and the 5 % derate. The trial never timed it, and the ring and scan
       outputs were not covered by the argument.
     - serious
     - The promise is timed, not argued: the partition's constraints carry
       it on every output, its flow pads the outputs that fall short (38
       hold buffers more than in the trial) and its sign-off checks output
       hold at the fast corner in both modes. The specification counts the
       pin buffer and gives the padding.
     - output hold items of the sign-off of ``expiry_1150``; port budgets
       at all eight placements (``make grade-reports``)
   * - G3
     - Several grade margins are smaller than the change between two runs:
       the spine budget (14.4 ps), the top's hold at the list pins (5.9 ps
       used of 15) and the scan hop of chain 3 (7.8 ps of 320 ps), while the
       insertion and skew limits leave room for 40 ps of drift.
     - minor
     - Accepted. Each run checks every budget at all eight placements, and
       run 17 gives 16.0 ps, 6.7 ps of margin and 63.9 ps. A bound on the
       spine and capture registers' arrival against the partitions' mean was
       not added, since the budgets are the bound that matters.
     - port budgets in every ``make signoff``
   * - G4
     - The plan said that only ends under the 10 ps margin are padded, yet
       113 flat endpoints of the trial hold by less than 10 ps at the fast
       corner, the worst +4.2 ps at a quote input.
     - minor
     - The specification now says that the margin acts in each level's own
       timing in the flow, where the top sees the partition through its
       timing view, and that flat timing can read less. Flat hold is checked
       on every build: +8.9 ps in run 17.
     - flat timing, both modes, fast corner
   * - G5
     - Flat timing would time the SRAM with the top's 5 % derate, since
       only the partition's constraints double it.
     - none
     - Not a fault: the flat timing script sets the 10 % derate on
       ``fakeram_256x128`` after reading the top's constraints, and the path
       classes read the same design.
     - ``scripts/flat_design.tcl``
   * - G6
     - Two rows of the period table quoted other paths: the ring row was a
       reset synchronizer and a crossing, not a hop, and the list capture row
       repeated the merge chain. The core-to-ring crossings are bounded by
       the core period, while section "Crossings" said one period of the
       receiving clock.
     - minor
     - The path classes now keep crossings, reset inputs, ring hops, list
       capture and merge nodes apart, and section "Crossings" states the
       core period in both directions, which is the tighter bound.
     - ``scripts/path_classes.tcl`` in the runs record
   * - G7
     - The text said that the whole 70 ps comes out of the book at its
       ports, named columns 1 and 3 only for the list pins that missed, kept
       the ring and shift budgets as release 1.0's though their outputs now
       carry a minimum, and pointed to figures that were not given.
     - minor
     - Corrected: the book loses 40, 45 and 35 ps at its tick, quote and
       result ports, columns 1 to 3 missed, the minimums are in the budget
       table, and the SLVT and hold figures are given.
     - this review
   * - G8
     - Interface, section "Halted expiries", gave the mask's change at
       940 ps as 5 to 12 cycles after ``y`` or later by up to the 8 cycles
       of an interpolation. In the RTL a write held by the interpolation of
       a tick transferred in ``y - 2`` to ``y + 3`` loads the mask in
       ``T + 8``, no later than ``y + 11``, and the bounds ``x - 298`` and
       ``y + 13`` are derived from a change by ``y + 12``.
     - minor
     - The sentence now counts the held write inside the 5 to 12 cycles, as
       the table for 870 ps does. The bounds of 26, 298 and 13 cycles are
       unchanged.
     - ``+test=settings``, the fifteen trials with the write held by an
       interpolation and a tick in ``x - 298`` (``x - 301``), at both
       periods

Review of the testbench at both periods
---------------------------------------

The testbench change that made it hold at 940 and 870 ps was reviewed from
the requirements, the specification and the bench diff, by concrete cases
worked through it at both periods: one write one cycle before and one after
each bound, a ring frame that meets a tick on the same edge, a core reset in
the middle of the trials, and the ``CLEAR`` trials at 870 ps. The bound
classification one cycle either side of each bound showed no fault. Nor did
edges that meet, tried with the first ring edge moved to 3.330 ns and
3.335 ns so that they meet at each period, where the ``settings``, ``clear``
and ``core_reset`` runs pass and a ``HALT`` write sampled on a meeting edge
changed the mask in ``y + 6``. A core reset during halted ticks and the
``CLEAR`` trials at 870 ps (9 ticks on plan and 4 behind the clear, 80 of 80
requests inside the sweep) were sound as well. The faults found are these.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Nothing tested the old-mask bound ``y + 13``. An RTL that loads the
       mask register from the captured operation, so that a list taken in
       ``y + 4`` uses the new bit, passed ``+test=settings`` at both periods.
     - serious
     - Fifteen trials put the sell beat in ``y + 11``, ``y + 12`` and
       ``y + 13``, five of each. That RTL fails them at both periods with
       five results that differ from the model.
     - ``+test=settings``; ``halt_window_mask_early_1``,
       ``halt_window_mask_early_2`` and
       ``halt_window_mask_early_capture``
   * - B2
     - No trial had a ``HALT`` write held by an interpolation. An RTL that
       drops every held write passed five runs at both periods, and one that
       loads held writes 2 cycles late (change in ``y + 13``) passed
       ``+test=settings``.
     - serious
     - Fifteen trials hold the write behind a tick transferred in ``y - 2``
       to ``y + 3``, with a tick in ``x - 298`` (``x - 301``) that must take
       the new mask. Both RTLs fail them at both periods, with 8 and 2
       results that differ from the model.
     - ``+test=settings``; ``halt_window_held_dropped`` and
       ``halt_window_held_late_2``
   * - B3
     - A ``HALT`` write acknowledged within about 40 cycles after a core
       reset ended was marked unsure, which left every later tick free
       until the next write applied. Three ticks behind a write of
       ``8'hff`` 20 cycles after a reset were all window ticks, and an RTL
       that ignores ``HALT`` writes for 150 cycles after a reset passed at
       both periods. A write sampled in the three ring cycles after a reset
       began was left free in the same way, though it is discarded.
     - minor
     - An acknowledged write sampled at one of the first three ring edges
       after the reset began is discarded, and any other is held to its
       bounds. ``+test=core_reset`` places three writes at those edges,
       which must leave the mask at 0, and a write 20 cycles after a reset
       whose three ticks must each be held to its mask (3 and 3 at both
       periods).
     - ``+test=core_reset``; ``halt_window_reset_quiet_150``
   * - B4
     - The ``CONFIG`` trials and the reset with traffic in flight used core
       resets of 10 and 12 cycles, below the minimum of 24. At offsets -4
       and -1 the frame is sampled after the reset began, yet the count
       needed all eight frames taken, so a node that learns of the reset
       sooner and passes the frame on would fail it.
     - minor
     - Every core reset of the testbench lasts 24 cycles. Where the reset
       began first, a frame passed on counts as well as one taken and
       discarded, and the count still fails when a trial misses its drive
       edge or reset cycle.
     - ``+test=core_reset``, 8 of 8 at both periods
   * - B5
     - ``HALT_NEAR`` was counted from ``y``, where release 1.1 counted it
       from the cycle in which the frame is driven, 4 or 5 cycles earlier,
       so the 32 cycles had become 36 or 37.
     - minor
     - It is counted from the cycle of the drive again, still 32 cycles.
     - ``+test=settings``, 15 of 15 lead ticks at both periods

Review of the spare cells
-------------------------

The spare cells of the speed grade (Specification, section "Spare cells")
were reviewed from the requirements, the specification's floorplan and
spare sections and the flow's diff, by fixes worked through the routed
layouts of both grade levels: a valid gated at the partition's quote port,
a sticky bit on a result bit of the top, and a hold repair in the spine.
For each, the spares were connected in a copy of the database and timed
with the level's constraints and parasitics, the new wires as capacitance
only. The lattice's cover, the reach of every register at both levels, the
spare flops' absence from chains and trees, the SLVT share and the tie
nets' layers showed no fault. The hold repair worked: between
``delivered_spine[1]`` and ``delivered_spine[0]`` (+20.4 ps at the fast
corner), cluster ``c28`` stands 22.0 um away and its BUFx2 adds 24.8 ps, as
does its pair of inverters. The faults found are these.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A sticky bit on the top's result bit ``result_data[0]`` (615.1,
       117.0 um) finds cluster ``c43`` 10.0 um away, but nothing can read
       the spare flop. The only core read path is the ring's return data in
       the west column, about 550 um away, and the top's unused core
       addresses read as 0 with no multiplexer input left to rewire. The
       spare flops are outside the scan chains, so scan cannot see the bit
       either.
     - serious
     - Open. The RTL of the grade is frozen, so no observation point can be
       added in this release. The specification now limits a sticky bit to
       one whose value reaches a register that is already read, which at
       the top means within reach of the ring's return data, and names a
       reserved status address with tied read inputs as the change that a
       future RTL revision must carry.
     - not covered; listed under the README's weaknesses
   * - S2
     - Every clock leaf with a sink within 15 um of cluster ``c43`` is
       behind a clock gate (the result register's and the merge's). The
       nearest sink of an ungated leaf is 58.2 um away, beyond the top's
       30 um reach. A flop added there captures only while that gate is
       open, and the merge's leaves are clocked early.
     - minor
     - The specification and the integration notes say that a new register
       takes a leaf whose gate is open in every cycle in which the register
       must capture, or its set and clear also go into the gate's enable,
       which takes a second cluster.
     - not covered by a check
   * - S3
     - Gating the partition's ``quote_valid_in`` with
       ``u_sweep_control.clear_running`` through ``spare_c07_nand0`` and
       ``spare_c07_inv0`` takes its slack at the slow corner from +79.2 to
       +23.2 ps, 56 ps where the plan gave about 50, because an AND term is
       two cells. A gating fix needs three wires, and the condition's wire
       is not bounded by the reach: ``u_ring_core_port.busy`` stands 44.8
       um from the register, and its wire to ``c07`` runs about 62 um round
       the middle bank.
     - minor
     - The specification costs an AND or OR term as two cells, gives the
       measured 56 ps, and says that the wire from the condition's register
       is bounded only by the distance between the two registers.
     - the review's trial on the routed partition
   * - S4
     - The specification gave the spine band over the south row's list pins
       as 15 um, and the flow keeps 9 um, so nine clusters stood 0.15 um
       inside the band as written.
     - minor
     - The specification gives 9 um, with the trial of 15 um that left 14
       spine gcells over capacity against 8. The spare check now tests the
       band (``make grade-spares-check-band``): on release 1.4's top it
       finds 7 cells of clusters c22 and c42 0.090 um inside it, in the row
       across its edge, since the placement stage blocks bins and the
       legalizer moves cells into that row. Open: the stage must block
       whole rows up to the band's edge. Release 1.6, which carries only
       its four repairs, places its spares with the same stage, and 3 cells
       of clusters c26 and c34 stand 0.090 um inside the band.
     - ``runs/grade-spares.rst``; ``runs/release-1.4.rst``, "The spine
       band in the spare check"
   * - S5
     - The specification's table of amounts held placeholders, and its one
       filled figure (28 clusters, 476 cells) was out of date after the
       partition's grid changed.
     - minor
     - The table is filled from the spare check of the routed levels.
     - ``make grade-spares-check``
   * - S6
     - The specification says that the tie cells are held by dont_touch, and
       the placement stage set it on the other spare gates and on the tie
       nets only.
     - minor
     - Open. With dont_touch on the tie cells the top's repair placed its
       inverters differently and left ``u_expiry7/node_vector[99]`` 11.4 ps
       over its budget, so the tie cells stay free, as in the layout that
       met every budget. No repair step removed or changed a tie cell in
       either layout, and the specification now says that only the gates
       and the tie nets are held.
     - ``make grade-spares-check`` (every cluster complete)
   * - S7
     - A fix script that finds spares by name meets tie nets named
       ``spare_cNN_low0`` and ``low1`` after roles ``tie0`` and ``tie1``,
       finds no constant 1 in a cluster, so an OAI21 made from the OAI22
       costs an inverter, and finds clusters that legalization spread to
       5.35 um and five rows, beyond the 4.3 um and two rows written.
     - minor
     - The specification names the tie nets after their roles, states that
       a constant 1 takes a tie cell and an inverter, and gives the
       clusters' size after legalization (at most 7.1 um and nine rows in
       run 21). The spare list gives every cell's
       origin.
     - the hand-off folder's ``spares.csv``

Review of the indicative ticks
------------------------------

Release 1.5's change (Specification, section "Indicative ticks"; Interface,
section "Indicative ticks") was reviewed by a reviewer who took no part in it
and had the requirements, the plan and the change's description. The review
evaluated the changed netlist's next state of ``in_flight[2:0]`` and
``sequence_valid`` for every input case against release 1.4's with the
transfer replaced by ``transfer & !flag``, and found no difference. It worked
four and more indicative ticks in a row against the four awaited results,
the 8-cycle spacing, an indicative tick after a core reset, the settings
hold and the ``HALT`` window, the reach and layers of the change's wires and
the spare check after the change. The faults found are these.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - ``core_rst_n`` is sampled low at edge E1, and ``west_reset`` is high
       from E5. ``tick_ready`` is a register that the reset clears at E6, so
       in the cycle from E5 to E6 it can still be high, and a tick offered
       then is transferred at E6 and dropped, while the logic behind the
       port is in reset. ``quote_ready`` and ``result_valid`` are registers
       reset in the same way. This holds in releases 1.0 to 1.5.
     - serious
     - Fixed in release 1.6: the region's first reset stage
       (``west_reset_early``, ``east_reset_early``) clears all three as
       well (Specification, section "Repairs of release 1.6"). Releases 1.0
       to 1.5 keep the fault.
     - ``+test=reset_ready`` (a tick, a quote and a waiting result beat in
       that cycle)
   * - I2
     - After the change 92 of the top's 7,909 registers lie beyond 30 um of
       a complete cluster, the worst ``u_tick_ingress.sequence_valid`` at
       38.83 um from c16, so a second fix to the tick ingress has no
       complete cluster within reach. c15 alone accounts for 91 of them.
       The specification promised figures and gave none.
     - serious
     - The specification gives the figures and says that the reach rule no
       longer holds for release 1.5's top. The spare check counts used
       cells out of their clusters and reports the registers beyond reach.
       Release 1.5 keeps the miss. Release 1.6's top is placed afresh, with
       every register within 27.22 um of a complete cluster.
     - ``make grade-spares-check-eco``
   * - I3
     - The specification said that the flag passes five cells and that its
       shortest hold path runs through the adder of bit 0. It passes eight
       cells to ``sequence_valid`` and ten to ``in_flight[1]``, and by the
       per-spare cost of section "Reach" the six spares to the count would
       miss setup. The shortest hold path is the one to ``sequence_valid``.
     - minor
     - The specification gives the cell counts and the measured slack of
       each changed path at SS and FF against release 1.4's.
     - ``make grade-changed-paths-1150-eco``; sign-off slack
   * - I4
     - The specification cited a runs record that did not exist yet and an
       equivalence proof that was still running.
     - minor
     - The runs record is written, with the proofs' results.
     - ``runs/release-1.5.rst``; ``make grade-equiv-book-1150-eco``;
       sign-off equiv and rtl
   * - I5
     - The specification counted eleven new nets (there are twelve), put c04
       11 um from the flag's pin (13.2 um) and the flag's wire at about 50
       um (it is routed at 63.9 um).
     - minor
     - Figures corrected from the DEF.
     - the runs record's net list
   * - I6
     - A row of "Requests that meet" let an indicative tick follow an
       ordinary one by 9 cycles. ``tick_ready`` stays low until every
       partition can start another sweep, 256 cycles after the ordinary
       tick with nothing stalled.
     - minor
     - The row gives the two orders apart.
     - ``+test=workload`` (an indicative tick 256 cycles after an ordinary
       one, and an ordinary one 9 cycles after it)
   * - I7
     - "Accepted" was defined after its first uses, and the two sentences
       that give ticks every 256 cycles are false once indicative ticks are
       offered (the next ordinary tick then comes after 265 cycles).
     - minor
     - "Accepted" is defined in "Top ports", and both sentences are limited
       to traffic without indicative ticks.
     - ``+test=workload`` (the interval over ordinary ticks with no
       indicative tick between)

Faults of releases 1.0 to 1.5
-----------------------------

The faults below lie in code that every release up to 1.5 shares. They were
shown on release 1.5's top at 870 ps and 940 ps, and release 1.6 mends them
(Specification, section "Repairs of release 1.6"), with row I1 above.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A quote to record R waits in the quote input register for a credit
       while four earlier quotes fill its partition's buffer. A
       ``RECORD_WRITE`` frame for R is sampled on ``ring_in`` after it. The
       write removes only the buffered quotes, the waiting quote enters the
       buffer after the write and is merged into the new record, so later
       ticks price R with the old quote's prices on the new record. This
       breaks the rule of Interface, "Requests that meet", for a quote and a
       record write.
     - serious
     - The top marks each ``RECORD_WRITE`` frame that it samples, and the
       quote router drops a waiting quote to that record. Quotes forwarded
       before the drop reach the buffer before the write searches it.
     - ``+test=quote_write_order``
   * - R2
     - A ``RECORD_READ`` is taken and a core reset reaches the core side
       before the read completes, or after it has raised acknowledge but
       before the node has copied the record. ``STAGE0`` to ``STAGE7`` keep
       their old contents, since the core side acknowledges the request
       after the reset with its load flag cleared. A discarded read must
       return 0, and a read that the core completed returns its record.
     - serious
     - The core side acknowledges a request pending at the reset with data
       0 and the operation's load flag, and keeps a raised acknowledge and
       its data through the reset until the node's request falls.
     - ``+test=record_read_reset``, ``+test=rdata_read_reset``
   * - R3
     - A core reset that reaches the core side in the cycle before the ring
       node first sees its acknowledge clears the acknowledge, the returned
       data and the load flag at once, while the node can still see the
       acknowledge through its synchronizer and copies the data. Each bit
       copied can be the old value, the read value or 0, or go metastable.
       The crossing's waiver in the sign-off configuration assumes the data
       stable while the acknowledge is high.
     - serious
     - The returned data and load flag change only while the acknowledge
       is low, and a raised acknowledge is kept until the request falls.
     - ``tb/handshake_rules.sv``, bound into every run on the RTL
