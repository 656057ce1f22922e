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
