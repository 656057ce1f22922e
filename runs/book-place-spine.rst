Top placement: floorplan, spine and first global route
======================================================

The top was synthesized from the RTL with ``expiry`` as a black box (30,175
cells, 5,077 registers, 4,250.8 um2) and taken through global and detailed
placement on the designed floorplan, then through one global route. The eight
partitions are hard macros. Their abstract and slow-corner timing view were
written by ``make book-abstract`` from the partition's placed database
(``LANES`` = 2, 16,332 cells), because the partition's own views did not
exist yet. That view rests on placement parasitics and ideal clocks, so every
slack into or out of a partition is an estimate. Timing is at the slow corner
(SS, 0.63 V, 100 C) in the ``func`` mode of the constraints, with estimated
wires and ideal clocks. The flow is ``make book-grt``, and the picture
(``doc/images/book_placed.png``) is made from its DEF by ``make book-image``.

Outline
-------

The floorplan script takes the partition's size from its abstract and sizes
the spine from the wires that cross the cut between columns 0 and 1, where
the merged list joins the buses from the west column::

   [INFO FLW-0902] partition 108.000 x 93.960 um, spine 861 wires over 26.39 tracks/um: 32.63 um needed, 32.67 um used
   [INFO FLW-0903] die 552.852 x 221.130 um (2.50:1), west 50.0, channels 12.0, east 34.312 um

M4 gives 20.8 tracks per um and M6 15.6, less the 8.1% that the top's M6
straps cover, and the router keeps a quarter of each layer back. That leaves
26.4 usable tracks per um, so 861 wires need 32.6 um, rounded up to 121 rows.
The east column takes what the 2.5:1 outline leaves (34.3 um, against the
31 um planned). The partitions stand on the core's north and south edges, the
north row mirrored (MX), in columns 120.000 um apart, so every channel is
12.000 um wide.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 552.852 um x 221.130 um, core inset by one row (0.27 um)
   * - partitions
     - x = 50.016, 170.016, 290.016, 410.016 um; south row y = 0.27 um (R0),
       north row y = 126.90 um (MX)
   * - spine
     - y = 94.23 to 126.90 um (32.67 um)
   * - channels
     - 12.000 um, six placement blockages, no rows (the narrowest row left
       is 32.6 um)
   * - pins
     - tick and quote on the west edge and results on the east edge, on M4
       and centred on the spine; ring, resets, scan and test on M5 in front
       of the west column
   * - ``core_clk`` pin
     - south edge on M5, x = 284.028 um, centre of the channel between
       columns 1 and 2
   * - taps
     - 1,889 taps and 3,058 endcaps
   * - power grid
     - M5 and M6 straps in the top's regions, M7 (0.544 um, 10.8 um pitch),
       M8 and M9 (1.6 um, 20 um pitch) over the die, both nets fully
       connected

Placement
---------

Global placement is timing and routability driven at a target density of
0.40, with the interpolator held to the west column until global placement
ends. The top's cells take 5,138 um2 (39,941 cells besides 4,947 taps and
endcaps), 16.5% of the rows, after 144 input and 164 output buffers and 219
repair buffers. The interpolator lies wholly in the west column (x from 1 to
51 um), and the ring node and tick ingress at the west end of the spine. Each
column's merge node and chain node sit in the spine in front of their column.
The quote router, which feeds all eight partitions, spreads along the west
half of the spine (mean x 126 um), and the result register stands in front of
column 3 and the east column (mean x 469 um).

.. list-table::
   :header-rows: 1

   * - paths ending in
     - worst setup slack (ps)
     - startpoint
   * - interpolator
     - -14.2
     - ``u_tick_ingress.square_valid``
   * - tick ingress
     - 17.9
     - ``u_tick_ingress.magnitude[1]``
   * - quote router
     - 189.2
     - ``u_quote_router.expiry[0]``
   * - merge chain
     - 19.3
     - ``u_merge_chain.g_chain[1].u_chain.sell[59]``
   * - result register
     - 114.0
     - ``u_reset_control.core_reset``
   * - partition inputs
     - 119.1
     - ``node_vector[62]`` (node bus spine register)
   * - output ports
     - 38.9
     - ``u_result_register.result_valid``

WNS is -14.2 ps and TNS -123.6 ps on ``core_clk``, and ``ring_clk`` has
666.8 ps to spare. The 20 worst paths end in the interpolator's
``node_vector`` register and start at ``square_valid`` or the interpolator's
``phase``, the same paths that synthesis met with 1 ps to spare, and no
other part of the top fails. No repair beyond the placer's own and the design
repair has run yet. The node bus reaches the partition pins with 119 ps to
spare against their timing view.

Global route
------------

The spine report counts the nets whose route guides cross each cut inside the
spine, against the tracks of the spine less the router's quarter::

   cut_um     layer      nets   tracks   usable
   50.016     all         730
   164.016    M2          336      846      634
   164.016    M4          316      681      510
   164.016    M6          211      510      382
   164.016    all         830
   284.016    all         778
   404.016    all         757
   518.016    all         302
   congested gcells: 3 in the spine, 0 elsewhere
   route guides below M7 over the partitions: 0

The busiest cut carries 830 nets, against the 861 that the sizing assumed, and
no layer at any cut is near its usable tracks. M2 carries as much as M4, so
the spine has about 1,500 usable tracks where the sizing counted 862. Three
gcells in the spine exceed the router's reduced capacity by one M4 track each,
beside the merge nodes of columns 0 and 2, and all three still have free
tracks. There is no overflow anywhere else, and no top wire runs below M7 over
a partition.

.. list-table::
   :header-rows: 1

   * - layer
     - usage (%)
     - overflow (tracks)
   * - M2
     - 22.2
     - 0
   * - M3
     - 15.8
     - 0
   * - M4
     - 27.9
     - 3
   * - M5
     - 11.2
     - 0
   * - M6
     - 29.1
     - 0
   * - M7
     - 4.7
     - 0

Changes on the way
------------------

The first runs left every bus port to the flow's pin placer. The list that
fed the pin script's placement was always empty, and so was its check for
unplaced ports, so both passed in silence. The pin placer spread the bus
bits over the south and north edges, and all figures of those runs are void.
Both now use plain loops, and a port left out of the plan stops the
floorplan (an extra port ``spare_in`` gave ``FLW-0931 ports without a pin``).

With the pins in place, runs without a region gave from 16 to 1,750 congested
gcells. In the bad ones the interpolator spread up to 180 um into the spine,
its own wires crossed the first channel, and that cut carried about 1,170
nets. Neither the density nor a wider spine cured it. Two runs at density
0.40 gave 16 and 1,750, but synthesis was being rerun meanwhile, so they may
not have had the same netlist. On the present netlist the same floorplan gave
637 congested gcells without the region and 11 with it, and two runs with the
region gave the same result. A fence kept for the whole flow was tried only
in the runs with the misplaced pins, where it left the port buffers and the
logic that synthesis had moved into the top outside the west column. As in
Placement: pin strip and south margin, the region now guides global placement
alone and is removed before repair and legalization.

.. list-table::
   :header-rows: 1

   * - run (density 0.40 and a 32.67 um spine unless stated)
     - WNS (ps)
     - TNS (ps)
     - spine gcells over capacity
     - nets at cut 0/1
   * - first netlist, no region
     - -185.9
     - -37,461
     - 16
     - 917
   * - first netlist, no region, a later run
     - -221.4
     - -56,386
     - 1,750
     - 1,176
   * - first netlist, no region, density 0.30
     - -253.4
     - -46,874
     - 280
     - 1,118
   * - first netlist, no region, density 0.50
     - -149.3
     - -38,781
     - 1,346
     - 1,170
   * - first netlist, no region, density 0.60
     - -127.7
     - -29,843
     - 1,518
     - 1,173
   * - first netlist, no region, spine 34.56 um (5% spare)
     - -215.7
     - -47,644
     - 118
     - 1,117
   * - first netlist, no region, spine 36.45 um (10% spare)
     - -250.9
     - -52,638
     - 218
     - 1,169
   * - first netlist, region
     - -153.4
     - -57,368
     - 2
     - 818
   * - present netlist, no region
     - -39.6
     - -1,981
     - 637
     - 1,140
   * - present netlist, region
     - -42.7
     - -69.7
     - 11
     - 806
   * - present netlist, region, partition view from its later placement
       (kept)
     - -14.2
     - -123.6
     - 3
     - 830

The first netlist had 35,225 cells and missed the period by 197 ps in
synthesis. With die and core alike, the rails and vias of the outer rows
reached past the die on both supplies (584 shapes), so the core now starts
one row inside the die.

Open
----

The spine check fails on the three gcells above, so the review's aim of no
overflow in the spine is not met at global route, though each has a free
track. Detailed routing, the clock tree, timing repair and the hold check have
not run. The top's core reset is one register that reaches every register of
the top, and on the first netlist it gave the worst path, so it needs a tree of
registers or the repair of a later stage. The sequence number crosses the die
in one cycle, from the tick ingress to the FIFO in the result register, which
keeps the result register from the east column. The partition's views must be
replaced by those of its routed layout, and every figure here repeated.
