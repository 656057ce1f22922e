Speed grade: the merge's clock
==============================

The grade's top of run 17 (and run 18, which repeats it byte for byte) holds
494 hold buffers, 431 of them in the spine between the west column's edge and
the east edge, and 255 of those on the data pins of the list capture
registers ``held_buy`` and ``held_sell``. Its global route leaves 10 spine
gcells one track over. This record covers three trials on the clock of the
merge (C1 to C3) and run 19, which builds C1's settings in ``build/1150``.
Each trial reran the top from the clock tree on, with run 17's placement,
to the routed layout, so every hold figure below is flat timing of the
routed netlists with their SPEF (``make grade-reports``, or the same
libraries and constraints in a session of their own).

Capture registers and their clock
---------------------------------

Each partition's lists are captured by 216 registers behind that partition's
clock gate ``u_merge_chain.g_partition[e].u_held_gate``. The tree builder
hangs each gate on a leaf buffer 8 to 10 levels below the ``core_clk`` port
and gives the gated net two more levels of its own, so a capture register is
clocked through 12 cells, while its partition's clock pin is 5 levels down.
Launch and capture share the tree only to ``clkbuf_3_1__f`` (level 3). The
hold path of run 17 into expiry 3's capture registers, at the fast corner:

.. code-block:: text

   launch    clkbuf_leaf_1_core_clk        144.1   u_expiry3/.../list[104]/CLK   248.8
   data      u_expiry3/rebuffer1241        291.0   held_sell[428]/D              306.8
   capture   clkbuf_leaf_25_core_clk       220.2   u_held_gate.u_icg/GCLK        244.5
             held_sell[428]/CLK            287.5   reconvergence                 -16.3
   slack      23.0 ps (with no hold buffer on this pin)

Counted at the same edge, the capture registers and the partitions' list
registers are clocked together. Mean late arrival at the fast corner, in ps:

.. list-table::
   :header-rows: 1

   * - expiry
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - list registers, run 17
     - 280.5
     - 281.1
     - 286.6
     - 286.9
     - 290.1
     - 290.0
     - 289.0
     - 288.7
   * - capture registers, run 17
     - 283.9
     - 283.8
     - 288.9
     - 287.6
     - 289.1
     - 288.3
     - 285.2
     - 286.3
   * - list registers, run 19
     - 314.2
     - 314.2
     - 305.4
     - 305.3
     - 305.5
     - 306.1
     - 309.1
     - 309.1
   * - capture registers, run 19
     - 276.4
     - 271.6
     - 274.0
     - 275.9
     - 278.2
     - 277.9
     - 280.6
     - 277.4

The 20 to 40 ps of lateness quoted for the trial compares the launch's
early arrival with the capture's late one. It is the 5 % derate over about
150 ps of tree that the two do not share, plus 8 ps of uncertainty, not a
skew of the tree. The flow pads hold at global route, where the estimated
parasitics clock the capture register 41 ps later than extraction does
(328.5 against 287.5 ps) and the partition's pin 29 ps later, so it reads
less slack than flat timing (16.4 against 23.0 ps on this path). A global route of run 17's clock tree
stage reads 311 of the 1,728 capture pins under the 10 ps margin, the worst
at -19.6 ps (expiry 4).

The capture registers cannot move alone. Flat hold at the fast corner on the
links of the merge in run 17 was +19.3 ps from the capture registers into
the column nodes, +26.6 ps from the column nodes into ``g_chain[1]``, +28.0
ps into the wire stage and +22.3 ps into the result register. Moving only
the capture registers 30 ps earlier would have moved the padding to the
column nodes, which stand in the spine too. The trials therefore clock the
merge early in steps, most at the capture registers and least at the wire
stage. Each step costs its link's hold what it gives the next link's setup,
and the merge chain's setup (+8.5 ps, column 0 into chain 1) gains.

What the spine count measures
-----------------------------

``make grade-book-spine-overflow`` reads the congestion report of the first
global route of the flow's global route stage, which runs before that
stage's hold repair. In run 17 that route held 102 hold buffers, none of
them on a capture register, and the 255 on the capture registers came
after it. With them the incremental route of the same stage left 9 gcells
over. The guides through run 17's 10 gcells, by the net they carry:

.. list-table::
   :header-rows: 1

   * - nets
     - guide crossings
     - share
   * - into the partitions' inputs (``node_vector``, ``quote_data``) and their repair buffers
     - 207
     - 76 %
   * - list pins into the capture registers
     - 29
     - 11 %
   * - partition outputs, scan, merge logic, clock
     - 35
     - 13 %

In run 19's 4 gcells the first row is 58 % and the list pins 22 % of 120
crossings. So the count follows the trunks of ``node_vector`` and the
repair that buffers them after the clock tree, and any change of the tree
moves it.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change against run 17
   * - C1
     - the tree builder builds a latency of its own on the clock pins
       behind each matching gate (``MERGE_CLOCK_LATENCY``,
       ``book_1150_pre_cts.tcl``): ``*u_held_gate*`` -45 ps, column nodes
       -30, chain nodes -20, wire stage -10 ps at the slow corner. The
       pattern also caught the quote router's capture gate
       ``u_quote_router.u_held_gate``
   * - C2
     - C1 with the capture gates of the merge alone
       (``u_merge_chain.g_partition*u_held_gate*``)
   * - C3
     - run 17's tree unchanged, and after it each gate of the merge takes
       its clock from the net above it whose arrival comes nearest to 45
       (capture), 30 (column) and 15 ps (chain) before its own

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - C1, run 19
     - C2
     - C3
   * - spine gcells over at global route
     - 10
     - 4
     - 21, and 26 at the die's south edge
     - 23, and 20 at the die's south edge
   * - hold buffers, clock tree + global route
     - 102 + 392
     - 252 + 108
     - 227 + 118
     - 147 + 100
   * - hold buffers in the spine
     - 431
     - 285
     - 262
     - 191
   * - on the capture registers' data pins
     - 255
     - 0
     - 0
     - 0
   * - flat hold, fast, worst of the capture pins
     - +21.6 ps
     - +47.8 ps
     - +32.8 ps
     - +33.0 ps
   * - flat hold, fast, worst
     - +8.9 ps
     - +8.2 ps
     - +8.9 ps
     - +6.7 ps
   * - merge chain setup, slow (flat)
     - +8.5 ps
     - +35.7 ps
     - +47.3 ps
     - +20.8 ps
   * - flat setup, slow, worst
     - +8.5 ps (merge chain)
     - +7.2 ps (tick port)
     - +9.3 ps
     - +6.7 ps
   * - insertion, slow; skew
     - 438.7 to 473.0; 34.3 ps
     - 443.8 to 512.3; 68.5 ps
     - 481.2 to 539.0; 57.8 ps
     - 410.5 to 479.1; 68.7 ps
   * - port budgets, worst pin slow / fast
     - +16.0 / +6.7 ps
     - +18.3 / +3.8 ps
     - +7.3 / +3.9 ps
     - -10.2 ps (``u_expiry6/node_vector[14]``) / +21.1 ps

Every trial took the padding off the capture registers and cut the top's
hold buffers by 27 to 50 %, but the spine count went 4, 21 and 23 for three
changes of the same kind. The builder realizes C1's and C2's latencies by
clocking the rest of the top and the partitions' pins later (the latest
arrival rose by 39 and 66 ps)
(its report: ``The latencies asked for at the registers of core_clk span
45.0 ps``), which deepens the tree and moves the repair after it. C3 leaves
the tree as built and gave the fewest buffers, but its repair left one
``node_vector`` pin over the slow budget by 10.2 ps. C2 and C3 also leave gcells over at
the die's south edge below the first partition, where ``ring_out_data`` and
the scan outputs run. C1 has the lowest count, and the checks below pass on
it but the count, so run 19 keeps it, the quote router's gate included. Its hold buffers in the
spine now sit on the tick register's price bits (72), the quote bus
registers behind the early quote capture (55) and ``node_vector`` scan hops
(34).

Run 19
------

Run 19 is ``make grade-book-final grade-handoff-book`` in ``build/1150``
from a clean top on commit da240e9. Its routed DEF is byte for byte C1's.
Release 1.0's top, laid out from release 1.0's synthesized netlist and
routed partition with the same scripts, gives the routed DEF, netlist and
SPEF of run 18 byte for byte. The partition's hooks and settings are
unchanged, so its layouts and release 1.1's change stand.

.. code-block:: text

   flat func slow setup wns 7.2 tns 0.0
   flat func fast hold wns 8.2 tns 0.0
   insertion slow core_clk max 512.3 min 443.8 skew 68.5 at 45740 pins (limits 595 and 100)
   cells book slvt 16.0% of 42947 standard cells (limit 28%)
   budgets func slow: worst margin 18.3 ps at u_expiry6/node_vector[101], pairs 42.9 ps at u_expiry2/scan_out[3] -> u_expiry3/scan_in[3]
   budgets func fast: worst margin 3.8 ps at u_expiry0/quote_data[47], pairs 17.4 ps at u_expiry5/ring_out_data[24] -> u_expiry6/ring_in_data[24]
   spine_congested_gcells         4
   FAULT congestion in the spine: 4 gcells over capacity, by up to 1 tracks
   PASS  electrical   13 of 13 items passed, 255 s
   PASS  slack        36 of 36 items passed, 255 s
   PASS  clocks       16 of 16 items passed, 543 s
   figures: period_ns=0.87 setup_slack_ns=0.018746 hold_slack_ns=0.007551

The floorplan check passes, the hand-off folder is complete, the interface
rules hold in all 12 runs on the routed netlists, the scan shift passes
through 9 chains of 47,389 flops, the pins of both levels equal release 1.0's (611 and 354, no
difference), both routed netlists are equivalent to the RTL, and the router
reports no drc fault. The sign-off's worst hold is a ``node_vector`` scan
hop at the top (``node_vector[285]`` to ``node_vector[270]``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 / 18
     - run 19
   * - spine gcells over at global route
     - 10
     - 4
   * - top hold buffers; in the spine; on the capture registers
     - 494; 431; 255
     - 360; 285; 0
   * - flat, func setup (slow) / hold (fast)
     - +8.5 / +8.9 ps
     - +7.2 / +8.2 ps
   * - merge chain setup (slow, flat)
     - +8.5 ps
     - +35.7 ps
   * - sign-off slack of the top, setup / hold
     - +21.3 / +9.5 ps
     - +18.7 / +7.6 ps
   * - insertion, slow; skew
     - 438.7 to 473.0 ps; 34.3 ps
     - 443.8 to 512.3 ps; 68.5 ps
   * - port budgets, worst pin slow / fast
     - +16.0 / +6.7 ps
     - +18.3 / +3.8 ps
   * - SLVT share of the top
     - 15.0 %
     - 16.0 %
   * - router drc
     - 0
     - 0

Partition IR drop
-----------------

The worst drop of the partition is at the same cell in both releases, its
first leaf clock buffer ``clkbuf_leaf_0_core_clk`` (BUFx16f, 33 uW, about
47 uA, the largest current of any standard cell there). It stands at the
east end of a row that ends against a bank at x = 42.55 um, y = 50 to 51
um. The rails there reach M3 through vias every 5.4 um, the last at x =
38.58 um, so the buffer's current runs along the rail stub beyond that via.
In release 1.0 the buffer stood 1.5 um past the via (x = 40.07 um) and the
drop at it was 2.86 mV on VDD and 3.19 mV on VSS (0.46 %). In the grade it
stands 3.3 um past (x = 41.90 um, 1.08 um lower), and the drop is 5.02 mV
on VDD (0.72 %) and 4.35 mV on VSS, of which about 4 mV lies on the stub.
The buffer's power rose by 2.5 % and the partition's by 5 %, and the
densest windows, the banks at 6.2 mW each, drop only 1.2 mV. The rise comes
from where the tree builder placed the buffer on the stub, not from power
density.

What failed or was not checked
------------------------------

* The spine count stays over, 4 gcells one track each, and
  ``top_1150_spine_overflow`` stays listed with that figure. The count is
  taken before the hold repair of the global route stage, and three trials
  of the same kind gave 4, 21 and 23, so C1's 4 is not a margin that a
  later change of the top will keep.
* C1's pattern caught the quote router's capture gate by its name, which
  was not intended. It is kept because C1 is the layout with the lowest
  count. It costs 55 hold buffers on the quote bus registers.
* The tree is about 40 ps deeper than run 17's, and the margins at the fast
  corner are thinner: flat hold +8.2 ps, sign-off hold +7.6 ps, and +3.8 ps
  against the partition's budget at ``u_expiry0/quote_data[47]``. The tick
  port path is the worst setup in flat timing (+7.2 ps), with four hold
  buffers on it.
* Only sign-off's slack, electrical and clocks checks were run on the new
  top. Its drc, lvs, IR drop, power, equivalence and bench checks were not.
* The flow's own hold estimate at global route was not brought closer to
  extraction; C1 only moves the clock far enough that the estimate's
  pessimism no longer pads the capture registers.
