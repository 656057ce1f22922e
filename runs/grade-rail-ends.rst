Speed grade: rail ends of the partition's grid
==============================================

The grade's partition had its worst static drop at the leaf clock buffer
``clkbuf_leaf_0_core_clk``, which stood on a rail stub 3.3 um past the last
via beside the second SRAM (record "Speed grade: the merge's clock", section
"Partition IR drop"). Release 1.0's grid feeds the M1 and M2 rails only where
an M5 pair crosses them, every 5.4 um, so each row that ends at an SRAM halo
or at the core's edge ends in a bare stub, and the drop at a cell depends on
how far along that stub it is placed. Both layouts below were built from the
same netlist with ``make grade-synth grade-handoff-expiry``, and the drop and
power are those of the sign-off's ``layout`` group.

Rail ends
---------

The stubs were found by query on the built grid: each M2 rail segment of VDD
and VSS against the vias from M2 that lie on it, measured from the rail's end
to the edge of its nearest via. The M1 rails are joined to the M2 rails along
their whole length. The partition has 727 rails and so 1,454 rail ends.

.. list-table::
   :header-rows: 1

   * - rail ends
     - rails of each net
     - stub before (VDD, VSS)
     - stub after (VDD, VSS)
   * - west ends beside the first SRAM (x = 18.900 um)
     - 158
     - 3.48, 3.29 um
     - 0.26, 0.07 um
   * - east ends beside the second SRAM (x = 42.606 um)
     - 158
     - 3.93, 4.12 um
     - 0.09, 0.28 um
   * - west ends beside the second SRAM (x = 63.720 um)
     - 158
     - 1.86, 1.67 um
     - 0.27, 0.08 um
   * - east ends beside the third SRAM (x = 111.132 um)
     - 158
     - 2.25, 2.45 um
     - 0.07, 0.26 um
   * - east ends of the pin strip at the core's edge (x = 130.032 um)
     - 47, 48
     - 4.95, 5.15 um
     - 0.11, 0.30 um
   * - west ends of the pin strip at the core's edge (x = 0)
     - 47, 48
     - 0.78, 0.59 um
     - unchanged

Fix
---

The grade's grid hook sources release 1.0's and then adds, inside every row
end that has no pair of the pitch within 1.0 um, an M5 pair of the same width
and spacing. The existing M2 to M5 and M5 to M6 connections give it a via
stack on every rail it crosses and vias to the M6 straps, and over the third
SRAM the pin strip's pair also lands on the SRAM's M4 rails. The first trial
put the pair's outer strap edge on the rail end at x = 18.900 um, and pdngen
left out the via on 111 of the 158 VSS rails there, so each pair now stands
at least 0.05 um inside the end. A check after pdngen repeats the query above
and stops the flow if a rail end lies more than 1.0 um from a via. From the
grid stage's log:

.. code-block:: text

   rail end pair on M5 at 18.960 um for the west ends at 18.900 um (3.468 um stub)
   rail end pair on M5 at 63.792 um for the west ends at 63.720 um (1.848 um stub)
   rail end pair on M5 at 42.216 um for the east ends at 42.606 um (4.110 um stub)
   rail end pair on M5 at 110.760 um for the east ends at 111.132 um (2.436 um stub)
   rail end pair on M5 at 129.624 um for the east ends at 130.032 um (5.136 um stub)
   rail end pairs: 5
   rail ends: 1454, longest stub 0.778 um (VDD at x = 0.000, y = 110.700 um)

Results
-------

From the sign-off's ``ir`` check:

.. code-block:: text

   before  drop/VDD  0.71714 % (at most 1), 5.02 mV at clkbuf_leaf_0_core_clk (41.904, 50.22)
   before  drop/VSS  0.621 % (at most 1), 4.35 mV at clkbuf_leaf_0_core_clk (41.904, 49.95)
   after   drop/VDD  0.32571 % (at most 1), 2.28 mV at clkbuf_leaf_92_core_clk (83.916, 41.04)
   after   drop/VSS  0.32329 % (at most 1), 2.26 mV at clkbuf_3_8__f_core_clk (88.722, 41.31)

The worst cells now stand in the middle of the rows between the second and
third SRAM, half way between two pairs of the pitch. Within 5.4 um of any
rail end the worst drop is 1.92 mV, where it was 5.02 mV.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - rail ends over 1.0 um from a via
     - 1,359 of 1,454
     - 0
   * - longest stub
     - 5.15 um (VSS, pin strip's east end)
     - 0.78 um (VDD, pin strip's west end)
   * - worst drop, VDD
     - 0.72 % (5.02 mV), ``clkbuf_leaf_0_core_clk``
     - 0.33 % (2.28 mV), ``clkbuf_leaf_92_core_clk``
   * - worst drop, VSS
     - 0.62 % (4.35 mV), ``clkbuf_leaf_0_core_clk``
     - 0.32 % (2.26 mV), ``clkbuf_3_8__f_core_clk``
   * - worst drop within 5.4 um of a rail end
     - 5.02 mV
     - 1.92 mV
   * - power (workload, TT)
     - 27.71 mW
     - 27.70 mW
   * - setup, hold (flow's final report)
     - +7.0, +5.7 ps
     - +10.4, +9.5 ps
   * - setup, hold (sign-off)
     - +7.3, +6.3 ps
     - +8.5, +9.1 ps
   * - wire length, router violations
     - 212,073 um, 0
     - 211,833 um, 0

The placement, grid, macros and routing checks passed on both layouts, and
the floorplan and scan check passed on the new one. ``clkbuf_leaf_0_core_clk``
itself was placed elsewhere in the new layout (x = 64.42 um, 1.16 mV), since
the tree builder's placement changed with the grid.

What failed or was not checked
------------------------------

* drc was not run on the new grid. The new via stacks stand 0.05 to 0.1 um
  inside the row ends, beside the end caps, which the router's rules passed
  but the kit's deck has not seen. lvs passed on the new layout (7 of 7).
* The grade's top was not rebuilt on the new partition, so its flat timing
  and sign-off with the new views are open.
* The first sign-off timing run of the old layout failed: its files were
  replaced by a rebuild while it ran. The figures above come from a second
  build of the old grid (release 1.0's grid hooks given on make's command
  line), whose final report and wire length equal the first.
* Releases 1.0 and 1.1 were not rebuilt. Their settings and hooks are
  unchanged, but the new hook files are among the inputs that release 1.0's
  partition flow watches, so its stages will run again once.
