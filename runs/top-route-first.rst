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
``pair_values``. The worst one has about 880 ps of logic (22 cells, a
select of 17 loads and a carry chain of majority gates), and its launch
clock, behind the row's clock gate, arrives at 449.7 ps, while the capture
clock behind the pair gate arrives at about 385 ps after derating. The
logic alone fills the cycle, so the tree cannot recover it. The row select
and the interpolation must be split over another register stage, or the
select moved a cycle earlier, which is an RTL change inside the four cycles
that the interpolation has.

The 10 router faults are M5 spacing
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

Sign-off's slack and electrical checks on the routed top (``signoff run
--only slack,electrical``):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 14 pins over; worst scan_enable_4/A 1.167 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
     fail setup/func/SS: -0.076945 ns (at least 0), u_surface_interp.g_half[0].pair_row[1]$_SDFF_PP0_/QN
       to u_surface_interp.g_half[0].pair_values[70]$_SDFF_PP0_/D; 172 of 17586 endpoints miss
   figures: period_ns=0.94 setup_slack_ns=-0.076945 hold_slack_ns=0.005499

The slew misses are on the scan enable. The stitch gives each chain a trunk
buffer and a buffer for every 24 flops, but the top's ``scan_en`` port
reaches the nine trunks and the eight partitions on one unbuffered net
across the die.

The same checks on the routed partition, whose only failing item was the
open row for the port buffers, since removed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
     fail pending/port_buffers: nothing fails under the pending row expiry:electrical:port_buffers: remove the row
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.94 setup_slack_ns=0.009776 hold_slack_ns=0.007012

Not run on the routed top: the full sign-off and the spine count after
routing.
