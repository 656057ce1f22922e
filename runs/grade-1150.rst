Speed grade at 1.15 GHz: both levels at 870 ps
==============================================

The speed grade is the book of release 1.1 at a ``core_clk`` of 870 ps, as a
drop-in for the same slot of the chip (Specification, section "Speed grade
at 1.15 GHz"). Its levels, ``expiry_1150`` and ``book_1150``, are laid out in
full from synthesis of the locked RTL with release 1.0's scripts, in
``build/1150``. This record covers the trial (run 16), the change of the
partition's budgets and the grade's sign-off (run 17), and the release run
(run 18).

Trial at 870 ps (run 16)
------------------------

Both levels were synthesized, placed and routed with release 1.1's scripts
and settings, the constraints' period and interface delays set to the
grade's (``SPEED_GRADE=1150``) and the partition held to release 1.0's
outline. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - partition, 940 ps (release 1.0)
     - partition, 870 ps
     - top, 940 ps (release 1.0)
     - top, 870 ps
   * - synthesis estimate
     - +1 ps, 22,726 cells
     - +2 ps, 22,560 cells
     - +67 ps
     - +54 ps
   * - detailed placement, WNS
     - +21.6 ps
     - -5.9 ps
     - -37.1 ps
     - -64.8 ps
   * - routed, the flow's final report
     - +9.8 ps
     - +7.4 ps
     - +39.9 ps
     - +16.1 ps

At placement the partition's worst path was a pricing lane's delta product
(``product_delta_high`` to ``term_delta``, -5.9 ps) and the top's the merge
chain (``g_column[0]`` to ``g_chain[1]``, -64.8 ps), the same classes as at
940 ps. The repair after the clock tree closed both. Flat timing of the
routed trial, each endpoint's worst path filed by ``scripts/path_classes.tcl``
(setup at the slow corner, hold at the fast corner, ``func``):

.. list-table::
   :header-rows: 1

   * - class
     - setup, 940 ps (run 15)
     - setup, trial
     - hold, 940 ps
     - hold, trial
   * - pricing lane, weight to vega
     - +11.3
     - +9.8
     - +16.3
     - +12.8
   * - pricing lane, other stages
     - +18.9
     - +17.0
     - +10.0
     - +8.8
   * - edge sorter, compare and shift
     - +101.6
     - +73.5
     - +15.1
     - +11.4
   * - SRAM read (10 % derate)
     - +540.5
     - +472.6
     - +173.5
     - +175.3
   * - interpolator
     - +39.9
     - +16.0
     - +9.3
     - +10.5
   * - merge chain
     - +65.0
     - +46.7
     - +10.0
     - +8.4
   * - list capture from the partitions
     - +220.1
     - +184.5
     - +10.2
     - +10.3
   * - spine register to partition inputs
     - +176.8
     - +97.7
     - +41.2
     - +44.4
   * - tick port
     - +112.4
     - +34.1
     - +12.2
     - +6.9
   * - quote port
     - +164.6
     - +141.2
     - +13.4
     - +4.2
   * - ring hops between partitions
     - +1,281.9
     - +1,285.4
     - +15.7
     - +10.3

No class misses, so no class had to gain anything and no RTL change was
needed. The repair paid for the 70 ps with faster cells where paths missed:
the SLVT share rose from 6.8 % to 8.6 % in the partition and from 14.0 % to
15.8 % at the top, and the partition's hold buffers from 1,495 to 1,694.

Two things failed in the trial. The port budgets at the fast corner:

.. code-block:: text

   budgets func fast: worst margin -5.9 ps at u_expiry3/best_buy[90], pairs 0.2 ps at u_expiry5/ring_out_data[22] -> u_expiry6/ring_in_data[22]
   budgets func fast: 519 pins over their budget, worst u_expiry3/best_buy[90] by 5.9 ps (output core_clk 0 ps, line 78)

and the partition's sign-off bench, on one run:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 689 s
           fail run/test=settings: BENCH FAIL with 1 errors, after: ERROR core cycle 32080: 10 of 15 ticks were held to a new mask close to its write

Hold at the list pins
---------------------

The failing path runs from ``u_expiry3/u_edge_sorter.sides[0].list[90]``,
clocked at 244.9 ps at the fast corner, through the partition's inverter and
pin buffer (294.2 ps at the pin) and one AND gate of the top to
``u_merge_chain.held_buy[414]``. That capture register hangs behind the
clock gate of its partition's lists and is clocked at 284.0 ps. Flat hold
holds by 24.6 ps. The budget counts from the partition's mean clock arrival
(263.7 ps), and with a minimum output delay of 0 the top's requirement at
the pin, 5.9 ps after that mean, exceeds what the budget allows. The top's
tree at 870 ps is about 40 ps deeper than release 1.0's (clock tree report
285.0 to 491.3 ps against 246.6 to 449.2 ps), and the gated branch of the
capture registers ends late in it.

The budgets were derived again so that hold is shared as setup is. Every
partition output holds its value for 15 ps after the mean arrival (minimum
output delay -15 ps in ``constraints/expiry.sdc``, grade 1150 only), which
the output register's clock-to-output and pin buffer give and the
partition's flow pads where they fall short, and the top may require up to
15 ps at the pin. Padding the top's 519 pins instead would have put about
500 buffers into the spine's south band, where the spine's overflow lies.
Two faults of the project's scripts showed up on the way: the budget report
refused a negative delay, and the partition's flow kept its stages when only
its constraints had changed, because their content was not among the inputs
that decide that. Both were fixed before run 17.

The bench at 870 ps
-------------------

The locked bench places fifteen ``HALT`` writes 242 to 246 core cycles after
a transfer and requires every one to reach the core within 32 cycles of the
list capture. A frame's ten ring cycles are 42.6 core cycles at 940 ps and
46.0 at 870 ps, so at the grade's period five of the writes land later, in
the window where either mask may apply, and the run stops on its own count:

.. code-block:: text

   halt writes around the list capture: 20 ticks in a window, 3 with lists on both masks
   halt writes before the list capture: 10 ticks held to the new mask within 32 cycles of the write
   ERROR core cycle 32080: 10 of 15 ticks were held to a new mask close to its write

No result differs from the model. The same run passes at 940 ps on the same
RTL, and sign-off's coverage, mutants and gate-level runs fail on it too,
since each first runs the bench. The bench is locked for the grade, so the
run stands open in ``signoff/pending`` at both levels (Design Review, G1).

Grade as built (run 17)
-----------------------

Run 17 is the trial with the budgets above, on commit 8fe535c's scripts.
Flat timing and the project's reports (``make grade-reports``):

.. code-block:: text

   flat func slow setup wns 8.5 tns 0.0
   flat func fast hold wns 8.9 tns 0.0
   flat shift slow setup wns 328.9 tns 0.0
   flat shift fast hold wns 8.9 tns 0.0
   insertion slow core_clk max 473.0 min 438.7 skew 34.3 at 45740 pins (limits 595 and 100)
   cells expiry slvt 9.6% of 26366 standard cells (limit 28%)
   cells book slvt 15.0% of 42785 standard cells (limit 28%)
   budgets func slow: worst margin 16.0 ps at u_expiry7/node_vector[100], pairs 63.9 ps at u_expiry2/scan_out[7] -> u_expiry3/scan_in[7]
   budgets func fast: worst margin 6.7 ps at u_expiry5/best_buy[96], pairs 18.2 ps at u_expiry3/ring_out_valid -> u_expiry4/ring_in_valid

The partition padded 38 more paths than in the trial for the promise
(1,732 hold buffers). The merge chain's setup slack fell from +46.7 ps in
the trial to +8.5 ps, the worst of the top, with a different tree. The pins
of both levels equal release 1.0's (``make grade-pins-equal``: 611 and 354
pins, no difference), and the three cases of that check are refused.

The top's global route leaves 10 spine gcells one track over the router's
derated capacity (4 in release 1.0). The top has 494 hold buffers against
167 in release 1.0, and 431 of them stand in the spine against 106; 255
drive the data pins of the list capture registers (``held_buy``,
``held_sell``), which are clocked late behind their clock gates. The spine's
overflow is the open item of release 1.0 (runs record "Top: hold padding and
the spine's last gcells") and stays listed for the grade.

Sign-off of the partition, run 17:

.. code-block:: text

   SIGNOFF FAIL expiry_1150 (not signed off): 24 passed; failed: mutants, gatesim, record; open: bench, coverage; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants and the gate-level runs failed on the same run ``test=settings``
and are now listed open with it, and ``record`` needs a first run with
``--record``, which run 18 makes.

Release run (run 18)
--------------------

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
212df50, with an empty build folder and no shared folder beside it (so
sign-off's ``lock`` check is not applicable there; it runs in CI). It took
118.5 minutes. Release 1.0's layouts came first (4 minutes); release 1.0's
checks, release 1.1 and the grade then ran side by side. Three top sign-offs
ran at once for about an hour, and the machine's memory peaked at 42 GB of
47. The longest steps, with the peak memory of their largest process:

.. code-block:: text

   step                             part   result    start  seconds  peak_MB
   signoff-expiry-run               1.0    pass   02:58:27     1468     5303
   signoff-book-eco-run             1.1    fail   02:59:36     5051    13297
   grade-signoff-expiry-run         grade  pass   03:04:33     1362     5306
   signoff-book-run                 1.0    pass   03:22:55     4937    13174
   grade-signoff-book-run           grade  pass   03:27:15     4628    12465
   equiv-book-eco                   1.1    pass   04:27:52     1472     3064
   grade-equiv-final                grade  pass   04:48:18       29     1247

Every other step took under 200 s. Five steps failed:

* ``signoff-book-eco-run``: release 1.1's top was signed off while release
  1.0's partition was still being signed off, because the two started
  together. Its ``levels`` check found no run of the partition, and its
  power left the partitions out (3.1 mW against 213.1 mW):

  .. code-block:: text

     FAIL  levels       0 of 1 items passed, 0 s
             fail expiry: no run of its own has judged this GDS; see 'signoff help levels'
     SIGNOFF FAIL book_eco (not signed off): 28 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults, record

  ``make signoff`` now signs off release 1.0's partition first (commit
  98eee04), and the step was run again in run 18's build once the
  partition's run stood: SIGNOFF PASS, with every figure of run 15.
* ``port-budgets-cases``: three of its seven cases edited text of the
  partition's constraints that the speed grade's table had replaced, so
  they changed nothing and were accepted. They now edit the table
  (commit f9bd546) and all seven are refused again, on the same layouts.
* ``book-spine-overflow``, ``book-eco-spine-overflow`` and
  ``grade-book-spine-overflow``: 4, 3 and 10 spine gcells one track over,
  the listed open items.

Both grade levels give SIGNOFF OPEN:

.. code-block:: text

   SIGNOFF OPEN expiry_1150 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN book_1150 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's ``levels`` is open because the partition's run is. Every check of
layout, timing, power, IR drop, equivalence, LVS and drc passes at both
levels. The grade's layouts are byte for byte run 17's. Of the project's own
checks of the grade, all pass but the spine count: flat timing, budgets,
insertion and SLVT (as run 17), scan shift through 9 chains of 47,389 flops,
the four-state reset check, both floorplan checks, the interface rules on
the synthesized and routed netlists (12 of 12 each, in the simulator at the
940 ps clock ratio), the equivalence check of both routed netlists (equivalent), the pin
comparison and its three cases, and the hand-off folders with manifests.

Releases 1.0 and 1.1 in run 18
------------------------------

Run 18's results were compared with run 15's build, file by file. The
synthesized netlists of both levels and of the patched top, and the routed
DEF, netlist and SPEF of the partition, release 1.0's top and release 1.1's
top are byte for byte equal. The GDS files differ only in their time stamps
and hold the same layout (KLayout's layout comparison). Sign-off's figures of
``expiry`` and ``book`` (94 each) and, from the repeated step, of
``book_eco`` equal run 15's, and so do the summary lines of all 24 reports
of flat timing, insertion, cell share and budgets of releases 1.0 and 1.1.
``runs/signoff.csv`` keeps every row of the three levels and gains those of
the grade.

Before and after
----------------

Release 1.1 (run 15) against the speed grade (run 18). Sign-off slack is
setup at SS and hold at FF; flat timing is both levels together.

.. list-table::
   :header-rows: 1

   * - figure
     - 940 ps, release 1.1
     - 870 ps, grade
   * - partition sign-off, setup / hold
     - +9.8 / +7.0 ps
     - +7.3 / +6.3 ps
   * - top sign-off, setup / hold
     - +46.7 / +5.8 ps
     - +21.3 / +9.5 ps
   * - flat, func setup (slow) / hold (fast)
     - +11.3 / +9.2 ps
     - +8.5 / +8.9 ps
   * - flat, shift setup (slow) / hold (fast)
     - +260.3 / +9.2 ps
     - +328.9 / +8.9 ps
   * - port budgets, worst pin slow / fast
     - +43.7 / +3.8 ps
     - +16.0 / +6.7 ps
   * - port budgets, worst pair slow / fast
     - +149.7 / +1.6 ps
     - +63.9 / +18.2 ps
   * - SLVT share, partition / top
     - 6.8 / 14.0 %
     - 9.6 / 15.0 %
   * - cells synthesized, partition / top
     - 22,723 / 33,822
     - 22,557 / 33,911
   * - cells placed, partition / top
     - 26,192 / 42,692
     - 26,366 / 42,785
   * - hold buffers, partition / top
     - 1,495 / 167 (release 1.0's top)
     - 1,732 / 494
   * - utilization routed, partition / top
     - 57.9 / 70.2 %
     - 58.3 / 70.2 %
   * - insertion, slow; skew
     - 405.3 to 436.2 ps; 30.9 ps
     - 438.7 to 473.0 ps; 34.3 ps
   * - power of the workload run, top / partition
     - 213.1 / 26.3 mW
     - 224.9 / 27.7 mW
   * - static IR drop, top / partition
     - 0.80 / 0.46 %
     - 0.85 / 0.72 %

The thinnest margins of release 1.1 are at the fast corner: hold +5.8 ps at
the top in sign-off and +1.6 ps on a ring hop against the pair of partition
budgets. In the grade the top's hold is +9.5 ps and the ring pair +18.2 ps,
because every partition output now holds for 15 ps after its mean clock,
which the pair counts. The margins that shrink are the partition's hold in
sign-off (+7.0 to +6.3 ps) and flat hold (+9.2 to +8.9 ps, now at a quote
input). Neither was traced further. The top's
side of the budgets at a list pin is now counted against the 15 ps
allowance (+6.7 ps), where release 1.1 had +3.8 ps against 0.

What failed or was not done
---------------------------

* The locked bench's run ``test=settings`` at 870 ps, and sign-off's
  coverage, mutants and gate-level runs that start from it, at both levels.
  Mutants and coverage of the grade were therefore not judged; the RTL is
  release 1.1's, whose mutants and coverage pass.
* The grade's spine count (10 gcells). No attempt was made on the grade
  itself; the trials on release 1.0 are in the record "Top: hold padding
  and the spine's last gcells".
* drc ran on one draw of windows at each grade level, not on further
  draws.
* No clock-tree bound keeps the spine and capture registers' arrival
  against the partitions' mean (Design Review, G3); the budgets are checked
  in every run instead.
