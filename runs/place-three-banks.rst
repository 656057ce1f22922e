Placement: three banks
======================

The partition was synthesized at ``LANES`` = 3 (22,726 cells, 4,935
registers, four clock gates and three ``fakeram_256x128``) and taken through
global and detailed placement on the three-bank floorplan. Timing is at the
slow corner with the partition's constraints (5% derate, 30 ps of setup
uncertainty), with the scan flops and clock gates in place, estimated wires
and ideal clocks. The two-lane figures are those of "Placement: pin strip and
south margin". Each placement takes about 40 s on 8 threads.

Outline
-------

The floorplan reads 3,382.2 um2 of standard cells from the netlist and
4,213.4 um2 for the three banks, so the core needs 14,331 um2 at 53%. The
formula of the Specification, section "Partition outline", then gives a
partition 110.3 um high and 129.9 um wide, a height over width of 0.85, which
is now the setting. The width is rounded to 0.432 um (sites and M5 tracks)
and the core height up to pairs of rows::

   outline 130.032 x 111.780 um, core 110.700 um high, 52.8% used

.. list-table::
   :header-rows: 1

   * - item
     - two lanes
     - three lanes
   * - die (um)
     - 108.000 x 93.960
     - 130.032 x 111.780
   * - synthesized cells and banks (um2)
     - 2,491.5 + 2,809.0
     - 3,382.2 + 4,213.4
   * - utilization, synthesized / placed
     - 52.8% / 56.8%
     - 52.8% / 56.7%
   * - pin strip above the banks
     - 7.8 um
     - 25.6 um
   * - taps and endcaps
     - not recorded
     - 398 and 1,452
   * - flops on each ``core_clk`` chain / ``ring_clk`` chain
     - 452 (446) / 190
     - 593 / 191
   * - WNS after global / detailed placement
     - 7.7 / 11.3 ps
     - 17.6 / 22.8 ps

Middle bank
-----------

The outer banks keep their places, and the macro script now takes the banks
by query in lane order. The middle bank must face one of the two lane regions
between the outer banks. Five placements were compared, each splitting the
free width between the outer banks, and the closer ones were repeated with
two more placement seeds (``-random_seed`` 2 and 3). HPWL is after detailed
placement.

.. list-table::
   :header-rows: 1

   * - middle bank
     - WNS, global placement (ps)
     - WNS, detailed placement (ps)
     - HPWL (um)
   * - centred, facing west
     - 22.7, -1.9, 7.2
     - 36.5, 14.8, 24.0
     - 191,855 to 192,225
   * - two thirds from the west, facing the wider west region
     - 23.6, -11.6, 17.6
     - 19.6, -3.5, 26.9
     - 184,885 to 187,522
   * - two thirds from the west, facing the narrower east region
     - 2.9
     - 8.6
     - 188,544
   * - one third from the west, facing the narrower west region
     - -78.4
     - 1.3
     - 187,913
   * - one third from the west, facing the wider east region (kept)
     - 17.6, 16.5, 13.2
     - 22.8, 13.5, 30.2
     - 183,569 to 185,567

A bank that faces the narrower region loses most, because its lane has to
reach around it. Of the two placements that face the wider region, the east
one gives the shortest wires in every draw and the best worst case at global
placement (13.2 ps against -11.6 ps). The sorter and the list pins lie east
of the middle of the edge, and the lanes' candidates run to the sorter, so
two lanes beside the sorter beat two lanes beside the sweep parameters. The
middle bank is now mirrored (MY) at x = 44.800 um, which leaves 28.1 um of
lane region to its west and 51.8 um to its east, bank edge to bank edge.

Sorter and pin strip
--------------------

The strip that holds the port registers during global placement is now
25.6 um deep, and global placement keeps every other cell out of it, so it
stays mostly empty and the sorter lands just below it (mean y 77 um, with
its list registers in the strip). Both of these were tried on the final
floorplan:

.. list-table::
   :header-rows: 1

   * - strip
     - WNS, global placement (ps)
     - WNS, detailed placement (ps)
     - HPWL (um)
   * - port registers, full depth (kept)
     - 17.6, 16.5, 13.2
     - 22.8, 13.5, 30.2
     - 183,569 to 185,567
   * - port registers and the whole sorter, full depth
     - -21.0
     - -20.9
     - 203,778
   * - port registers, top 16 um
     - 9.8, -24.6, -3.0
     - 15.4, -21.7, 5.9
     - 175,600 to 176,566
   * - port registers, top 8 um
     - 3.5, -15.0, -10.6
     - 15.4, 3.7, 16.5
     - 168,591 to 171,349

Held in the strip, the sorter spread over the whole width (x from 37 to
116 um) away from the lanes that feed it. A shallower strip shortens the wires
by up to 9% but lets the lanes spread upward, and global placement lost 10 to
40 ps in the worse draws. The full strip stays, and the sorter is left to the
placer.

Timing
------

After global placement the worst slack is 17.6 ps, with no negative slack,
and 22.8 ps after repair and detailed placement (largest legalizing move
10.7 um). The worst paths all stay inside the pricing lanes, so no change to
the RTL is needed for placement:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - cells
     - startpoint
     - endpoint
   * - 17.6
     - 17
     - ``lanes[2].u_pricing_lane.term_node[0]``
     - ``lanes[2].u_pricing_lane.node_step[11]``
   * - 17.8
     - 16
     - ``lanes[2].u_pricing_lane.weight_vega[10]``
     - ``lanes[2].u_pricing_lane.vega_high[18]``
   * - 18.7
     - 15
     - ``lanes[1].u_pricing_lane.record[111]``
     - ``lanes[1].u_pricing_lane.product_bid_less_theo[23]``
   * - 21.2
     - 28
     - ``lanes[1].u_pricing_lane.vega_high[3]``
     - ``lanes[1].u_pricing_lane.sum_vega[18]``

The single paths of 13 to 15 cells that reach -11.6 to -96.1 ps in some
draws run from ``product_delta_high`` or ``product_gamma_low`` to
``term_delta`` or ``term_gamma`` in lane 2. None of them appeared on the
kept floorplan.

The placement passes the floorplan check (three banks, no row under 14 um,
no row or cell in a halo, 609 signal pins on the north edge, nine chains, no
scan flop off a chain, ``scan_en`` fan-out at most 25), and the check still
refuses each of its seven bad inputs, among them a middle bank turned to the
narrower region.

Views for the top
-----------------

``make expiry-views`` writes the abstract (``expiry.lef``) and the slow and
fast timing models (``expiry_slow.lib``, ``expiry_fast.lib``) from the placed
database, one corner a session, with the 348 ``set_driving_cell`` lines taken
out of the constraints. The abstract is 130.032 um by 111.780 um with the
609 signal pins on M5 and 21 M6 straps for each supply, and M1 to M6 blocked
over the whole partition. The slow model is at 0.63 V and the fast one at
0.77 V. The output delay of ``best_buy[0]`` runs from 123 to 329 ps in the
slow model and from 59 to 157 ps in the fast one. A model leaves out
exceptions given with ``-to``, which here are the clock-crossing bounds, so
checks on paths between ``ring_clk`` and ``core_clk`` can be tighter in the
models than in the constraints.

The models rest on placement parasitics and ideal clocks, so they carry no
clock-tree latency. Hold is not repaired yet, and with the budgets' minimum
input delay of 0 the inputs read about -10 ps of hold at both corners
(``scan_in[0]`` and ``ring_reset``).

The early sign-off run (``make expiry-early``) on the placed DEF passed the
lock, placement (taps), constrained, exceptions and sdc checks, with the
port budgets now in the sign-off configuration::

   PASS  constrained  19 of 19 items passed
   figures: timed_endpoints=21098 exceptions=6 excepted_endpoints=1116 max_delays_ns=0.94
   SIGNOFF PARTIAL expiry (not signed off): 5 passed

Not checked
-----------

Hold, the fast corner inside the partition, the clock tree and routing are
not reached by these runs, and no trial global route was made. The views
carry 108 bits on each of ``best_buy`` and ``best_sell``, so a top netlist
synthesized for two lanes does not link to them.
