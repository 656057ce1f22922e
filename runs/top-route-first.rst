Top: first route
================

The top was taken from its netlist through scan, clock tree, routing and GDS
for the first time, with eight copies of the routed partition. Three changes
came first.

* Each partition's list is now captured at the top's pins before the merge
  (finding S7 of the design review), which moved the latency from 279 to 280
  cycles.
* The partition buffers every input that reaches a gate ahead of its
  register. The first attempt lost 34 of its 37 buffers to timing repair, and
  sign-off still found 3 unbuffered inputs. The buffers and their port nets
  are now kept from repair, and the item passes.
* The partition's timing views are written from its routed database with
  its extracted parasitics, one corner a session.

The top's own flops are swapped for scan flops after the floorplan and
stitched after global placement into nine segments, each from ``scan_in``
to the first partition. The last partition's chain outputs drive
``scan_out``. The first stitched run left ``scan_out`` on the RTL's ties,
which the gate-level shift refused on all nine chains. With the outputs
taken over, the shift finds 5,646 flops in each of chains 0 to 6, 5,641 in
chain 7 and 1,673 in the ``ring_clk`` chain, 46,836 in all, which is every
scan flop of both netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup WNS, slow corner (flow report)
     - +9.8 ps
     - -86.8 ps
   * - setup TNS
     - 0
     - -6,411 ps
   * - sign-off slack (setup, hold)
     - +9.8 ps, +7.0 ps
     - not run
   * - router DRC
     - 0
     - 10
   * - scan flops
     - 4,935
     - 7,356 of its own

The top's worst paths lie in the interpolator, from ``pair_row`` to
``pair_values``. Their launch clock passes eight buffer levels and a clock
gate, and arrives about 450 ps after the port. The tree gives the gated
branches of the west column a later clock than the flops they feed, so
these paths lose the skew. Balancing the gated branches, or a shallower tree
for the west column, is the next step. The 10 router faults are M5 spacing
between south-edge pins and VSS straps of the top's grid, which the pin
placement and strap offset must keep apart.

Flat timing across both levels (``make reports``, both routed netlists with
each partition copy's SPEF by path) gives the same setup figure, -86.8 ps
at 199 endpoints, and +6.7 ps of hold at the fast corner. The first flat run
stopped on seven SPEF reader messages, because the tie net that held
``scan_out[0]`` low kept the port's name after the chains took the port
over. The stitch now renames it. The clock reaches the 45,187 flop and SRAM
clock pins of both levels between 412.9 and 457.4 ps at the slow corner, so
insertion and skew (44.5 ps) meet 595 ps and 100 ps.

Not run on the routed top: the full sign-off and the spine count after
routing.
