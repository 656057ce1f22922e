Placement: scan stitching and port timing
=========================================

The partition was synthesized from the RTL at ``LANES`` = 2 (16,332 cells,
3,800 registers and two ``fakeram_256x128``) and taken through global and
detailed placement on the planned floorplan. Timing is at the slow corner
with the partition's constraints, which carry the 5% derate and 30 ps of
setup uncertainty, and with estimated wires and ideal clocks.

First run
---------

The first placement missed the period by far at global placement, although
the placer's own timing, taken before the chains were stitched, showed 13 ps
of slack. The worst endpoints were the scan outputs and the best lists::

   slack_ps  cells   startpoint                                            endpoint
   -120.9    1       lanes[1].u_pricing_lane.product_bid_less_theo[15]/QN   scan_out[0]
   -103.0    2       u_edge_sorter.sides[1].list[102]/QN                    best_sell[102]
   -99.9     1       lanes[1].u_pricing_lane.sum_buy_base[16]/QN            scan_out[1]

The chains were ordered in bands across the core, so each chain ended on a
flop deep inside it, and that flop drove ``scan_out`` directly over tens of
microns of wire. Where the last flop was an output register, such as
``list[102]``, its own net also carried the 10 fF of the port load, and its
scan flop (``SDFHx1``) could not be sized up, because the platform bars every
scan flop from repair.

Each chain now starts at the register nearest its ``scan_in`` pin and ends at
the register nearest its ``scan_out`` pin, so the long wires fall between
flops, where a whole cycle is free. A buffer next to the last flop drives
``scan_out``. The scan flops may be resized once they have replaced the plain
ones.

Second run
----------

The port paths then came within 5 ps of the period, and the worst path was
internal::

   slack_ps  cells   startpoint                                  endpoint
   -65.4     20      lanes[1].u_pricing_lane.record[105]/QN      lanes[1].u_pricing_lane.product_theo_less_ask[23]/D

The same placement timed before stitching had 17.7 ps of slack. The path's
start register had become the last flop of a band, and the hop from it to the
chain's last flop ran 69 um. That scan wire hung on the functional net, which
then loaded the ``SDFHx1`` output with 11.2 fF. Of 3,791 hops, 38 were over 10 um, the longest of them
at the ends of the bands. Each hop over 10 um now gets a buffer next to the
flop that drives it, which takes the wire off the flop's own net. That run
buffered 38 hops, 2 to 10 in each chain.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - WNS, global placement (ps)
     - TNS, global placement (ps)
     - WNS, detailed placement (ps)
     - TNS, detailed placement (ps)
   * - chains in bands, scan outputs driven directly
     - -120.9
     - -724.8
     - -122.5
     - -373.1
   * - chains ending at their pins, buffered scan outputs, scan flops resizable
     - -65.4
     - -225.2
     - -42.6
     - -99.3
   * - long scan hops buffered
     - 0.5
     - 0.0
     - 7.4
     - 0.0

The later changes to the floorplan are in the record "Placement: pin strip
and south margin".

Not checked
-----------

Hold is not judged before the clock tree, and the buffers on the long hops
are the first place to look for hold on the shift paths. Only the slow
corner was timed.
