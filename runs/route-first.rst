Routing: first layout and sign-off
==================================

The three-lane partition was taken from the placed database of "Placement:
three banks" through the clock tree, global route, detailed route, fill and
GDS, and the whole sign-off was run once on the result. Placement is
unchanged: the placed DEF is identical to the earlier one, and the
floorplan check gives the same figures (52.77% and 56.70% used, 609 signal
pins, 593 flops on each ``core_clk`` chain and 191 on the ``ring_clk``
chain, ``scan_en`` fan-out 25). The stages from the clock tree to the GDS
take under three minutes on 8 threads, the sign-off 18 minutes.

Every stage from the clock tree on is timed and repaired at the slow and
the fast corner, with a hold margin of 10 ps. The tree is built from LVT
``BUFx12f`` cells under a ``BUFx16f`` root, with clock wires estimated on
M5, a skew bound of 30 ps and a sink slew bound of 70 ps at the slow corner.
The banks' clock pins are taken off the clock net before the tree and join
the nearest leaf of the register tree after it (6.6 to 8.6 um from the leaf
buffer), so that they get no tree of their own. The constraints are then
read again, so that the port budgets count from the tree's mean arrival,
and setup and hold are repaired, once more for hold with ``scan_en`` and
``test_mode`` high to reach the scan hops. The scan enable buffers are kept
as placed. Signals route on M2 to M6, and the supply pins stay on the M6
straps.

Bank pins off the M4 tracks
---------------------------

The first global route stopped before routing, because none of the 801
bank pins had an access point. The banks stand on the core's south edge at
y = 0.270 um, one row above the die's, since the change in "Placement: pin
strip and south margin". Their M4 pins then lie 30 nm above the M4 tracks,
which start at 0.012 um with a 0.048 um pitch, and the router cannot enter
them. Until then no run had gone past a trial global route.

The banks cannot move without changing the placement, so the M4 tracks are
laid again before global routing, from y = 0.042 um at the same pitch,
through the bank pins. The flow's DRC deck does not hold wires to the
tracks, and no cell has a pin on M4. The lasting cure belongs to the
floorplan: banks at y = 0.288 um, on the platform's M4 grid, with the
floorplan check told to allow it.

Net names
---------

Sign-off's first run could not read the final netlist::

   ERROR rtl          0 of 1 items passed, 11 s
           error run: yosys exited with 1: build/signoff/expiry-full/layout/final.v:140331:
           ERROR: Failed to detect width for identifier \scan_out_0_buffer!
   FAIL  parasitics   0 of 3 items passed, 273 s
           fail SS: 267 of 28263 loaded nets have no or partial parasitics (unrouted or open?):
           scan_out_0_buffer, scan_out_1_buffer, scan_out_2_buffer, scan_out_3_buffer, scan_out_4_buffer and 262 more

Scan stitching names each of its buffers and the net that the buffer
drives alike (the scan output and long-hop buffers and the 217 scan enable
buffers, 267 in all). DEF keeps instances and nets apart, but Verilog and
SPEF do not, so the netlist failed to parse and those nets lost their
parasitics. Every check that reads the netlist (gatesim, equiv, rtl,
structure, crossings, power, ir) stopped there. The final stage now renames
each such net with a ``_net`` suffix before the final database, DEF,
netlist and parasitics are written. The routed DEF is otherwise line for
line the same, so the checks that were hit were run again on it alone
(``--only``).

Crossings
---------

The crossings draft listed 407 crossings in four groups, now covered by
four ``[[crossing]]`` entries: the request and acknowledge synchronizers,
the core reset into the ring domain, the operation and stage words that the
ring node holds while ``request`` is high, and the read data and load flag
that the core holds while ``acknowledge`` is high. A run of that check alone
passes them::

   PASS  crossings    6 of 6 items passed, 79 s

Results
-------

Timing is sign-off's, on extracted wires, in func mode. Shift mode has the
same hold slack and 488 ps or more of setup slack.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - mean ``core_clk`` arrival (ps)
   * - slow
     - 29.2
     - 0
     - 26.4
     - 0
     - 169
   * - typical
     - 109.1
     - 0
     - 15.3
     - 0
     - 125
   * - fast
     - 144.3
     - 0
     - 7.7
     - 0
     - 102

The worst setup path runs from ``lanes[0].u_pricing_lane.weight_vega[12]``
to ``vega_high[21]``, and the worst hold paths enter at ``node_vector``
into the parameter copies, whose minimum input delay is 0.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - ``core_clk`` register arrivals, slow / fast corner
     - 162 to 183 ps / 93 to 111 ps
   * - ``ring_clk`` mean arrival, slow corner
     - 102 ps
   * - clock skew, port register skew
     - 21 ps, 14 ps
   * - clock pin slew at the typical corner
     - 47.5 ps (limit 60)
   * - clock buffers, hold buffers
     - 148; 1,126 after the tree and 323 at global route
   * - placed cells (no fill or taps), utilization
     - 26,114, 57.9%
   * - wire length, vias
     - 213,186 um, 277,947
   * - router violations, judged DRC markers
     - 0, 0 (14,005 markers in rules that stock blocks break)
   * - power, static drop
     - 26.2 mW (18.0 mW of it the banks' estimate), 0.53%

The worst setup slack was 18.7 ps after the tree, 11.5 ps at global route
and 16.2 ps in the flow's final report, and the worst hold slack 9.9, 10.0
and 8.0 ps.

Sign-off
--------

The full run ended::

   SIGNOFF FAIL expiry (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings,
   power, ir, parasitics, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - check
     - full run
     - after the renaming and crossing entries
   * - gatesim, equiv, rtl, structure, power, ir
     - could not read the netlist
     - pass (power 26.2 mW, drop 0.53%)
   * - parasitics
     - 267 nets without parasitics
     - pass
   * - crossings
     - could not read the netlist
     - 407 unlisted, then pass with the entries
   * - electrical
     - 27 ports without a buffer
     - unchanged
   * - record
     - no row for the partition
     - not run again
   * - slack, clocks
     - pass
     - pass, with the same figures

Two items stay open and are listed as pending:

* electrical, port buffers: 27 inputs (``best_taken``, ``node_load``,
  ``quote_valid``, ``ring_in_valid``, ``sweep_start`` and 22 bits of
  ``ring_in_data``) reach a gate ahead of their register with no buffer
  between. Placement keeps ``DONT_BUFFER_PORTS`` at 1 and no later stage
  adds one.
* record: the sign-off history has no row for the partition yet.

Not checked
-----------

The full sign-off was not run again after the renaming, so lock, design,
bench, mutants, drc, lvs, routing, sdc and the other checks that passed rest
on the first run, whose layout differs only in those net names. The rtl
proof leaves 516 of 15,474 compare points to random cycles. Power and the
static drop take the banks from their Liberty and the configured 3 mW each.
The hold repair with the chains in shift misses the registers behind the
four clock gates, which the timer sees unclocked with the gates forced open.
The flow warned that the fast library lacks the A to Y timing of four XOR
and XNOR cells, so its fast-corner repair passed those arcs by. Sign-off,
which reads each corner alone, found hold met there.

Next
----

* Buffer the 27 inputs next to their pins after placement, and time their
  hold again.
* Move the banks onto the M4 track grid in the floorplan and drop the track
  hook, and give the scan stitching's nets their own names at the source.
* Write the partition's views for the top from the routed database, with
  the tree's 169 ps of latency at the slow corner.
* Run the whole sign-off again and record its row once it passes.
