Release 1.5: indicative ticks as a metal-only change
====================================================

The market-data decoder marks indicative ticks with flag bit 0
(``tick_data[56]``), and the book must accept and drop them (Interface,
section "Indicative ticks"). Release 1.5 makes the change on release 1.4's
routed grade top, after its hold repair and fill, as a metal-only change
with the spare cells that release 1.4 placed (Specification, section
"Indicative ticks"). The level is ``book_1150_eco``. Releases 1.0 to 1.4,
their sources, scripts and layouts, do not change.

Run 24 built the change step by step in the main build folder on the content
of commits 1e69c77 to b2c0590, starting from a grade top byte-equal to run
23's (DEF and netlist), and ran the level's sign-off and every own check on
it. Run 25 is the release run (section "Run 25").

Mapping the patch
-----------------

No tool computes a functional patch, so the patched RTL's two new next
states (``sequence_valid`` and ``in_flight[2:0]``) were mapped by hand onto
the routed top's gates and the spares of clusters c04 and c15. Five trials
decided the mapping, each run through the stage to the flow's final report
in under a minute:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - trial
     - what happened
     - change that followed
   * - accepted as NOR2 of the transfer's complement (``net6096``) and the
       flag, fed to the count's transfer pins
     - ``net6096`` (one INVx1 in SLVT) then drove 6.8 fF with a slew of 58
       ps, and ``tick_valid`` into ``u_tick_ingress.price[7]`` missed by 4.05
       ps in the flow's final report (release 1.4: +12.1 ps worst)
     - the flag enters at the delivery input of each term that takes the
       transfer, and the complement of the accepted tick is made from the
       transfer behind its first hold buffer
   * - the count's transfer pins moved to the new net
     - the transfer net ``u_tick_ingress._0413_`` runs on M5 and M6, and
       its routing could only be cut back, not rerouted; the in-flight bit
       0 takes the transfer through ``net11000``, whose branch runs on M5
     - no load of either net changes; bit 0's other adder input takes
       ``!delivered ^ (transfer & flag)``
   * - the cluster's XNOR2 for that input
     - the router found no access point for ``spare_c15_xnor/Y`` under the
       held wires (DRT-0073)
     - the XOR2 with ``inv2`` in front
   * - nets that only lose pins cut back, tie nets included
     - the cut-back tie net ``spare_c15_low0`` left an M3 line end 18 nm
       from ``net11265``: one corner spacing violation at (54.16, 126.42) um
       between two held nets
     - only nets with wires above M4 are cut back; every other changed net
       is routed again
   * - the whole top read back from the spliced DEF
     - the top's abstract gained the supply pins on M9 (its LEF differed
       from release 1.4's by 80 lines), and a fresh global route of it
       routed no net
     - the routed nets' wires are copied into the edited database

The change
----------

The stage's report of the spares used (``eco_spares.txt``):

::

    cluster  spare              cell                 x (um)    y (um)
    c04      spare_c04_buf0     BUFx2_ASAP7_75t_L      11.340   144.180
    c04      spare_c04_inv0     INVx1_ASAP7_75t_L      11.718   143.910
    c04      spare_c04_inv1     INVx1_ASAP7_75t_L      12.636   143.910
    c04      spare_c04_buf1     BUFx4_ASAP7_75t_L      10.638   144.180
    c15      spare_c15_inv0     INVx1_ASAP7_75t_L      55.566   126.090
    c15      spare_c15_nor0     NOR2x1_ASAP7_75t_L     55.566   126.360
    c15      spare_c15_nand0    NAND2x1_ASAP7_75t_L    55.134   126.090
    c15      spare_c15_aoi      AOI22x1_ASAP7_75t_L    54.486   125.820
    c15      spare_c15_inv2     INVx2_ASAP7_75t_L      55.890   126.360
    c15      spare_c15_xor      XOR2x1_ASAP7_75t_L     53.784   125.550
    c15      spare_c15_nand1    NAND2x1_ASAP7_75t_L    55.080   126.360
    c15      spare_c15_inv1     INVx1_ASAP7_75t_L      55.404   126.360

The 22 nets of the change, which the frozen table excepts and
``nets_rerouted`` counts:

* routed again: ``tick_data[56]``; the new nets ``u_tick_ingress.eco_flag_port``,
  ``eco_flag_delay_n``, ``eco_flag_delay``, ``eco_flag``, ``eco_flag_n``,
  ``eco_delivered_ordinary``, ``eco_accepted_n``, ``eco_dropped_n``,
  ``eco_dropped``, ``eco_carry_in``, ``eco_start_n`` and ``eco_start``; the
  tie nets ``spare_c04_low0``, ``spare_c04_low1``, ``spare_c15_low0`` and
  ``spare_c15_low1``; and ``net6096``, ``net8464``, ``net10999`` and
  ``net13142``;
* cut back: ``net9722`` (the delivery, on M5 to M7 from the east), 12 of its
  47 pieces removed, all on M2 to M4.

The router routed the 21 nets in 3 s with every other net held as a special
net: 242 um of wire (38 um on M2, 108 um on M3, 95 um on M4) and no
violation. The whole stage, four sessions and the flow's final report and
GDS merge, takes under a minute.

Sign-off of run 24
------------------

``make grade-signoff-book-1150-eco-run`` on run 24's layout (the level's
sign-off, with ``--record``):

.. code-block:: text

   PASS  frozen       25 of 25 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           all pass 96.667 % (at least 85), 29 of 30 caught
           control pass 100 % (at least 70), 20 of 20 caught
   PASS  drc          3 of 3 items passed
           note: the deck ran on 362 of the die's 1809 windows; --seed draws others
   PASS  goals        8 of 8 items passed
   figures: ... setup_slack_ns=0.01964 hold_slack_ns=0.008945 ... nets_rerouted=22
   SIGNOFF PASS book_1150_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

A first run stopped on a full disk in its mutant and drc checks, and its
structure check refused a stale name in the allowed unread inputs,
``tick_data[56]``, which the changed top reads. The list now stands in a
file of its own that every top includes, with a copy for release 1.5
without the flag, and the check passes on run 24's layout (``--only
structure``, 7 of 7 items). The run above is the second, whole, on that
configuration. The surviving mutant inverts bit 0 of the constant in
``block_count >= 3'd2``, which shortens the settings hold by one cycle, in
code that release 1.4 already had; no run sees a settings write land in
that cycle, and it stays a listed weakness of the bench.

The project's own equivalence run, ``make grade-equiv-book-1150-eco``, of the
routed netlist against the patched RTL:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Timing of the changed paths
---------------------------

Flat timing of both levels (``make grade-changed-paths-1150-eco`` and the
same target on release 1.4's top), worst slack in ps. The flag's input is
timed against its 390 ps budget:

.. list-table::
   :header-rows: 1
   :widths: 20 40 10 10 10 10

   * - from
     - to
     - setup SS, 1.4
     - setup SS, 1.5
     - hold FF, 1.4
     - hold FF, 1.5
   * - ``tick_data[56]``
     - ``sequence_valid``
     - no path
     - +155.5
     - no path
     - +25.4
   * - ``tick_data[56]``
     - ``in_flight[0]``
     - no path
     - +58.8
     - no path
     - +46.2
   * - ``tick_data[56]``
     - ``in_flight[1]``
     - no path
     - +19.4
     - no path
     - +61.7
   * - ``tick_data[56]``
     - ``in_flight[2]``
     - no path
     - +63.0
     - no path
     - +64.4
   * - ``tick_valid``
     - ``sequence_valid``
     - +135.9
     - +71.2
     - +45.7
     - +74.2
   * - ``tick_valid``
     - ``in_flight[0]``
     - +138.0
     - +49.1
     - +27.6
     - +34.4
   * - ``tick_valid``
     - ``in_flight[1]``
     - +92.9
     - +37.6
     - +27.7
     - +31.5
   * - ``tick_valid``
     - ``in_flight[2]``
     - +130.2
     - +74.6
     - +34.7
     - +37.1
   * - ``delivered_spine``
     - ``in_flight[0]``
     - +241.9
     - +140.2
     - +156.7
     - +192.7
   * - ``delivered_spine``
     - ``in_flight[1]``
     - +171.6
     - +81.4
     - +172.4
     - +197.9
   * - ``delivered_spine``
     - ``in_flight[2]``
     - +175.6
     - +112.0
     - +180.5
     - +207.6
   * - ``tick_valid``
     - ``block_count[2]``
     - +91.8
     - +76.4
     - +41.3
     - +48.2
   * - ``tick_valid``
     - ``tick_ready``
     - +106.8
     - +114.0
     - +44.1
     - +40.7
   * - ``tick_valid``
     - ``price[7]``
     - +9.7
     - +13.8
     - +89.4
     - +86.0
   * - ``tick_valid``
     - ``price[23]``
     - +15.4
     - +19.4
     - +88.0
     - +84.6

The losses on the count and on ``sequence_valid`` are the spares and their
wires to c15, 22 to 24 um each way, and stay inside the top's worst slack.
The capture of the price gains 4.1 ps, because ``net6096`` lost two loads, and
that path was the flat worst of release 1.4 (+9.7 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4 (run 23)
     - release 1.5 (run 24)
   * - sign-off setup at SS, hold at FF
     - +16.7 ps, +8.9 ps
     - +19.6 ps, +8.9 ps
   * - flat func setup at SS, hold at FF
     - +9.7 ps, +8.9 ps
     - +12.1 ps, +8.9 ps
   * - flat shift setup at SS, hold at FF
     - +294.7 ps, +8.9 ps
     - +294.9 ps, +8.9 ps
   * - port budgets, worst pin at SS and FF
     - +32.8 ps, +14.8 ps
     - +32.8 ps, +14.8 ps
   * - port budgets, worst pair at SS and FF
     - +86.3 ps, +13.6 ps
     - +86.3 ps, +13.6 ps
   * - insertion at SS, skew
     - 462.1 to 519.6 ps, 57.4 ps
     - 462.1 to 519.6 ps, 57.4 ps
   * - SLVT share, top and partition
     - 15.2 %, 9.2 %
     - 15.2 %, 9.2 %
   * - spine gcells over, fresh global route of the routed top
     - 2, at (417.2, 118.0) and (422.4, 146.5) um
     - the same 2
   * - scan shift
     - 9 chains, 47,389 flops
     - 9 chains, 47,389 flops
   * - control outputs after reset
     - known
     - known
   * - complete spare clusters, registers beyond 30 um of one
     - 45, 0 (worst 28.24 um)
     - 43, 92 (worst ``u_tick_ingress.sequence_valid``, 38.83 um from c16)
   * - free spares in the hand-off list
     - 765
     - 753
   * - bench interval and latency
     - 256 and 280 cycles
     - 256 and 280 cycles

No margin of run 23 is lost by more than 2 ps. The flat and sign-off setup
gains are the capture paths above.

The spare check of the changed top (``make grade-spares-check-eco``):

::

    spares book: used 12 cells of clusters c04 c15 (2 clusters consumed), 43 complete
    spares book: 90 tie nets routed on M1 M2 M3 M4 (at most M4)
    spares book: 7909 registers, 92 beyond 30 um of a complete cluster, worst u_tick_ingress.sequence_valid$_SDFF_PP0_ at 38.83 um from c16
    spares book: PASS, 0 faults

Its four cases (a used spare's input on an undriven net and on no net, a
used spare on another cluster's tie, a free spare's output on a tie net)
are refused (``make grade-spares-check-eco-cases``).

The hand-off folder of the changed top (``make grade-handoff-1150-eco``)
holds GDS, netlist, SPEF, the SDC of each mode, Liberty at three corners,
the LEF, the pin plan, the budgets at 870 ps, the reports and the spare list,
with its manifest. The LEF written from the changed top is byte-equal to
release 1.4's, and the target fails where it is not.

drc windows
-----------

The deck cuts the top's die into 67 x 27 windows and checks a draw of them
(``make drc-windows-1150-eco``). Fourteen windows hold wiring that the change
made or removed, among them two that hold only ``net9722``'s patches written
back with the same geometry. The sign-off run's draw of the changed top is
the same as release 1.4's and checked 13 of them, and the one window at the
flag's pin and c04 (column 0, row 14) is not in it:

::

    drc windows: column 0 row 14 at (0.0, 137.5) um, 2 nets: unchecked
    drc windows: column 1 row 14 at (9.9, 137.5) um, 7 nets: checked by book_1150_eco
    drc windows: column 5 row 12 at (49.5, 117.8) um, 14 nets: checked by book_1150_eco
    drc windows: 14 windows hold changed wiring, 13 checked, 1 unchecked

On release 1.4's top, seed 2 drew that window, so the changed top's GDS was
drawn again with seed 2 (``make drc-seed-book_1150_eco-2``, 84 minutes beside
run 25's steps). It passes, and with both draws every window that holds
changed wiring is checked:

::

    PASS  drc          3 of 3 items passed, 5028 s
    drc windows: column 0 row 14 at (0.0, 137.5) um, 2 nets: checked by drc-seed-book_1150_eco-2
    drc windows: 14 windows hold changed wiring, 14 checked, 0 unchecked

The rest of the die is checked on two draws, not whole.

Testbench
---------

The testbench patch follows the interface.
All twelve runs pass on the patched RTL at 870 ps, and
``workload``, ``core_reset`` and both ``random`` runs at 940 ps; the
workload gives the interval 256 and the latency 280 over its 12 ordinary
ticks, with 12 indicative ticks transferred. Seven broken copies of the
change were each refused by a new check:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - broken copy
     - refused by
     - message
   * - ``sequence_valid`` on every transfer
     - workload, core_reset
     - a result beat carries the indicative tick's sequence
   * - the flag ignored
     - workload, random seed 2
     - the same, and the five-in-a-row spacing
   * - the count on every transfer
     - workload
     - the port stops after four indicative ticks
   * - the indicative tick's price kept for the next ordinary tick
     - workload
     - an ordinary tick priced with the indicative tick's move
   * - no spacing after an indicative tick
     - workload, core_reset
     - an indicative tick accepted 1 cycle after the previous transfer
   * - the flag read from bit 57
     - workload
     - a tick accepted while four await their results
   * - indicative ticks counted while ticks wait
     - workload
     - an ordinary tick 31 cycles late, and indicative ticks held

Two self-checks of the bench were never seen to fail (the planned count of
indicative ticks in the workload, and the planned gap between an indicative
tick and the core reset).

Run 25
------

Run 25 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit aee2871 with an empty build folder, ``THREADS=8`` and
``SIGNOFF_JOBS=4``, started at 22:38:42. At about 23:14 the disk filled, with
three sign-offs of a top running beside a sign-off of run 24, and every step
that was running or came later failed (``No space left on device``). By then
every layout was built:

* release 1.0's synthesized netlists and routed DEF, netlist and SPEF of both
  levels, and release 1.1's change, are byte for byte run 23's;
* the grade's synthesized netlist, partition and routed top (DEF, netlist,
  SPEF, and the hold repair stage's database) are byte for byte run 23's, so
  make rebuilds release 1.4's grade top, the change's start, exactly;
* the partition sign-offs of release 1.0 and of the grade passed again.

The sign-offs of releases 1.0 to 1.4 were not repeated after the disk was
cleared; their layouts are run 23's, whose sign-off passed. Release 1.5's
steps were then run in run 25's build folder, one after another as ``make
signoff`` runs them, with each step's result in
``build/signoff-steps-1.5.txt``:

.. code-block:: text

   grade-book-1150-eco              1.5    pass   00:15:35       35     1227
   grade-synth-indicative           1.5    pass   00:16:11       14      584
   grade-signoff-book-1150-eco-run  1.5    pass   00:16:24     4810    13172
   grade-reports-1150-eco           1.5    pass   01:36:34      163     1487
   grade-changed-paths-1150-eco     1.5    pass   01:39:18       28     1381
   grade-scan-shift-book-1150-eco   1.5    pass   01:39:46       12      563
   grade-reset-x-book-1150-eco      1.5    pass   01:39:57        1       96
   grade-book-1150-routed-spine-overflow 1.5    fail   01:39:58       10      868
   grade-book-1150-eco-spine-overflow 1.5    fail   01:40:09       13     1128
   grade-equiv-book-1150-eco        1.5    pass   01:40:22     1669     3503
   grade-spares-check-eco           1.5    pass   02:08:11        5      171
   grade-spares-check-eco-cases     1.5    pass   02:08:16       24      171
   grade-handoff-1150-eco           1.5    pass   02:08:39       27      939
   grade-book-1150-eco-image        1.5    pass   02:09:06        6      441

Every step passed but the two spine counts, which give the listed 2 gcells.
The sign-off of ``book_1150_eco`` gives ``SIGNOFF PASS book_1150_eco: 29
passed; not applicable: lock, antenna, rebuilt, faults, record``; the lock
check has nothing to compare in a clone, which has no lock folder beside it,
and passes in the main build. The change's DEF, netlist and SPEF, its route
DEF and net list, and the patched top's synthesized netlist are byte for byte
run 24's, and the equivalence run gives EQUIVALENT again.


Not run, and open
-----------------

* No bench case lands a transfer in the cycle in which a core reset reaches
  the tick register, where a registered ``tick_ready`` can still be high
  (Design Review, row I1, open in every release).
* After the change the tick ingress has no complete spare cluster within 30
  um (Design Review, row I2).
* The fresh global route of the changed top leaves 2 spine gcells one track
  over, the same 2 as release 1.4's routed top (listed in
  ``signoff/pending``).
* The interface rule checkers were not run on the changed top's netlist.
* CI runs the level's lock, design, bench and coverage, not its early
  sign-off, as for the grade's other levels.
