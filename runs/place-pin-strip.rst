Placement: pin strip and south margin
=====================================

These runs followed those in "Placement: scan stitching and port timing", on
the same netlist of 16,332 cells and at the same corner and constraints.

Output registers in the strip
-----------------------------

The registers at the ports are held to the strip between the banks and the
pin edge during global placement. At first only registers whose D or QN pin
sat on a port net were found. Every output leaves its register through an
inverter, because the scan flops have QN alone, so the output registers were
left out, and the best lists sat up to 12 um below the strip. The search now
follows inverters and buffers from each port, and finds 733 registers and 268
inverters and buffers.

With the strip held through detailed placement, the slack at global placement
improved, but detailed placement lost 13 ps against it::

   slack_ps  cells   startpoint                              endpoint
   -10.4     2       u_edge_sorter.sides[1].list[102]/QN     best_sell[102]

The legalizer treated the strip as a fence and pushed out every cell that was
no member. It had done so since the strip was first set (largest move 25.8
um), but only now did it move cells on a critical path, the list's hold
multiplexer and the scan output buffer, about 8 um west and 8 um south. The
strip now guides global placement alone and is removed before repair and
legalization. The largest move fell to 4.4 um.

South margin
------------

A trial global route outside the flow gave no overflow, but warned of 106
supply shapes outside the die (GRT-0041). The rows started at the die's south
edge, so the bottom M1 and M2 rails and the ends of the M5 straps that land on
them reached up to 23 nm below it. The rows now start one row (0.27 um) above the south edge,
the banks stand on the core's south edge, and the pin band above the rows is
three rows deep, so the die height is unchanged. The floorplan check counts
supply shapes outside the die and found none.

Strap offset
------------

The power grid stage warned of 109 places where no M4 to M5 via went in
(PDN-0110), all on VDD at the inner edge of the west bank. The VDD strap there
covered only 40 nm of the bank's M4 rails. The grid still passed its check
through the other straps. The strap offset is now chosen from the bank
edges, so that no strap pair comes within 0.1 um of one, and the warnings are
gone.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - WNS, global placement (ps)
     - WNS, detailed placement (ps)
     - TNS, detailed placement (ps)
     - largest legalizing move (um)
   * - input registers in the strip
     - 0.5
     - 7.4
     - 0.0
     - 25.8
   * - output registers added, strip kept to legalization
     - 2.5
     - -10.4
     - -119.8
     - 26.1
   * - strip released before repair
     - 2.5
     - 16.6
     - 0.0
     - 4.4
   * - rows one row above the south edge
     - 8.1
     - 10.7
     - 0.0
     - 3.9
   * - straps clear of the bank edges
     - 7.7
     - 11.3
     - 0.0
     - 4.3

The last run's outline is 108.000 um by 93.960 um, with the core 92.880 um
high. The synthesized cells (2,491.5 um2) and the banks (2,809.0 um2) fill
52.8% of the core, and 56.8% after the scan flops, taps and repair. The
placement passes the floorplan check, with 452, 452, 452, 452, 452, 452,
452 and 446 flops on the eight core_clk chains and 190 on the ring_clk
chain. The trial global route on M2 to M6 used 20.8% of the tracks with no
overflow. The early sign-off run passed the lock, tap and constraint
coverage checks, and failed on the port budgets, for which the sign-off
configuration has no entries yet.

The worst paths at global placement, for the RTL:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - cells
     - startpoint
     - endpoint
   * - 7.7
     - 16
     - ``u_sweep_control.sweep_active``
     - ``u_sweep_control.sweep_ready``
   * - 8.2
     - 26
     - ``lanes[0].u_pricing_lane.product_delta_high[5]``
     - ``lanes[0].u_pricing_lane.term_delta[15]``
   * - 9.3
     - 2
     - ``u_edge_sorter.sides[1].list[94]``
     - ``best_sell[94]``
   * - 14.7
     - 21
     - ``u_sweep_params.move[3]``
     - ``lanes[0].u_pricing_lane.product_delta_low[15]``
   * - 15.2
     - 18
     - ``lanes[0].u_pricing_lane.record[79]``
     - ``lanes[0].u_pricing_lane.product_gamma_low[29]``

Not checked
-----------

Hold, the fast corner, static drop and routing inside the flow are not
reached by these runs. The output paths of the best lists keep about 10 ps
of slack and are the first to watch once the clock tree's latency is known.
